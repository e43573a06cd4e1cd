# MMU guides from their own route
#
# The MMU nets were special nets during the global route (pre_global_route.tcl)
# and become signal nets again with the guides of their own route
# (mmu_route.tcl).

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(RESULTS_DIR)/5_0_mmu_guides.txt]
set entries [split [string trim [read $stream]] "\n"]
close $stream
set nets {}
foreach entry $entries {
  lappend nets [lindex $entry 0]
}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 990 "MMU net $name of the MMU route is not in the design"
  }
  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
foreach entry $entries {
  lassign $entry name layer via x0 y0 x1 y1 congested to_term jumper
  set via_layer [expr { $via eq "-" ? "NULL" : [$tech findLayer $via] }]
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via_layer \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
}
utl::info FLW 988 "[llength $entries] guides of [llength [lsort -unique $nets]] MMU nets from their own route"
