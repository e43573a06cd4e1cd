# ECO a alone, the ECO revision's bank in the base top: the RTL with the bank's patch alone (make rev-eco-a), whose
# bench has ECO a on and ECO b off, and the base top's files from its delivered variant, as the base revision reads
# them. Run with the ECO bank: -D rev=eco_a -D bank_variant=rev_eco -D bank_rtl=build/rev_eco_a/rtl/bank
# -D bank_report=build/signoff/ccc_bank-eco/report.json. The base top's GDS holds the base bank's layout, so drc
# and lvs find ccc_bank not drawn as in the ECO bank's GDS (gds/cells) until a layout with the ECO bank's cell in
# its place is written, which no make target does yet.
name = "ccc_top-eco-a"
design = "$root/rev_eco_a/design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/base/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/$variant/$stage.odb"
gds = "$root/ccc_top/results/asap7/ccc_top/$variant/6_final.gds"
