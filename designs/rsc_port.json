{
  "top": "rsc_port",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/lib/rsc_clock_gate.sv",
    "rtl/lib/rsc_fifo.sv",
    "rtl/lib/rsc_req_ack.sv",
    "rtl/lib/rsc_sram_256x64.sv",
    "rtl/lib/rsc_sram_2p_64x64.sv",
    "rtl/lib/rsc_sync.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsc_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/lib/rsc_sram_2048x39.sv",
      "rtl/top/*.sv",
      "tb/rsc_tb_pkg.sv",
      "tb/rsc_tb_rx.sv",
      "tb/rsc_tb_host.sv",
      "tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=install",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sweeper",
      "+test=stalls",
      "+test=slots",
      "+test=sleep",
      "+test=ctx_collide",
      "+test=error_reuse",
      "+test=pop_splice"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsc_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram7_2048x39",
      "model": "models/fakeram7_2048x39.sv"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_eligible_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
