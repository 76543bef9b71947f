# Nightjar-OAM top level, in ps and fF

# Mode
# Sign-off sets SDC_MODE to func or shift. Synthesis and layout leave it unset
# and get the functional clocks with scan_en and test_mode free, so that the
# shift paths get their hold repair too.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {flow func shift}} {
  error "SDC_MODE is $mode, not flow, func or shift"
}

# Clocks
if {$mode eq "shift"} {
  # The tester drives all three clock ports and bypasses the axi_clk divider
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
  create_clock -name alarm_clk -period 10000 [get_ports alarm_clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
  # axi_clk is clk divided by two outside the block, with aligned rising edges
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
  create_clock -name alarm_clk -period 3215 [get_ports alarm_clk]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The slices' timing views give their outputs about 10 ps more delay at the
# fast corner than the slices show in flat timing (a slice's host response
# into the host pipe: 9.6 ps), so their early arcs are taken 10% short. Flat
# timing reads the slices themselves and takes no such derate.
if {[llength [get_lib_cells -quiet */oam_slice]] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_cells u_slice*]
}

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
} else {
  # test_mode only holds the valid and ready outputs low and the SRAM enables
  # off, and no shift path passes it, so the flow times the functional value
  # and keeps its repair for real paths.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without the driver, which would count into every arc.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]
set alarm_edge [at_mean_arrival alarm_clk]

# Port budgets
# In shift the tester takes a fifth of its 10 ns period at every port.
proc budget {ps} {
  if {$::mode eq "shift"} {
    return 2000
  }
  return $ps
}

# Packet processor, north edge
set packet_in [get_ports {pkt_desc_valid* pkt_desc_data* pkt_cwreq_valid* pkt_cwreq_data*}]
set packet_out [get_ports {pkt_desc_ready* pkt_cwreq_ready* pkt_cwrsp_valid* pkt_cwrsp_word*}]
set_input_delay {*}$clk_edge -max [budget 500] $packet_in
set_input_delay {*}$clk_edge -min 0 $packet_in
set_output_delay {*}$clk_edge -max [budget 445] $packet_out
set_output_delay {*}$clk_edge -min 0 $packet_out

# Framer commands, south edge
set command_in [get_ports {fr_cmd_ready*}]
set command_out [get_ports {fr_cmd_valid* fr_cmd_data*}]
set_input_delay {*}$clk_edge -max [budget 555] $command_in
set_input_delay {*}$clk_edge -min 0 $command_in
set_output_delay {*}$clk_edge -max [budget 555] $command_out
set_output_delay {*}$clk_edge -min 0 $command_out

# Framer alarms, south-west
set alarm_in [get_ports {fr_alarm_valid fr_alarm_circuit* fr_alarm_status*}]
set_input_delay {*}$alarm_edge -max [budget 1600] $alarm_in
set_input_delay {*}$alarm_edge -min 0 $alarm_in

# Host, west edge
set host_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                        s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set host_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                         s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_edge -max [budget 780] $host_in
set_input_delay {*}$axi_edge -min 0 $host_in
set_output_delay {*}$axi_edge -max [budget 780] $host_out
set_output_delay {*}$axi_edge -min 0 $host_out

# Scan
# Chains 0 to 33 shift on clk, chain 34 on axi_clk and chain 35 on alarm_clk.
# In functional timing the tester still gets a fifth of the period.
# scan_en changes only between shift and capture, and the tester gives it a
# whole period of its slow clock, so in the flow it arrives with the edge.
set scan_enable_budget [expr {$mode eq "flow" ? 0 : [budget 222]}]
set_input_delay {*}$clk_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
foreach {first last edge} [list 0 33 $clk_edge 34 34 $axi_edge 35 35 $alarm_edge] {
  set chain_in {}
  set chain_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
  }
  set_input_delay {*}$edge -max [budget 222] [get_ports $chain_in]
  set_input_delay {*}$edge -min 0 [get_ports $chain_in]
  set_output_delay {*}$edge -max [budget 222] [get_ports $chain_out]
  set_output_delay {*}$edge -min 0 [get_ports $chain_out]
}

# test_mode is set before a test starts and stays still through it, so in the
# flow it arrives with the clock edge.
set_input_delay {*}$clk_edge -max [budget 0] [get_ports test_mode]
set_input_delay {*}$clk_edge -min 0 [get_ports test_mode]

# Resets
set resets [get_ports {rst_n axi_rst_n alarm_rst_n}]
# Each reset is asserted asynchronously into a three-flop synchronizer of its own
# domain, so its wire needs a bound of one clk period but no timing to an edge.
set_max_delay -ignore_clock_latency 1111 -from $resets
# Asynchronous reset inputs: the synchronizer takes any arrival, so no hold check
set_false_path -hold -from $resets

# Alarm crossing
# The Gray pointers and the reset handshake pass two-flop synchronizers, and the
# FIFO words stay still while their pointer crosses, so only the spread of the
# bits matters. One clk period bounds it in both directions.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks alarm_clk] -to [get_clocks clk]
# Asynchronous clocks: the synchronizers take any arrival, so no hold check
set_false_path -hold -from [get_clocks alarm_clk] -to [get_clocks clk]
# Read pointer and reset request back to the alarm side, bounded as above
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks alarm_clk]
# Asynchronous clocks: the synchronizers take any arrival, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks alarm_clk]

# Drop count
# The count leaves the alarm domain as a Gray code into two-flop synchronizers
# on axi_clk, so it needs the same bound.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks alarm_clk] -to [get_clocks axi_clk]
# Asynchronous clocks: the synchronizers take any arrival, so no hold check
set_false_path -hold -from [get_clocks alarm_clk] -to [get_clocks axi_clk]
