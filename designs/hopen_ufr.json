{
  "top": "hopen_ufr",
  "files": [
    "rtl/common/ufr_clock_gate.sv",
    "rtl/common/ufr_sync.sv",
    "rtl/common/ufr_sram_256x64.sv",
    "rtl/common/ufr_rf_128x64.sv",
    "rtl/common/ufr_mont_mul.sv",
    "rtl/lane/ufr_lane_ctl.sv",
    "rtl/lane/ufr_lane_in.sv",
    "rtl/lane/ufr_bfly.sv",
    "rtl/lane/ufr_eval.sv",
    "rtl/lane/ufr_acc.sv",
    "rtl/lane/ufr_lane.sv",
    "rtl/top/ufr_stream_in.sv",
    "rtl/top/ufr_core_reset.sv",
    "rtl/top/ufr_async_fifo.sv",
    "rtl/top/ufr_decoder.sv",
    "rtl/top/ufr_eq_gen.sv",
    "rtl/top/ufr_dist.sv",
    "rtl/top/ufr_seq.sv",
    "rtl/top/ufr_reduce.sv",
    "rtl/top/hopen_ufr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "ufr_tb",
    "files": [
      "tb/ufr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=two_lane +seed=3",
      "+test=resets +seed=4",
      "+test=protocol +seed=5",
      "+test=backpressure +seed=6",
      "+test=edges +seed=7",
      "+test=cases +seed=8",
      "+test=mixed +seed=9",
      "+test=mixed +seed=10",
      "+test=resets +seed=11",
      "+test=order +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ufr_model.py",
  "macros": [
    "ufr_lane",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hopen_ufr/setup.tcl",
    "sdc": [
      "constraints/hopen_ufr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
