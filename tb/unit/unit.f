../../rtl/common/clock_gate.sv
../../rtl/common/reset_sync.sv
../../rtl/common/sram_512x32.sv
../../rtl/common/sync_2ff.sv
../../rtl/models/fakeram7_256x32.sv
../../rtl/slice/alarm_hold.sv
../../rtl/slice/defect_mapper.sv
../../rtl/slice/event_fifo.sv
../../rtl/slice/ingress_checker.sv
../../rtl/slice/init_sequencer.sv
../../rtl/slice/lops_engine.sv
../../rtl/slice/oam_slice.sv
../../rtl/slice/slice_host_port.sv
../../rtl/slice/slot_timer.sv
../../rtl/slice/stats_bank.sv
ICGx1_ASAP7_75t_R.sv
oam_slice_unit_tb.sv
