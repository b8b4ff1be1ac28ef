{
  "top": "fayalite_cp",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_bank.sv",
    "rtl/scoreboard_bank.sv",
    "rtl/payload_bank.sv",
    "rtl/host_port.sv",
    "rtl/ring.sv",
    "rtl/response.sv",
    "rtl/fabric_pipe.sv",
    "rtl/decode.sv",
    "rtl/bank_pipe.sv",
    "rtl/scoreboard.sv",
    "rtl/inflight.sv",
    "rtl/window.sv",
    "rtl/select.sv",
    "rtl/dispatch.sv",
    "rtl/completion.sv",
    "rtl/fayalite_cp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "fayalite_cp_tb",
    "files": [
      "tb/fayalite_cp_tb_pkg.sv",
      "tb/cp_reference_model.sv",
      "tb/cp_engine_model.sv",
      "tb/fayalite_cp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random +seed=1",
      "+test=hotbank",
      "+test=tagpool",
      "+test=config",
      "+test=errors,credit_order,credit_load",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=latency,odd_ring,full_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cp_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_tasks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}