{
  "top": "ccc_top",
  "files": [
    "rtl/common/ccc_pkg.sv",
    "rtl/common/ccc_clock_gate.sv",
    "rtl/common/ccc_sync.sv",
    "rtl/common/ccc_sram_line.sv",
    "rtl/common/ccc_sram_tag.sv",
    "rtl/common/ccc_sram_tlb.sv",
    "rtl/bank/*.sv",
    "rtl/tlb/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ccc_tb",
    "files": [
      "tb/models/*.v",
      "tb/ccc_ref_model.sv",
      "tb/ccc_rop_driver.sv",
      "tb/ccc_l2_model.sv",
      "tb/ccc_mmu_model.sv",
      "tb/ccc_csr_driver.sv",
      "tb/ccc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits,tlb_set_walks,tlb_fault_way",
      "+test=misses",
      "+test=clear_line",
      "+test=errors",
      "+test=flush",
      "+test=registers",
      "+test=core_reset,csr_at_core_reset",
      "+test=reg_reset,csr_min_core_reset,scan_shift +seed=3",
      "+test=random,scan_shift +seed=1",
      "+test=random,scan_shift +seed=2",
      "+test=cond_update,scan_shift +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccc_ref_model.sv",
  "macros": ["ccc_bank", "ccc_tlb", "fakeregfile_64x64", "fakeram7_64x21", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ccc_top/config.mk", "sdc": ["constraints/ccc_top/flow.sdc"]},
  "goal": {"figure": "bench_lookups_per_bank_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
