# ECO a alone, the ECO revision's bank in the base top: the RTL with the bank's patch alone (make rev-eco-a), whose
# bench has ECO a on and ECO b off, the base top's netlist and database from its delivered variant, and the base
# top's layout with the ECO bank's cell in place (make gds-eco-a). Run with the ECO bank: -D rev=eco_a
# -D bank_variant=rev_eco -D bank_rtl=build/rev_eco_a/rtl/bank -D bank_report=build/signoff/ccc_bank-eco/report.json
name = "ccc_top-eco-a"
design = "$root/rev_eco_a/design.json"

[files]
synth = "$root/ccc_top/results/asap7/ccc_top/base/1_2_yosys.v"
odb = "$root/ccc_top/results/asap7/ccc_top/$variant/$stage.odb"
gds = "$root/rev_eco_a/ccc_top.gds"
