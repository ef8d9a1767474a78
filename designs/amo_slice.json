{
  "top": "amo_slice",
  "files": [
    "rtl/amo_pkg.sv",
    "rtl/amo_clock_gate.sv",
    "rtl/amo_sram_64x64.sv",
    "rtl/amo_ingress.sv",
    "rtl/amo_conflict_table.sv",
    "rtl/amo_operand_queue.sv",
    "rtl/amo_mem_read.sv",
    "rtl/amo_staging_buffer.sv",
    "rtl/amo_scheduler.sv",
    "rtl/amo_merge_regs.sv",
    "rtl/amo_alu.sv",
    "rtl/amo_writeback.sv",
    "rtl/amo_response.sv",
    "rtl/amo_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "amo_slice_tb",
    "files": [
      "tb/amo_ref_pkg.sv",
      "tb/amo_mem_model.sv",
      "tb/amo_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ops +seed=1",
      "+test=pairs +seed=1",
      "+test=workload +seed=1",
      "+test=hotspot +seed=1",
      "+test=credits +seed=1",
      "+test=reset +seed=1",
      "+test=backpressure +seed=1",
      "+test=port_stall +seed=1",
      "+test=seal +seed=1",
      "+test=cases +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/amo_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amo_slice/config.mk",
    "sdc": [
      "constraints/amo_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_accepts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}