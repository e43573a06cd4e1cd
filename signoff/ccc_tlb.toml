include = "signoff/ccc_tlb.limits.toml"
design = "designs/ccc_tlb.json"
patience = 2

[files]
synth = "build/ccc_tlb/results/asap7/ccc_tlb/base/1_2_yosys.v"
odb = "build/ccc_tlb/results/asap7/ccc_tlb/base/6_final.odb"
gds = "build/ccc_tlb/results/asap7/ccc_tlb/base/6_final.gds"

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
