{
  "top": "ufr_lane",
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
    "rtl/lane/ufr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ufr_tb",
    "files": [
      "rtl/top/ufr_stream_in.sv",
      "rtl/top/ufr_core_reset.sv",
      "rtl/top/ufr_async_fifo.sv",
      "rtl/top/ufr_decoder.sv",
      "rtl/top/ufr_eq_gen.sv",
      "rtl/top/ufr_dist.sv",
      "rtl/top/ufr_seq.sv",
      "rtl/top/ufr_reduce.sv",
      "rtl/top/hopen_ufr.sv",
      "tb/ufr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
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
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ufr_lane/setup.tcl",
    "sdc": [
      "constraints/ufr_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
