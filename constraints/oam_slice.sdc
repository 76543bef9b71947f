# oam_slice, in ps and fF

# Mode
# Sign-off sets SDC_MODE to func or shift. Synthesis and layout leave it unset
# and get the functional clock with scan_en and test_mode free, so that the
# shift paths get their hold repair too.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {flow func shift}} {
  error "SDC_MODE is $mode, not flow, func or shift"
}

# Clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
}
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The memory has a typical view alone, so it takes twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
# The memory has a typical view alone, so it takes twice the margin
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Test mode
if {$mode eq "func"} {
  # Functional operation holds both test inputs low
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation holds both test inputs low
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift holds both test inputs high
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift holds both test inputs high
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without the driver, which would count into every arc.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Port budgets
# In shift the tester takes a fifth of its 10 ns period at every port.
proc budget {ps} {
  if {$::mode eq "shift"} {
    return 2000
  }
  return $ps
}

# Packet processor, north edge
set packet_in [get_ports {pkt_desc_valid pkt_desc_data* pkt_cwreq_valid pkt_cwreq_data*}]
set packet_out [get_ports {pkt_desc_ready pkt_cwreq_ready pkt_cwrsp_valid pkt_cwrsp_word*}]
set_input_delay {*}$clk_edge -max [budget 500] $packet_in
set_input_delay {*}$clk_edge -min 0 $packet_in
set_output_delay {*}$clk_edge -max [budget 445] $packet_out
set_output_delay {*}$clk_edge -min 0 $packet_out

# Framer commands, south edge
set command_in [get_ports fr_cmd_ready]
set command_out [get_ports {fr_cmd_valid fr_cmd_data*}]
set_input_delay {*}$clk_edge -max [budget 555] $command_in
set_input_delay {*}$clk_edge -min 0 $command_in
set_output_delay {*}$clk_edge -max [budget 555] $command_out
set_output_delay {*}$clk_edge -min 0 $command_out

# Top pipelines, south edge
# A register of the top's pipeline sits on the far side of each of these ports,
# and a register of the slice on the near side. Each side gets 500 ps (0.45 of
# the period), which leaves 111 ps for the uncertainty and for the skew between
# the top's tree and the slice's insertion delay.
set pipeline_in [get_ports {host_req_* cfg_* aging_tick* alarm_* evt_pop}]
set pipeline_out [get_ports {host_rsp_* evt_out_* evt_pending init_done changed_any}]
set_input_delay {*}$clk_edge -max [budget 500] $pipeline_in
set_input_delay {*}$clk_edge -min 0 $pipeline_in
set_output_delay {*}$clk_edge -max [budget 500] $pipeline_out
set_output_delay {*}$clk_edge -min 0 $pipeline_out

# Resets from the top's reset pipeline
# The slice registers both stages on arrival, so they are pipeline ports like
# the others and get the same 500 ps.
set reset_in [get_ports {rst_n rst_pre_n}]
set_input_delay {*}$clk_edge -max [budget 500] $reset_in
set_input_delay {*}$clk_edge -min 0 $reset_in

# Scan
# In functional timing the tester still gets a fifth of the period.
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$clk_edge -max [budget 222] $scan_in
set_input_delay {*}$clk_edge -min 0 $scan_in
set_output_delay {*}$clk_edge -max [budget 222] $scan_out
set_output_delay {*}$clk_edge -min 0 $scan_out

# test_mode is set before a test starts and stays still through it, so in the
# flow it arrives with the clock edge.
set_input_delay {*}$clk_edge -max [budget 0] [get_ports test_mode]
set_input_delay {*}$clk_edge -min 0 [get_ports test_mode]
