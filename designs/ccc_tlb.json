{
  "top": "ccc_tlb",
  "files": [
    "rtl/common/ccc_pkg.sv",
    "rtl/common/ccc_clock_gate.sv",
    "rtl/common/ccc_sram_tlb.sv",
    "rtl/tlb/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ccc_tb",
    "files": [
      "rtl/common/ccc_sync.sv",
      "rtl/common/ccc_sram_line.sv",
      "rtl/common/ccc_sram_tag.sv",
      "rtl/bank/*.sv",
      "rtl/top/*.sv",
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
    "instance": "dut.u_tlb",
    "plusargs": [
      "+test=workload",
      "+test=hits,tlb_set_walks,tlb_fault_way",
      "+test=misses",
      "+test=clear_line",
      "+test=errors",
      "+test=flush",
      "+test=registers",
      "+test=core_reset,csr_at_core_reset",
      "+test=reg_reset,scan_shift +seed=3",
      "+test=random,scan_shift +seed=1",
      "+test=random,scan_shift +seed=2",
      "+test=cond_update,scan_shift +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccc_ref_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ccc_tlb/config.mk", "sdc": ["constraints/ccc_tlb/flow.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
