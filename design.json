{
  "top": "ulsg",
  "files": [
    "rtl/ulsg_sync.sv",
    "rtl/ulsg_reset_sync.sv",
    "rtl/ulsg_clock_gate.sv",
    "rtl/ulsg_clock_select_sync.sv",
    "rtl/ulsg_clock_mux.sv",
    "rtl/ulsg_clock_test_mux.sv",
    "rtl/ulsg_clock_div2.sv",
    "rtl/ulsg_async_fifo.sv",
    "rtl/ulsg_sram.sv",
    "rtl/ulsg_symbol_buffer.sv",
    "rtl/ulsg_read_xbar.sv",
    "rtl/ulsg_read_planner.sv",
    "rtl/ulsg_bfp_lane.sv",
    "rtl/ulsg_packer.sv",
    "rtl/ulsg_ingress.sv",
    "rtl/ulsg_scheduler.sv",
    "rtl/ulsg_cplane_rx.sv",
    "rtl/ulsg_uplane_tx.sv",
    "rtl/ulsg_regs.sv",
    "rtl/ulsg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fr2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fr1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulsg_tb",
    "files": [
      "tb/ulsg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,before_first_symbol",
      "+test=fr1,section_rate",
      "+test=sections,repeated_tag,full_queue_repeat",
      "+test=exclusions,bad_during_sizing,bad_behind_full",
      "+test=early_late,resize_behind_head",
      "+test=backpressure",
      "+test=resets_core,core_reset_pulse",
      "+test=resets_fh,cplane_fh_reset",
      "+test=clocks",
      "+test=registers",
      "+test=latency,ready_bound",
      "+test=handover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ulsg_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
