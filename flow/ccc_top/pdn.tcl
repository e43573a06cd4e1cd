# Top power grid: M1 to M7 where the top has rows, M7 to M9 over everything

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# The partitions draw their current from the centres of their M6 pin straps,
# so the M7 straps over them come every 5.4 um to keep the M6 paths short.
# VDD and VSS alternate every 6.25 um on M8 and M9 at the layers' widest 2 um,
# so each rail has a strap every 12.5 um under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 at the rule deck's spacing, which pdngen's defaults break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ccc_bank ccc_tlb}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
