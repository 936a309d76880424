{
  "top": "kielder_sptrsv",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/fp_fms.sv",
    "rtl/fp_mul.sv",
    "rtl/col_regfile.sv",
    "rtl/update_lane.sv",
    "rtl/dispatch.sv",
    "rtl/walker.sv",
    "rtl/ready_queue.sv",
    "rtl/solve_lane.sv",
    "rtl/axis_in.sv",
    "rtl/loader.sv",
    "rtl/axis_out.sv",
    "rtl/ahb_regs.sv",
    "rtl/kielder_sptrsv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kielder_sptrsv_tb",
    "files": ["tb/kielder_sptrsv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=chain",
      "+test=diagonal",
      "+test=full",
      "+test=star",
      "+test=single_columns",
      "+test=bank_conflict",
      "+test=malformed",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kielder_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Towards An Approach to Identify Divergences in Hardware Designs for HPC Workloads"]}
}
