# MMU nets routed alone, before the global route
#
# The 107 MMU nets run straight down on M7 from the north edge across the TLB
# and have no overflow when routed alone. Routed with the rest, some lost
# their columns near the spine and near the M8 straps and turned east-west on
# M6 over the TLB, where it has no capacity (75 to 93 edges in run 56's
# trials, runs/top_mmu_routing.rst). Their guides from this route replace the
# full route's after it (mmu_guides.tcl). This runs in a session of its own,
# since the detailed router's pin access crashed when it followed a global
# route in the same session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LEVEL_DIR)/grt_layers.tcl
pin_access

set block [ord::get_db_block]
set nets {}
foreach bterm [$block getBTerms] {
  if { [string match mmu_* [$bterm getName]] } {
    lappend nets [$bterm getNet]
    grt::add_net_to_route [$bterm getNet]
  }
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_mmu.rpt

set stream [open $::env(RESULTS_DIR)/5_0_mmu_guides.txt w]
set count 0
foreach net $nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $stream [list [$net getName] [[$guide getLayer] getName] [expr { $via eq "NULL" ? "-" : [$via getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $stream
utl::info FLW 987 "[llength $nets] MMU nets routed alone, $count guides written"
