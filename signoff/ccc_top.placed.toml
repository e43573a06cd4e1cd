# Partitions, as the flow's abstracts of them. The bank's come from its base or its ECO stage (bank_variant).
[[macro]]
name = "ccc_bank"
lef = "build/ccc_bank/results/asap7/ccc_bank/$bank_variant/ccc_bank.lef"
gds = "build/ccc_bank/results/asap7/ccc_bank/$bank_variant/6_final.gds"
lib = { slow = "build/ccc_bank/results/asap7/ccc_bank/$bank_variant/ccc_bank_slow.lib", typical = "build/ccc_bank/results/asap7/ccc_bank/$bank_variant/ccc_bank_typical.lib", fast = "build/ccc_bank/results/asap7/ccc_bank/$bank_variant/ccc_bank_fast.lib" }
model = ["$bank_rtl/*.sv"]
report = "$bank_report"

# The TLB is delivered from its ECO stage
[[macro]]
name = "ccc_tlb"
lef = "build/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb.lef"
gds = "build/ccc_tlb/results/asap7/ccc_tlb/eco/6_final.gds"
lib = { slow = "build/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_slow.lib", typical = "build/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_typical.lib", fast = "build/ccc_tlb/results/asap7/ccc_tlb/eco/ccc_tlb_fast.lib" }
model = ["rtl/tlb/*.sv"]
