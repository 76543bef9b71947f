rtl/models/fakeram7_256x32.sv
tb/unit/ICGx1_ASAP7_75t_R.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_512x32.sv
rtl/common/sync_2ff.sv
rtl/slice/alarm_hold.sv
rtl/slice/defect_mapper.sv
rtl/slice/event_fifo.sv
rtl/slice/ingress_checker.sv
rtl/slice/init_sequencer.sv
rtl/slice/lops_engine.sv
rtl/slice/slice_host_port.sv
rtl/slice/slot_timer.sv
rtl/slice/stats_bank.sv
rtl/slice/oam_slice.sv
rtl/top/aging_timer.sv
rtl/top/alarm_cdc.sv
rtl/top/alarm_pipe.sv
rtl/top/axi_lite_slave.sv
rtl/top/cfg_loader.sv
rtl/top/event_collector.sv
rtl/top/host_bridge.sv
rtl/top/host_pipe.sv
rtl/top/host_regs.sv
rtl/top/irq_ctrl.sv
rtl/top/nightjar_oam.sv
tb/oam_tb_pkg.sv
tb/slice_checks.sv
tb/oam_slice_agent.sv
tb/nightjar_oam_tb.sv
