{
  "top": "cpe_exchange",
  "files": [
    "rtl/common/cpe_pkg.sv",
    "rtl/common/cpe_clock_gate.sv",
    "rtl/common/cpe_reset_pipe.sv",
    "rtl/common/cpe_sram_256x64.sv",
    "rtl/exchange/cpe_bank_arbiter.sv",
    "rtl/exchange/cpe_exchange.sv",
    "rtl/exchange/cpe_export_buffer.sv",
    "rtl/exchange/cpe_pass_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "felting_cpe_tb",
    "files": [
      "rtl/common/cpe_sram_256x128.sv",
      "rtl/lane/cpe_evaluator.sv",
      "rtl/lane/cpe_export_queue.sv",
      "rtl/lane/cpe_lane.sv",
      "rtl/lane/cpe_source_decode.sv",
      "rtl/lane/cpe_state_file.sv",
      "rtl/lane/cpe_value_file.sv",
      "rtl/top/cpe_centre_station.sv",
      "rtl/top/cpe_egress.sv",
      "rtl/top/cpe_ingress.sv",
      "rtl/top/cpe_lane_station.sv",
      "rtl/top/cpe_sequencer.sv",
      "rtl/top/felting_cpe.sv",
      "tb/felting_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "instance": "dut.u_exchange",
    "plusargs": [
      "+test=config",
      "+test=workload",
      "+test=barrier_race",
      "+test=export_burst",
      "+test=slot_reuse",
      "+test=gated_feedback",
      "+test=backpressure",
      "+test=reset",
      "+test=unequal_marks",
      "+test=nonconv",
      "+test=ordering",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpe_exchange.func.sdc",
      "constraints/cpe_exchange.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
