# Base revision, the frozen RTL
design = "design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/base/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/$variant/$stage.odb"
gds = "$root/ccc_top/results/asap7/ccc_top/$variant/6_final.gds"
