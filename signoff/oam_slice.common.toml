# What every release of the slice shares

[[mode]]
name = "func"
sdc = ["constraints/oam_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/oam_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Inputs that the interface specification declares ignored
[[allow]]
what = "unread_input"
names = ["pkt_desc_data[44]", "pkt_desc_data[45]", "pkt_desc_data[46]", "pkt_desc_data[47]",
         "pkt_desc_data[48]", "pkt_desc_data[49]", "pkt_desc_data[50]", "pkt_desc_data[51]",
         "pkt_desc_data[52]", "pkt_desc_data[53]", "pkt_desc_data[54]", "pkt_desc_data[55]",
         "pkt_desc_data[56]", "pkt_desc_data[57]", "pkt_desc_data[58]", "pkt_desc_data[59]",
         "pkt_desc_data[60]", "pkt_desc_data[61]", "pkt_desc_data[62]", "pkt_desc_data[63]"]
reason = "descriptor bits [63:44] are reserved and ignored (interface specification, Descriptor)"

[[allow]]
what = "unread_input"
names = ["pkt_cwreq_data[9]", "pkt_cwreq_data[10]", "pkt_cwreq_data[11]", "pkt_cwreq_data[12]",
         "pkt_cwreq_data[13]", "pkt_cwreq_data[14]", "pkt_cwreq_data[15]"]
reason = "control-word request bits [15:9] are ignored (interface specification, Control-word request and response)"

[[allow]]
what = "unread_input"
names = ["host_req_wdata[20]", "host_req_wdata[21]", "host_req_wdata[22]", "host_req_wdata[23]",
         "host_req_wdata[24]", "host_req_wdata[25]", "host_req_wdata[26]", "host_req_wdata[27]",
         "host_req_wdata[28]", "host_req_wdata[29]", "host_req_wdata[30]", "host_req_wdata[31]"]
reason = "no written field of a circuit word lies above bit 19, and written bits outside a register's fields are ignored (interface specification, Host address map)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets: the packet and framer ports take the specification's, and the
# ports of the top's pipelines 0.45 of the period on each side.
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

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
