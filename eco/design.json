{
  "top": "nightjar_oam",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sram_512x32.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/slice/alarm_hold.sv",
    "build/eco/src/rtl/slice/defect_mapper.sv",
    "build/eco/src/rtl/slice/event_fifo.sv",
    "build/eco/src/rtl/slice/ingress_checker.sv",
    "build/eco/src/rtl/slice/init_sequencer.sv",
    "build/eco/src/rtl/slice/lops_engine.sv",
    "build/eco/src/rtl/slice/slice_host_port.sv",
    "build/eco/src/rtl/slice/slot_timer.sv",
    "build/eco/src/rtl/slice/stats_bank.sv",
    "build/eco/src/rtl/slice/oam_slice.sv",
    "build/eco/src/rtl/top/aging_timer.sv",
    "build/eco/src/rtl/top/alarm_cdc.sv",
    "build/eco/src/rtl/top/alarm_pipe.sv",
    "build/eco/src/rtl/top/axi_lite_slave.sv",
    "build/eco/src/rtl/top/cfg_loader.sv",
    "build/eco/src/rtl/top/event_collector.sv",
    "build/eco/src/rtl/top/host_bridge.sv",
    "build/eco/src/rtl/top/host_pipe.sv",
    "build/eco/src/rtl/top/host_regs.sv",
    "build/eco/src/rtl/top/irq_ctrl.sv",
    "build/eco/src/rtl/top/nightjar_oam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "alarm_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "alarm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nightjar_oam_tb",
    "files": [
      "build/eco/src/tb/oam_tb_pkg.sv",
      "build/eco/src/tb/oam_slice_agent.sv",
      "build/eco/src/tb/nightjar_oam_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sequence",
      "+test=lops",
      "+test=aging",
      "+test=defects",
      "+test=alarm,alarm_rx_burst,alarm_burst_bound",
      "+test=host",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_axi,reset_axi_late,reset_axi_reload,reset_axi_init_end",
      "+test=reset_alarm",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nightjar_model.py",
  "macros": [
    "fakeram7_256x32",
    "oam_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nightjar_oam/config.mk",
    "sdc": [
      "constraints/nightjar_oam.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
