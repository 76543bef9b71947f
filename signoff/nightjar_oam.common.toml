# What every release of the top shares

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "alarm_rst_n"]
reason = "each reset is asserted asynchronously into a synchronizer of its own domain, with no asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_alarm_cdc.wr_gray*", "u_alarm_cdc.rd_gray*", "u_alarm_cdc.drop_gray*"]
reason = "Gray-coded FIFO pointers and drop count, one bit changing per edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_alarm_cdc.xrst_q*", "u_alarm_cdc.read_rst_q*", "u_alarm_cdc.u_sync_xrst.q*", "u_alarm_reset.rst_n*"]
reason = "levels of the crossing's reset handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_alarm_cdc.mem*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# Inputs that the interface specification declares ignored
[[allow]]
what = "unread_input"
names = ["s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the AXI PROT inputs are ignored (interface specification, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit words and address bits [1:0] are ignored (interface specification, Host address map)"

# Outputs that the interface specification holds constant
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY (00) or SLVERR (10), so bit 0 stays 0 (interface specification, Host address map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Coverage exclusions
[[coverage.exclude]]
module = "lops_engine"
text = ["(word_count == 7'd127) ? word_count"]
reason = "The stored run count never exceeds 126. The scan stores count_plus only while it is below the entry run, the packet path adds one only while the count is below the exit run less one, PROFILE refuses runs above 127, and initialization and host writes of RX clear the count, so the guard for a count of 127 is never taken."

[[coverage.exclude]]
module = "axi_lite_slave"
text = ["default: begin"]
reason = "The state register is reset to IDLE and every arm of the case assigns one of the six named states, so the codes 6 and 7 never occur and the default arm is never taken."

# The chip's grid feeds the top through 16 um connections 50 um apart on each
# rail, as the plan assumes (section Power grid). The points are regenerated
# when the M9 straps move.
[power]
# Feed points written by scripts/power_sources.py from the top's M9 straps
sources.VDD = [["M9", 9.080, 24.080], ["M9", 9.080, 32.080], ["M9", 9.080, 40.080], ["M9", 17.080, 24.080], ["M9", 17.080, 32.080], ["M9", 17.080, 40.080], ["M9", 9.080, 74.080], ["M9", 9.080, 82.080], ["M9", 9.080, 90.080], ["M9", 17.080, 74.080], ["M9", 17.080, 82.080], ["M9", 17.080, 90.080], ["M9", 9.080, 124.080], ["M9", 9.080, 132.080], ["M9", 9.080, 140.080], ["M9", 17.080, 124.080], ["M9", 17.080, 132.080], ["M9", 17.080, 140.080], ["M9", 57.080, 24.080], ["M9", 57.080, 32.080], ["M9", 57.080, 40.080], ["M9", 65.080, 24.080], ["M9", 65.080, 32.080], ["M9", 65.080, 40.080], ["M9", 57.080, 74.080], ["M9", 57.080, 82.080], ["M9", 57.080, 90.080], ["M9", 65.080, 74.080], ["M9", 65.080, 82.080], ["M9", 65.080, 90.080], ["M9", 57.080, 124.080], ["M9", 57.080, 132.080], ["M9", 57.080, 140.080], ["M9", 65.080, 124.080], ["M9", 65.080, 132.080], ["M9", 65.080, 140.080], ["M9", 113.080, 24.080], ["M9", 113.080, 32.080], ["M9", 113.080, 40.080], ["M9", 121.080, 24.080], ["M9", 121.080, 32.080], ["M9", 121.080, 40.080], ["M9", 113.080, 74.080], ["M9", 113.080, 82.080], ["M9", 113.080, 90.080], ["M9", 121.080, 74.080], ["M9", 121.080, 82.080], ["M9", 121.080, 90.080], ["M9", 113.080, 124.080], ["M9", 113.080, 132.080], ["M9", 113.080, 140.080], ["M9", 121.080, 124.080], ["M9", 121.080, 132.080], ["M9", 121.080, 140.080], ["M9", 161.080, 24.080], ["M9", 161.080, 32.080], ["M9", 161.080, 40.080], ["M9", 169.080, 24.080], ["M9", 169.080, 32.080], ["M9", 169.080, 40.080], ["M9", 161.080, 74.080], ["M9", 161.080, 82.080], ["M9", 161.080, 90.080], ["M9", 169.080, 74.080], ["M9", 169.080, 82.080], ["M9", 169.080, 90.080], ["M9", 161.080, 124.080], ["M9", 161.080, 132.080], ["M9", 161.080, 140.080], ["M9", 169.080, 124.080], ["M9", 169.080, 132.080], ["M9", 169.080, 140.080], ["M9", 209.080, 24.080], ["M9", 209.080, 32.080], ["M9", 209.080, 40.080], ["M9", 217.080, 24.080], ["M9", 217.080, 32.080], ["M9", 217.080, 40.080], ["M9", 209.080, 74.080], ["M9", 209.080, 82.080], ["M9", 209.080, 90.080], ["M9", 217.080, 74.080], ["M9", 217.080, 82.080], ["M9", 217.080, 90.080], ["M9", 209.080, 124.080], ["M9", 209.080, 132.080], ["M9", 209.080, 140.080], ["M9", 217.080, 124.080], ["M9", 217.080, 132.080], ["M9", 217.080, 140.080], ["M9", 257.080, 24.080], ["M9", 257.080, 32.080], ["M9", 257.080, 40.080], ["M9", 265.080, 24.080], ["M9", 265.080, 32.080], ["M9", 265.080, 40.080], ["M9", 257.080, 74.080], ["M9", 257.080, 82.080], ["M9", 257.080, 90.080], ["M9", 265.080, 74.080], ["M9", 265.080, 82.080], ["M9", 265.080, 90.080], ["M9", 257.080, 124.080], ["M9", 257.080, 132.080], ["M9", 257.080, 140.080], ["M9", 265.080, 124.080], ["M9", 265.080, 132.080], ["M9", 265.080, 140.080], ["M9", 313.080, 24.080], ["M9", 313.080, 32.080], ["M9", 313.080, 40.080], ["M9", 321.080, 24.080], ["M9", 321.080, 32.080], ["M9", 321.080, 40.080], ["M9", 313.080, 74.080], ["M9", 313.080, 82.080], ["M9", 313.080, 90.080], ["M9", 321.080, 74.080], ["M9", 321.080, 82.080], ["M9", 321.080, 90.080], ["M9", 313.080, 124.080], ["M9", 313.080, 132.080], ["M9", 313.080, 140.080], ["M9", 321.080, 124.080], ["M9", 321.080, 132.080], ["M9", 321.080, 140.080], ["M9", 361.080, 24.080], ["M9", 361.080, 32.080], ["M9", 361.080, 40.080], ["M9", 369.080, 24.080], ["M9", 369.080, 32.080], ["M9", 369.080, 40.080], ["M9", 361.080, 74.080], ["M9", 361.080, 82.080], ["M9", 361.080, 90.080], ["M9", 369.080, 74.080], ["M9", 369.080, 82.080], ["M9", 369.080, 90.080], ["M9", 361.080, 124.080], ["M9", 361.080, 132.080], ["M9", 361.080, 140.080], ["M9", 369.080, 124.080], ["M9", 369.080, 132.080], ["M9", 369.080, 140.080], ["M9", 409.080, 24.080], ["M9", 409.080, 32.080], ["M9", 409.080, 40.080], ["M9", 417.080, 24.080], ["M9", 417.080, 32.080], ["M9", 417.080, 40.080], ["M9", 409.080, 74.080], ["M9", 409.080, 82.080], ["M9", 409.080, 90.080], ["M9", 417.080, 74.080], ["M9", 417.080, 82.080], ["M9", 417.080, 90.080], ["M9", 409.080, 124.080], ["M9", 409.080, 132.080], ["M9", 409.080, 140.080], ["M9", 417.080, 124.080], ["M9", 417.080, 132.080], ["M9", 417.080, 140.080], ["M9", 457.080, 24.080], ["M9", 457.080, 32.080], ["M9", 457.080, 40.080], ["M9", 465.080, 24.080], ["M9", 465.080, 32.080], ["M9", 465.080, 40.080], ["M9", 457.080, 74.080], ["M9", 457.080, 82.080], ["M9", 457.080, 90.080], ["M9", 465.080, 74.080], ["M9", 465.080, 82.080], ["M9", 465.080, 90.080], ["M9", 457.080, 124.080], ["M9", 457.080, 132.080], ["M9", 457.080, 140.080], ["M9", 465.080, 124.080], ["M9", 465.080, 132.080], ["M9", 465.080, 140.080], ["M9", 513.080, 24.080], ["M9", 513.080, 32.080], ["M9", 513.080, 40.080], ["M9", 521.080, 24.080], ["M9", 521.080, 32.080], ["M9", 521.080, 40.080], ["M9", 513.080, 74.080], ["M9", 513.080, 82.080], ["M9", 513.080, 90.080], ["M9", 521.080, 74.080], ["M9", 521.080, 82.080], ["M9", 521.080, 90.080], ["M9", 513.080, 124.080], ["M9", 513.080, 132.080], ["M9", 513.080, 140.080], ["M9", 521.080, 124.080], ["M9", 521.080, 132.080], ["M9", 521.080, 140.080], ["M9", 561.080, 24.080], ["M9", 561.080, 32.080], ["M9", 561.080, 40.080], ["M9", 569.080, 24.080], ["M9", 569.080, 32.080], ["M9", 569.080, 40.080], ["M9", 561.080, 74.080], ["M9", 561.080, 82.080], ["M9", 561.080, 90.080], ["M9", 569.080, 74.080], ["M9", 569.080, 82.080], ["M9", 569.080, 90.080], ["M9", 561.080, 124.080], ["M9", 561.080, 132.080], ["M9", 561.080, 140.080], ["M9", 569.080, 124.080], ["M9", 569.080, 132.080], ["M9", 569.080, 140.080], ["M9", 609.080, 24.080], ["M9", 609.080, 32.080], ["M9", 609.080, 40.080], ["M9", 617.080, 24.080], ["M9", 617.080, 32.080], ["M9", 617.080, 40.080], ["M9", 609.080, 74.080], ["M9", 609.080, 82.080], ["M9", 609.080, 90.080], ["M9", 617.080, 74.080], ["M9", 617.080, 82.080], ["M9", 617.080, 90.080], ["M9", 609.080, 124.080], ["M9", 609.080, 132.080], ["M9", 609.080, 140.080], ["M9", 617.080, 124.080], ["M9", 617.080, 132.080], ["M9", 617.080, 140.080], ["M9", 657.080, 24.080], ["M9", 657.080, 32.080], ["M9", 657.080, 40.080], ["M9", 665.080, 24.080], ["M9", 665.080, 32.080], ["M9", 665.080, 40.080], ["M9", 657.080, 74.080], ["M9", 657.080, 82.080], ["M9", 657.080, 90.080], ["M9", 665.080, 74.080], ["M9", 665.080, 82.080], ["M9", 665.080, 90.080], ["M9", 657.080, 124.080], ["M9", 657.080, 132.080], ["M9", 657.080, 140.080], ["M9", 665.080, 124.080], ["M9", 665.080, 132.080], ["M9", 665.080, 140.080], ["M9", 713.080, 24.080], ["M9", 713.080, 32.080], ["M9", 713.080, 40.080], ["M9", 721.080, 24.080], ["M9", 721.080, 32.080], ["M9", 721.080, 40.080], ["M9", 713.080, 74.080], ["M9", 713.080, 82.080], ["M9", 713.080, 90.080], ["M9", 721.080, 74.080], ["M9", 721.080, 82.080], ["M9", 721.080, 90.080], ["M9", 713.080, 124.080], ["M9", 713.080, 132.080], ["M9", 713.080, 140.080], ["M9", 721.080, 124.080], ["M9", 721.080, 132.080], ["M9", 721.080, 140.080], ["M9", 761.080, 24.080], ["M9", 761.080, 32.080], ["M9", 761.080, 40.080], ["M9", 769.080, 24.080], ["M9", 769.080, 32.080], ["M9", 769.080, 40.080], ["M9", 761.080, 74.080], ["M9", 761.080, 82.080], ["M9", 761.080, 90.080], ["M9", 769.080, 74.080], ["M9", 769.080, 82.080], ["M9", 769.080, 90.080], ["M9", 761.080, 124.080], ["M9", 761.080, 132.080], ["M9", 761.080, 140.080], ["M9", 769.080, 124.080], ["M9", 769.080, 132.080], ["M9", 769.080, 140.080], ["M9", 809.080, 24.080], ["M9", 809.080, 32.080], ["M9", 809.080, 40.080], ["M9", 817.080, 24.080], ["M9", 817.080, 32.080], ["M9", 817.080, 40.080], ["M9", 809.080, 74.080], ["M9", 809.080, 82.080], ["M9", 809.080, 90.080], ["M9", 817.080, 74.080], ["M9", 817.080, 82.080], ["M9", 817.080, 90.080], ["M9", 809.080, 124.080], ["M9", 809.080, 132.080], ["M9", 809.080, 140.080], ["M9", 817.080, 124.080], ["M9", 817.080, 132.080], ["M9", 817.080, 140.080]]
sources.VSS = [["M9", 37.080, 24.080], ["M9", 37.080, 32.080], ["M9", 37.080, 40.080], ["M9", 45.080, 24.080], ["M9", 45.080, 32.080], ["M9", 45.080, 40.080], ["M9", 37.080, 74.080], ["M9", 37.080, 82.080], ["M9", 37.080, 90.080], ["M9", 45.080, 74.080], ["M9", 45.080, 82.080], ["M9", 45.080, 90.080], ["M9", 37.080, 124.080], ["M9", 37.080, 132.080], ["M9", 37.080, 140.080], ["M9", 45.080, 124.080], ["M9", 45.080, 132.080], ["M9", 45.080, 140.080], ["M9", 85.080, 24.080], ["M9", 85.080, 32.080], ["M9", 85.080, 40.080], ["M9", 93.080, 24.080], ["M9", 93.080, 32.080], ["M9", 93.080, 40.080], ["M9", 85.080, 74.080], ["M9", 85.080, 82.080], ["M9", 85.080, 90.080], ["M9", 93.080, 74.080], ["M9", 93.080, 82.080], ["M9", 93.080, 90.080], ["M9", 85.080, 124.080], ["M9", 85.080, 132.080], ["M9", 85.080, 140.080], ["M9", 93.080, 124.080], ["M9", 93.080, 132.080], ["M9", 93.080, 140.080], ["M9", 133.080, 24.080], ["M9", 133.080, 32.080], ["M9", 133.080, 40.080], ["M9", 141.080, 24.080], ["M9", 141.080, 32.080], ["M9", 141.080, 40.080], ["M9", 133.080, 74.080], ["M9", 133.080, 82.080], ["M9", 133.080, 90.080], ["M9", 141.080, 74.080], ["M9", 141.080, 82.080], ["M9", 141.080, 90.080], ["M9", 133.080, 124.080], ["M9", 133.080, 132.080], ["M9", 133.080, 140.080], ["M9", 141.080, 124.080], ["M9", 141.080, 132.080], ["M9", 141.080, 140.080], ["M9", 189.080, 24.080], ["M9", 189.080, 32.080], ["M9", 189.080, 40.080], ["M9", 197.080, 24.080], ["M9", 197.080, 32.080], ["M9", 197.080, 40.080], ["M9", 189.080, 74.080], ["M9", 189.080, 82.080], ["M9", 189.080, 90.080], ["M9", 197.080, 74.080], ["M9", 197.080, 82.080], ["M9", 197.080, 90.080], ["M9", 189.080, 124.080], ["M9", 189.080, 132.080], ["M9", 189.080, 140.080], ["M9", 197.080, 124.080], ["M9", 197.080, 132.080], ["M9", 197.080, 140.080], ["M9", 237.080, 24.080], ["M9", 237.080, 32.080], ["M9", 237.080, 40.080], ["M9", 245.080, 24.080], ["M9", 245.080, 32.080], ["M9", 245.080, 40.080], ["M9", 237.080, 74.080], ["M9", 237.080, 82.080], ["M9", 237.080, 90.080], ["M9", 245.080, 74.080], ["M9", 245.080, 82.080], ["M9", 245.080, 90.080], ["M9", 237.080, 124.080], ["M9", 237.080, 132.080], ["M9", 237.080, 140.080], ["M9", 245.080, 124.080], ["M9", 245.080, 132.080], ["M9", 245.080, 140.080], ["M9", 285.080, 24.080], ["M9", 285.080, 32.080], ["M9", 285.080, 40.080], ["M9", 293.080, 24.080], ["M9", 293.080, 32.080], ["M9", 293.080, 40.080], ["M9", 285.080, 74.080], ["M9", 285.080, 82.080], ["M9", 285.080, 90.080], ["M9", 293.080, 74.080], ["M9", 293.080, 82.080], ["M9", 293.080, 90.080], ["M9", 285.080, 124.080], ["M9", 285.080, 132.080], ["M9", 285.080, 140.080], ["M9", 293.080, 124.080], ["M9", 293.080, 132.080], ["M9", 293.080, 140.080], ["M9", 333.080, 24.080], ["M9", 333.080, 32.080], ["M9", 333.080, 40.080], ["M9", 341.080, 24.080], ["M9", 341.080, 32.080], ["M9", 341.080, 40.080], ["M9", 333.080, 74.080], ["M9", 333.080, 82.080], ["M9", 333.080, 90.080], ["M9", 341.080, 74.080], ["M9", 341.080, 82.080], ["M9", 341.080, 90.080], ["M9", 333.080, 124.080], ["M9", 333.080, 132.080], ["M9", 333.080, 140.080], ["M9", 341.080, 124.080], ["M9", 341.080, 132.080], ["M9", 341.080, 140.080], ["M9", 389.080, 24.080], ["M9", 389.080, 32.080], ["M9", 389.080, 40.080], ["M9", 397.080, 24.080], ["M9", 397.080, 32.080], ["M9", 397.080, 40.080], ["M9", 389.080, 74.080], ["M9", 389.080, 82.080], ["M9", 389.080, 90.080], ["M9", 397.080, 74.080], ["M9", 397.080, 82.080], ["M9", 397.080, 90.080], ["M9", 389.080, 124.080], ["M9", 389.080, 132.080], ["M9", 389.080, 140.080], ["M9", 397.080, 124.080], ["M9", 397.080, 132.080], ["M9", 397.080, 140.080], ["M9", 437.080, 24.080], ["M9", 437.080, 32.080], ["M9", 437.080, 40.080], ["M9", 445.080, 24.080], ["M9", 445.080, 32.080], ["M9", 445.080, 40.080], ["M9", 437.080, 74.080], ["M9", 437.080, 82.080], ["M9", 437.080, 90.080], ["M9", 445.080, 74.080], ["M9", 445.080, 82.080], ["M9", 445.080, 90.080], ["M9", 437.080, 124.080], ["M9", 437.080, 132.080], ["M9", 437.080, 140.080], ["M9", 445.080, 124.080], ["M9", 445.080, 132.080], ["M9", 445.080, 140.080], ["M9", 485.080, 24.080], ["M9", 485.080, 32.080], ["M9", 485.080, 40.080], ["M9", 493.080, 24.080], ["M9", 493.080, 32.080], ["M9", 493.080, 40.080], ["M9", 485.080, 74.080], ["M9", 485.080, 82.080], ["M9", 485.080, 90.080], ["M9", 493.080, 74.080], ["M9", 493.080, 82.080], ["M9", 493.080, 90.080], ["M9", 485.080, 124.080], ["M9", 485.080, 132.080], ["M9", 485.080, 140.080], ["M9", 493.080, 124.080], ["M9", 493.080, 132.080], ["M9", 493.080, 140.080], ["M9", 533.080, 24.080], ["M9", 533.080, 32.080], ["M9", 533.080, 40.080], ["M9", 541.080, 24.080], ["M9", 541.080, 32.080], ["M9", 541.080, 40.080], ["M9", 533.080, 74.080], ["M9", 533.080, 82.080], ["M9", 533.080, 90.080], ["M9", 541.080, 74.080], ["M9", 541.080, 82.080], ["M9", 541.080, 90.080], ["M9", 533.080, 124.080], ["M9", 533.080, 132.080], ["M9", 533.080, 140.080], ["M9", 541.080, 124.080], ["M9", 541.080, 132.080], ["M9", 541.080, 140.080], ["M9", 589.080, 24.080], ["M9", 589.080, 32.080], ["M9", 589.080, 40.080], ["M9", 597.080, 24.080], ["M9", 597.080, 32.080], ["M9", 597.080, 40.080], ["M9", 589.080, 74.080], ["M9", 589.080, 82.080], ["M9", 589.080, 90.080], ["M9", 597.080, 74.080], ["M9", 597.080, 82.080], ["M9", 597.080, 90.080], ["M9", 589.080, 124.080], ["M9", 589.080, 132.080], ["M9", 589.080, 140.080], ["M9", 597.080, 124.080], ["M9", 597.080, 132.080], ["M9", 597.080, 140.080], ["M9", 637.080, 24.080], ["M9", 637.080, 32.080], ["M9", 637.080, 40.080], ["M9", 645.080, 24.080], ["M9", 645.080, 32.080], ["M9", 645.080, 40.080], ["M9", 637.080, 74.080], ["M9", 637.080, 82.080], ["M9", 637.080, 90.080], ["M9", 645.080, 74.080], ["M9", 645.080, 82.080], ["M9", 645.080, 90.080], ["M9", 637.080, 124.080], ["M9", 637.080, 132.080], ["M9", 637.080, 140.080], ["M9", 645.080, 124.080], ["M9", 645.080, 132.080], ["M9", 645.080, 140.080], ["M9", 685.080, 24.080], ["M9", 685.080, 32.080], ["M9", 685.080, 40.080], ["M9", 693.080, 24.080], ["M9", 693.080, 32.080], ["M9", 693.080, 40.080], ["M9", 685.080, 74.080], ["M9", 685.080, 82.080], ["M9", 685.080, 90.080], ["M9", 693.080, 74.080], ["M9", 693.080, 82.080], ["M9", 693.080, 90.080], ["M9", 685.080, 124.080], ["M9", 685.080, 132.080], ["M9", 685.080, 140.080], ["M9", 693.080, 124.080], ["M9", 693.080, 132.080], ["M9", 693.080, 140.080], ["M9", 733.080, 24.080], ["M9", 733.080, 32.080], ["M9", 733.080, 40.080], ["M9", 741.080, 24.080], ["M9", 741.080, 32.080], ["M9", 741.080, 40.080], ["M9", 733.080, 74.080], ["M9", 733.080, 82.080], ["M9", 733.080, 90.080], ["M9", 741.080, 74.080], ["M9", 741.080, 82.080], ["M9", 741.080, 90.080], ["M9", 733.080, 124.080], ["M9", 733.080, 132.080], ["M9", 733.080, 140.080], ["M9", 741.080, 124.080], ["M9", 741.080, 132.080], ["M9", 741.080, 140.080], ["M9", 789.080, 24.080], ["M9", 789.080, 32.080], ["M9", 789.080, 40.080], ["M9", 797.080, 24.080], ["M9", 797.080, 32.080], ["M9", 797.080, 40.080], ["M9", 789.080, 74.080], ["M9", 789.080, 82.080], ["M9", 789.080, 90.080], ["M9", 797.080, 74.080], ["M9", 797.080, 82.080], ["M9", 797.080, 90.080], ["M9", 789.080, 124.080], ["M9", 789.080, 132.080], ["M9", 789.080, 140.080], ["M9", 797.080, 124.080], ["M9", 797.080, 132.080], ["M9", 797.080, 140.080]]
