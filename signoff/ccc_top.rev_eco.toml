# ECO revision, the RTL patched by make rev-eco, placed into the routed base by make eco-rev-ccc_top, and
# proved against the patched RTL's own synthesis (make synth-rev-ccc_top)
name = "ccc_top-eco"
design = "$root/rev_eco/design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/rev_eco/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/rev_eco/$stage.odb"
gds = "$root/ccc_top/results/asap7/ccc_top/rev_eco/6_final.gds"

# Frozen for the ECO: the outline, pins, macros, power grid and clock tree. The macros (the partitions) are held by
# placement, with the cells that the ECO may remove, resize and legalize (the synthesized gates and registers, whose
# names end in _, the buffers of placement, hold and routed repair, and the port buffers) and the fill that it places
# again left out. Signals route on M2 to M7, so M1 carries only the grid's rails, and M8, M9 and the vias from M7 up
# only its mesh.
[frozen]
start = "$root/ccc_top/results/asap7/ccc_top/$variant/$eco_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = ["*_", "*place*", "*hold*", "*wire*", "*load_slew*", "*clone*", "*split*", "input*", "output*", "FILLER*"]
reason = "the base top's outline, pins, clock tree, partition places, M1 supply rails and M8 and M9 mesh with its vias are frozen for its ECO, which may remove, resize and legalize the logic's gates and registers, the repair and port buffers, and places the fill again"
