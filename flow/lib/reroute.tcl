# The detailed router run again on a routed database, with nothing changed, so that it repairs what it finds
# (make reroute-rev-ccc_bank). Written for run 72's bank ECO, whose database had lost the router's patch wires to
# an extraction in the same session (runs/bank_eco_stage.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_STAGE).odb $::env(REROUTE_STAGE).sdc
set block [ord::get_db_block]
set reports [file join [file dirname $::env(REPORTS_DIR)] [file tail $::env(RESULTS_DIR)]]
file mkdir $reports

remove_fillers
detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if { $violations != 0 } {
  utl::error FLW 930 "detailed routing ended with $violations violations"
}
if { ![design_is_routed] } {
  utl::error FLW 931 "nets are left unrouted"
}
set antennas [check_antennas -report_file $reports/reroute_antennas.log]
if { $antennas != 0 } {
  utl::error FLW 932 "$antennas nets break the antenna rules"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
