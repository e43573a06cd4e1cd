# ECO revision, the RTL patched in build/rev_eco by make rev-eco, placed into the routed base by
# make eco-rev-ccc_bank, and proved against the patched RTL's own synthesis (make synth-rev-ccc_bank)
name = "ccc_bank-eco"
design = "build/rev_eco/designs/ccc_bank.json"

[files]
synth = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/1_2_yosys.v"
odb = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/$stage.odb"
gds = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/6_final.gds"

# Frozen for the ECO: outline, pins, clock tree and the SRAMs' places. Placement holds every base cell but the gates,
# registers and placement buffers that the ECO's legalization moves. No layer carries the grid alone: the rails on M1
# take the signal vias of every cell pin, and the straps on M5 and M6 share their layers with signal wires, so the
# grid is not held here.
[frozen]
start = "$root/ccc_bank/results/asap7/ccc_bank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*_", "*place*"]
reason = "the base bank's outline, pins, clock tree and cell places, the SRAMs among them, are frozen for its ECO, whose legalization may move the logic's gates, registers and placement buffers"
