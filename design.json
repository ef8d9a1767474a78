{
  "top": "hibbing_amo",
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
    "rtl/amo_slice.sv",
    "rtl/amo_sync.sv",
    "rtl/amo_reset_sync.sv",
    "rtl/amo_csr.sv",
    "rtl/amo_cdc.sv",
    "rtl/amo_fabric_ingress.sv",
    "rtl/amo_distribute.sv",
    "rtl/amo_response_buffer.sv",
    "rtl/amo_merge.sv",
    "rtl/hibbing_amo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hibbing_amo_tb",
    "files": [
      "tb/amo_ref_pkg.sv",
      "tb/amo_mem_model.sv",
      "tb/hibbing_amo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +seed=1",
      "+test=disable +seed=1",
      "+test=remap +seed=1",
      "+test=order +seed=1",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=reset_min +seed=1",
      "+test=registers +seed=1",
      "+test=rsp_stall +seed=1",
      "+test=latency +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/amo_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "amo_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hibbing_amo/config.mk",
    "sdc": [
      "constraints/hibbing_amo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fabric_atomics_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}