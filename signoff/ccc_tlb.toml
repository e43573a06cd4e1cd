include = "signoff/ccc_tlb.limits.toml"
design = "designs/ccc_tlb.json"
patience = 2

# The flow's variant: the TLB is delivered from its ECO stage (make eco-ccc_tlb), which splits clock leaves and
# repairs slew on the extracted database. "base" reads the routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/ccc_tlb/results/asap7/ccc_tlb/base/1_2_yosys.v"
odb = "build/ccc_tlb/results/asap7/ccc_tlb/$variant/6_final.odb"
gds = "build/ccc_tlb/results/asap7/ccc_tlb/$variant/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccc_tlb/func.sdc", "constraints/ccc_tlb/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccc_tlb/shift.sdc", "constraints/ccc_tlb/flow.sdc"]

# Partition budgets, half the period on the top's side in both modes, as derived in flow.sdc
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# MMU port fields that the interface specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["mmu_req_data[38]", "mmu_req_data[39]"]
reason = "mmu_req_data[39:36] is the walk slot, and the TLB has slots 0 to 3 only"

[[allow]]
what = "unread_input"
names = [
  "mmu_rsp_data[1]", "mmu_rsp_data[2]", "mmu_rsp_data[3]", "mmu_rsp_data[4]", "mmu_rsp_data[5]", "mmu_rsp_data[6]",
  "mmu_rsp_data[7]", "mmu_rsp_data[8]", "mmu_rsp_data[9]", "mmu_rsp_data[10]", "mmu_rsp_data[11]", "mmu_rsp_data[40]",
  "mmu_rsp_data[41]", "mmu_rsp_data[42]", "mmu_rsp_data[43]", "mmu_rsp_data[44]", "mmu_rsp_data[45]", "mmu_rsp_data[46]",
  "mmu_rsp_data[47]", "mmu_rsp_data[48]", "mmu_rsp_data[49]", "mmu_rsp_data[50]", "mmu_rsp_data[51]", "mmu_rsp_data[52]",
  "mmu_rsp_data[53]", "mmu_rsp_data[54]", "mmu_rsp_data[55]", "mmu_rsp_data[56]", "mmu_rsp_data[57]", "mmu_rsp_data[58]",
  "mmu_rsp_data[59]", "mmu_rsp_data[60]", "mmu_rsp_data[61]", "mmu_rsp_data[62]", "mmu_rsp_data[63]"
]
reason = "the PTE's bits 1 to 11 and 40 to 63 are ignored by the interface specification (valid is bit 0, the ppn bits 39 to 12)"
