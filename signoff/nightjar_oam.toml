include = "signoff/nightjar_oam.limits.toml"
design = "design.json"

[files]
synth = "build/nightjar_oam/synth/nightjar_oam.v"
def = "build/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.def"
gds = "build/nightjar_oam/layout/results/asap7/nightjar_oam/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nightjar_oam.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nightjar_oam.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "oam_slice"
lef = "build/oam_slice/abstract/oam_slice.lef"
gds = "build/oam_slice/layout/results/asap7/oam_slice/eco/6_final.gds"
lib = { slow = "build/oam_slice/abstract/oam_slice_slow.lib", typical = "build/oam_slice/abstract/oam_slice_typical.lib", fast = "build/oam_slice/abstract/oam_slice_fast.lib" }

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
