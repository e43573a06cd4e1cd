# ECO revision, the RTL patched by make rev-eco, placed into the routed base by make eco-rev-ccc_top, and
# proved against the patched RTL's own synthesis (make synth-rev-ccc_top)
name = "ccc_top-eco"
design = "$root/rev_eco/design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/rev_eco/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/rev_eco/$stage.odb"
gds = "$root/ccc_top/results/asap7/ccc_top/rev_eco/6_final.gds"

# Frozen for the ECO: outline, pins, clock tree, the partitions' places and the grid's mesh. Placement holds every
# base cell but the seven gates of the old arbiter that ECO b removes, which synthesis names _07_, _08_ and _10_ to
# _14_ in u_mem_engine/u_arbiter (its buffer _09_ is gone at the floorplan). The exceptions name those seven and no
# other cell. ECO b's legalization moves only its new cells, and its timing ECO swaps thresholds in place, which
# placement does not count. Signals route on M2 to M7, so M8, M9 and the vias from M7 up carry only the mesh. The
# rails on M1 take the signal vias of every cell pin, and the straps below M8 share their layers with signal wires,
# so those are not held.
[frozen]
start = "$root/ccc_top/results/asap7/ccc_top/$variant/$eco_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_mem_engine/u_arbiter/_07_", "u_mem_engine/u_arbiter/_08_", "u_mem_engine/u_arbiter/_10_", "u_mem_engine/u_arbiter/_11_", "u_mem_engine/u_arbiter/_12_", "u_mem_engine/u_arbiter/_13_", "u_mem_engine/u_arbiter/_14_"]
reason = "the base top's outline, pins, clock tree, cell places with the partitions among them, and its M8 and M9 mesh with the vias from M7 up are frozen for its ECO, which removes the old arbiter's seven gates, named in except; no other cell may move or go"
