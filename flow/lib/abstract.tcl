# Abstract of a partition: LEF, and Liberty of the corner in CORNERS

source $::env(SCRIPTS_DIR)/load.tcl

# The routed database with its extracted parasitics, or the clock-tree
# database with placement estimates while the partition is not routed yet
set stage $::env(ABSTRACT_STAGE)

# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from the SDC without it
set full [open $::env(RESULTS_DIR)/$stage.sdc]
set abstract [open $::env(RESULTS_DIR)/${stage}_abstract.sdc w]
foreach line [split [read $full] "\n"] {
  if { [regexp {^set_driving_cell .*\[get_ports \{(clk|reg_clk)\}\]} $line] } {
    continue
  }
  puts $abstract $line
}
close $full
close $abstract

load_design $stage.odb ${stage}_abstract.sdc
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One corner per session, because with several loaded the fast view gets
# the slow clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The obstructions cover the whole outline on every layer that the partition
# occupies, and not just the extent of its shapes. The abstract of the
# clock-tree database then equals that of the routed one, so that the top can
# be placed on early views and routed with the final ones unchanged.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set stream [open $lef_file]
set text [read $stream]
close $stream
set die [[ord::get_db_block] getDieArea]
set outline [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { ord::dbu_to_microns $value }]]
set lines {}
set in_obstruction 0
foreach line [split $text "\n"] {
  if { [regexp {^\s+OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s+END\s*$} $line] } {
    set in_obstruction 0
  } elseif { $in_obstruction && [regexp {^\s+LAYER } $line] } {
    set layer_done 0
  } elseif { $in_obstruction && [regexp {^(\s+)RECT } $line -> indent] } {
    if { $layer_done } {
      continue
    }
    set line "$indent$outline"
    set layer_done 1
  }
  lappend lines $line
}
set stream [open $lef_file w]
puts -nonewline $stream [join $lines "\n"]
close $stream
