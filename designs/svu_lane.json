{
  "top": "svu_lane",
  "files": [
    "rtl/common/svu_clock_gate.sv",
    "rtl/lane/svu_bank_xbar.sv",
    "rtl/lane/svu_lane_agen.sv",
    "rtl/lane/svu_lane_ctrl.sv",
    "rtl/lane/svu_pe.sv",
    "rtl/lane/svu_sram_256x32.sv",
    "rtl/lane/svu_tile_rf.sv",
    "rtl/lane/svu_ucopy.sv",
    "rtl/lane/svu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svu_cluster_tb",
    "files": [
      "rtl/top/svu_cfg_decoder.sv",
      "rtl/top/svu_ld_if.sv",
      "rtl/top/svu_pass_seq.sv",
      "rtl/top/svu_reset_sync.sv",
      "rtl/top/svu_st_if.sv",
      "rtl/top/svu_status.sv",
      "rtl/top/svu_status_edge.sv",
      "rtl/top/svu_ustore.sv",
      "rtl/top/svu_xbar.sv",
      "rtl/top/svu_cluster.sv",
      "tb/svu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=store_stall",
      "+test=unitary",
      "+test=errors",
      "+test=status",
      "+test=reset_load",
      "+test=reset_gate",
      "+test=reset_store",
      "+test=reset_min +seed=3",
      "+test=lane_select +seed=7",
      "+test=random +seed=5"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/svu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svu_lane/config.mk",
    "sdc": [
      "constraints/svu_lane_func.sdc"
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
