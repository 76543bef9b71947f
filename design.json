{
  "top": "nightjar_oam",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/alarm_hold.sv",
    "rtl/slice/defect_mapper.sv",
    "rtl/slice/event_fifo.sv",
    "rtl/slice/ingress_checker.sv",
    "rtl/slice/init_sequencer.sv",
    "rtl/slice/lops_engine.sv",
    "rtl/slice/slice_host_port.sv",
    "rtl/slice/slot_timer.sv",
    "rtl/slice/stats_bank.sv",
    "rtl/slice/oam_slice.sv",
    "rtl/top/aging_timer.sv",
    "rtl/top/alarm_cdc.sv",
    "rtl/top/alarm_pipe.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/cfg_loader.sv",
    "rtl/top/event_collector.sv",
    "rtl/top/host_bridge.sv",
    "rtl/top/host_pipe.sv",
    "rtl/top/host_regs.sv",
    "rtl/top/irq_ctrl.sv",
    "rtl/top/nightjar_oam.sv"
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
      "tb/oam_tb_pkg.sv",
      "tb/oam_slice_agent.sv",
      "tb/nightjar_oam_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sequence",
      "+test=lops",
      "+test=aging",
      "+test=defects",
      "+test=alarm",
      "+test=host",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_axi",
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
