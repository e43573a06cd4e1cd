# ECO revision, the RTL patched in build/rev_eco by make rev-eco, placed into the routed base by
# make eco-rev-ccc_bank, and proved against the patched RTL's own synthesis (make synth-rev-ccc_bank)
name = "ccc_bank-eco"
design = "build/rev_eco/designs/ccc_bank.json"

[files]
synth = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/1_2_yosys.v"
odb = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/$stage.odb"
gds = "$root/ccc_bank/results/asap7/ccc_bank/rev_eco/6_final.gds"

# Frozen for the ECO: the outline, pins, macros, power grid and clock tree. The macros are held by placement, with the
# cells that the ECO may resize and legalize (the synthesized gates and registers, whose names end in _, the buffers
# of placement, hold and routed repair, and the port buffers) and the fill that it places again left out. Signals
# route on M2 to M6, so M1 carries only the grid's rails and holds the grid. Its straps on M5 and M6 share their
# layers with signal wires.
[frozen]
start = "$root/ccc_bank/results/asap7/ccc_bank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M1"]
except = ["*_", "*place*", "*hold*", "*rebuffer*", "*wire*", "*load_slew*", "*clone*", "input*", "output*", "FILLER*"]
reason = "the base bank's outline, pins, clock tree, macro places and M1 supply rails are frozen for its ECO, which may resize and legalize the logic's gates and registers, the repair and port buffers, and places the fill again"
