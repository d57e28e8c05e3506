{
  "top": "boninite_scb",
  "files": [
    "rtl/scb_pkg.sv",
    "rtl/boninite_scb.sv",
    "rtl/scb_ack_dispatch.sv",
    "rtl/scb_ahb_slave.sv",
    "rtl/scb_bank.sv",
    "rtl/scb_clock_gate.sv",
    "rtl/scb_core_regs.sv",
    "rtl/scb_counters.sv",
    "rtl/scb_crossbar.sv",
    "rtl/scb_deadline.sv",
    "rtl/scb_deadline_queue.sv",
    "rtl/scb_req_arb.sv",
    "rtl/scb_req_fifo.sv",
    "rtl/scb_reset_sync.sv",
    "rtl/scb_send_path.sv",
    "rtl/scb_sram_deadline.sv",
    "rtl/scb_sram_rec.sv",
    "rtl/scb_sram_state.sv",
    "rtl/scb_state_pipe.sv",
    "rtl/scb_sync.sv",
    "rtl/scb_time.sv",
    "rtl/scb_walker.sv",
    "rtl/scb_wlane_arb.sv",
    "rtl/scb_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boninite_scb_tb",
    "files": [
      "tb/scb_ref_model.sv",
      "tb/scb_traffic.sv",
      "tb/boninite_scb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=core_reset",
      "+test=fab_reset +verilator+rand+reset+2 +verilator+seed+14",
      "+test=resets",
      "+test=full",
      "+test=hot",
      "+test=rtt",
      "+test=deadline",
      "+test=burst",
      "+test=stop_rule",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/scb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.inc",
    "sdc": [
      "sdc/func.sdc",
      "sdc/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sends_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}