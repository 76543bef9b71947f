kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "alarm_clk"
modes = ["func"]
period_ns = 3.215
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fr_alarm_*"
modes = ["func"]
input_ns = [0.0, 1.600]

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.780]

[[goal]]
figure = "bench_ingress_cycles_per_event"
max = 6.0

[[goal]]
figure = "bench_egress_cycles_per_event"
max = 6.0

[[goal]]
figure = "bench_cmd_latency_max_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 136161
