# Slew and setup repair of the routed database, written as the eco variant

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] eco]
file mkdir $eco_reports

# Connections and places before the repair
proc cell_state { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# Port nets that a level routes by a script of its own (ECO_KEEP_PORTS) keep their wires, since the incremental
# route below cannot follow that script. The repairs don't buffer those nets, and a port buffer that they resize
# gets its master back once they are done. A dont-touch buffer would instead stop repair_design where it buffers
# the buffer's other net (RSZ-3006).
set kept_nets {}
set kept_masters {}
if { [info exists ::env(ECO_KEEP_PORTS)] && $::env(ECO_KEEP_PORTS) ne "" } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [string match $::env(ECO_KEEP_PORTS) [$bterm getName]] && $net ne "NULL" } {
      $net setDoNotTouch 1
      lappend kept_nets $net
      foreach iterm [$net getITerms] {
        dict set kept_masters [[$iterm getInst] getName] [[$iterm getInst] getMaster]
      }
    }
  }
  utl::info FLW 961 "[llength $kept_nets] port nets of $::env(ECO_KEEP_PORTS) kept out of the repairs"
}

# Clock leaves over the clock-pin slew limit
#
# Sign-off holds register clock pins to 60 ps at the typical corner, about 62
# ps at the slow one, and a few leaf nets of the TLB's tree reached 67 ps once
# extracted. Such a leaf is split: a copy of its buffer, on the same input net,
# takes the sinks on the far side of the widest gap between them along the
# leaf's longer extent, or of the median when no gap is wider than
# ECO_CLOCK_GAP_UM. A register placed far from the rest of its leaf then gets
# a buffer of its own, which a median split would leave with half the leaf.
set slow_leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if { [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS) } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_leaves [$net getName] $net
  }
}
set split_leaves 0
dict for {name net} $slow_leaves {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::warn FLW 977 "clock leaf $name has no buffer to copy"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set half [expr { [llength $sorted] / 2 }]
  set widest 0
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set widest_at $i
    }
  }
  if { $widest > $::env(ECO_CLOCK_GAP_UM) * [$block getDbUnitsPerMicron] } {
    set half $widest_at
  }
  set near [lrange $sorted 0 [expr { $half - 1 }]]
  set far [lrange $sorted $half end]
  set near_centre [expr { [lindex $near [expr { [llength $near] / 2 }] $axis] }]
  set driver_coordinate [expr { $axis == 1 ? $driver_x : $driver_y }]
  if { abs($driver_coordinate - $near_centre) > abs($driver_coordinate - [lindex $far [expr { [llength $far] / 2 }] $axis]) } {
    set moved $near
  } else {
    set moved $far
  }
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] eco_clock_leaf_$split_leaves]
  set copy_net [odb::dbNet_create $block eco_clock_net_$split_leaves]
  $copy_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  $copy setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  utl::info FLW 979 "clock leaf $name: [llength $moved] of [llength $sorted] sinks to [$copy getName]"
  incr split_leaves
}
utl::info FLW 978 "$split_leaves clock leaves split over $::env(ECO_CLOCK_SLEW_PS) ps"

# The margins are 5 ps unless a level sets ECO_SETUP_MARGIN or ECO_HOLD_MARGIN
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $eco_setup_margin

# Partition-edge hold margin
#
# Flat timing reads hold worse than the partitions' views on the paths that cross a partition's edge (the views
# carry each partition's clock tree at one delay, without the derates), so a level with partitions may repair those
# endpoints to a larger margin, ECO_EDGE_HOLD_MARGIN, than the rest. The edge endpoints are every data pin of a
# partition (through its clock pin) and every register that captures a path from a partition with hold slack below
# that margin. Their capture clock pins get a hold uncertainty larger by the difference for the repair alone, and
# the uncertainty is taken off again before anything is written, so the written constraints do not change. A pin's
# uncertainty replaces its clock's, so the clock's own is found from the slack that a trial value moves, and the
# stage stops unless the final value moves the sample's slack by exactly the difference.
set edge_pins {}
if { [info exists ::env(ECO_EDGE_HOLD_MARGIN)] && $::env(ECO_EDGE_HOLD_MARGIN) > $eco_hold_margin } {
  set edge_extra [expr { $::env(ECO_EDGE_HOLD_MARGIN) - $eco_hold_margin }]
  set partition_clocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(MACRO_CLOCK_MASTERS) } {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        lappend partition_clocks $pin
      }
    }
  }
  if { [llength $partition_clocks] == 0 } {
    utl::error FLW 930 "ECO_EDGE_HOLD_MARGIN is set, but no partition of $::env(MACRO_CLOCK_MASTERS) has a clock pin"
  }
  set edge_paths [find_timing_paths -path_delay min -from $partition_clocks -slack_max $::env(ECO_EDGE_HOLD_MARGIN) \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set edge_names {}
  foreach pin $partition_clocks {
    dict set edge_names [get_full_name $pin] $pin
  }
  foreach path $edge_paths {
    set pin [get_property $path endpoint_clock_pin]
    if { $pin ne "" && $pin ne "NULL" } {
      dict set edge_names [get_full_name $pin] $pin
    }
  }
  set edge_pins [dict values $edge_names]

  # The sample: the worst path from a partition below the margin, or failing that the worst path into one
  if { [llength $edge_paths] > 0 } {
    set sample_path [lindex $edge_paths 0]
  } else {
    set sample_path [lindex [find_timing_paths -path_delay min -to $partition_clocks] 0]
  }
  set sample_end [get_property $sample_path endpoint]
  set sample_clock [get_property $sample_path endpoint_clock_pin]
  proc edge_sample_slack { end } {
    return [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
  }
  set sample_before [edge_sample_slack $sample_end]
  set_clock_uncertainty -hold $edge_extra $sample_clock
  set clock_own [expr { $edge_extra - ($sample_before - [edge_sample_slack $sample_end]) }]
  unset_clock_uncertainty -hold $sample_clock
  set edge_uncertainty [expr { $clock_own + $edge_extra }]
  set_clock_uncertainty -hold $edge_uncertainty $edge_pins
  set moved [expr { $sample_before - [edge_sample_slack $sample_end] }]
  if { abs($moved - $edge_extra) > 0.01 } {
    utl::error FLW 931 "the edge hold uncertainty moved the sample's slack by $moved ps, not $edge_extra"
  }
  set edge_report [open $eco_reports/edge_hold.rpt w]
  puts $edge_report "# Partition-edge endpoints repaired to $::env(ECO_EDGE_HOLD_MARGIN) ps of hold, the rest to $eco_hold_margin ps"
  puts $edge_report "# capture clock pins: [llength $edge_pins] ([llength $partition_clocks] partition clock pins,\
    [llength $edge_paths] endpoints from a partition below $::env(ECO_EDGE_HOLD_MARGIN) ps)"
  puts $edge_report "# hold uncertainty: $edge_uncertainty ps (the clock's own $clock_own ps), sample [get_full_name $sample_end]"
  foreach pin $edge_pins {
    puts $edge_report [get_full_name $pin]
  }
  close $edge_report
  utl::info FLW 932 "[llength $edge_pins] partition-edge capture clock pins repaired to $::env(ECO_EDGE_HOLD_MARGIN) ps of hold\
    (uncertainty $edge_uncertainty ps against the clock's $clock_own ps)"
}
repair_timing -hold -hold_margin $eco_hold_margin
if { [llength $edge_pins] > 0 } {
  unset_clock_uncertainty -hold $edge_pins
}

# Fixes that a level adds after the repairs, such as the top's flat-timing fixes (flow/ccc_top/flat_fix.tcl)
if { [info exists ::env(ECO_FIXES_TCL)] && $::env(ECO_FIXES_TCL) ne "" } {
  source $::env(ECO_FIXES_TCL)
}
set restored 0
dict for {name master} $kept_masters {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr restored
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
if { [llength $kept_nets] > 0 } {
  utl::info FLW 914 "$restored cells on the kept port nets resized by the repairs, their masters restored"
}

# Only new and resized cells move, a site clear of their neighbours
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $name
  }
}
if { [llength $added] > 0 } {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved
proc mark_net { net } {
  global dirty
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set dirty [$net getName] $net
  }
}

set dirty {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    mark_net [$iterm getNet]
  }
  if { [dict exists $before $name] } {
    foreach pin [lindex [dict get $before $name] 2] {
      mark_net [$block findNet [lindex [split $pin = ] 1]]
    }
  }
}
dict for {name entry} $before {
  if { [$block findInst $name] eq "NULL" && [llength [lindex $entry 2]] > 0 } {
    incr changed
    foreach pin [lindex $entry 2] {
      mark_net [$block findNet [lindex [split $pin = ] 1]]
    }
  }
}
set repaired [dict size $dirty]

# Kept wires split on a gcell line over their own pin
#
# The router of the base run cut wires at its worker edges, which lie on gcell
# lines. Where such a cut falls on a pin that reaches only a few nanometres
# past the line, the ECO router's worker on the far side inherits the pin
# without any of its access points and stops with DRT-1231. Such nets are
# rerouted whole, since their wires are otherwise untouched.
set grid [$block getGCellGrid]
set lines_x {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y {}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}

set decoder [odb::dbWireDecoder]
set split 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $dirty [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $decoder begin $wire
  set op [$decoder next]
  while { $op != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { [dict exists $lines_x $x] || [dict exists $lines_y $y] } {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
            mark_net $net
            incr split
            break
          }
        }
        if { [dict exists $dirty [$net getName]] } {
          break
        }
      }
    }
    set op [$decoder next]
  }
}
utl::info FLW 970 "$changed cells changed, $repaired nets on them, $split kept nets split over a pin"

# Nets that the level's own script adds, such as the top's MMU nets whose pins
# move onto their trunks' tracks (flow/ccc_top/mmu_realign.tcl)
if { [info exists ::env(ECO_NETS_TCL)] && $::env(ECO_NETS_TCL) ne "" } {
  source $::env(ECO_NETS_TCL)
}

dict for {name net} $dirty {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

# Detailed routing
#
# A pin that still has no access point is reported once per run, so its net
# loses its wire too and the router starts again, at most three times.
set attempts 0
while { 1 } {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempts >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
    utl::error FLW 971 "Detailed routing failed on attempt $attempts: $message"
  }
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
    utl::error FLW 972 "No wire to remove for pin $pin"
  }
  utl::warn FLW 973 "Rerouting net [[$iterm getNet] getName] for pin $pin"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

set violations [drt::detailed_route_num_drvs]
if { $violations != 0 } {
  file mkdir $::env(ECO_RESULTS_DIR)
  write_db $::env(ECO_RESULTS_DIR)/5_eco_route-failed.odb
  utl::error FLW 974 "Detailed routing ended with $violations violations"
}
if { ![design_is_routed] } {
  utl::error FLW 975 "Nets are left unrouted"
}
set antennas [check_antennas -report_file $eco_reports/eco_antennas.log]
if { $antennas != 0 } {
  utl::error FLW 976 "$antennas nets break the antenna rules"
}

filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
