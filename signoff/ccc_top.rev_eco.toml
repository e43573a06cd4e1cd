# ECO revision, the RTL patched by make rev-eco, placed into the routed base by make eco-rev-ccc_top, and
# proved against the patched RTL's own synthesis (make synth-rev-ccc_top)
name = "ccc_top-eco"
design = "$root/rev_eco/design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/rev_eco/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/rev_eco/$stage.odb"
gds = "$root/ccc_top/results/asap7/ccc_top/rev_eco/6_final.gds"

[frozen]
start = "$root/ccc_top/results/asap7/ccc_top/$variant/$eco_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the outline, pins, macros and clock tree of the base top are frozen for its ECO"
