# Partitions as black boxes with their RTL, for an early run on the top's own netlist
[[macro]]
name = "ccc_bank"
model = ["rtl/bank/*.sv"]

[[macro]]
name = "ccc_tlb"
model = ["rtl/tlb/*.sv"]
