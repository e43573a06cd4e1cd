# Flat-timing ECO of the top's routed ECO variant, written as the flat variant (make eco-flat-ccc_top)
#
# The top's ECO stage applies the fixes of flat timing on an earlier layout (flow/ccc_top/flat_fix.tcl). Its
# reroute moves slacks by a few ps, so flat timing on its result can still miss, and this stage applies the fixes
# of flat timing on that result (FLAT_FIXES) on the routed database. make signoff's ccc_top.flat stage writes that
# list from flat timing of the base bank, the TLB's and this ECO variant with the flow's extraction, every endpoint
# below 10 ps; make eco-flat-ccc_top alone reads the committed flow/ccc_top/flat_fixes_routed.tsv, the list of run
# 77's layout. Its hold entries are fixed by threshold-voltage swaps of the capturing registers and then of their
# data paths' top cells (ECO_FLAT_HOLD_FIX=swap), which move no wire: run 79's hold buffers made the TLB's output
# nets reroute, and its router stopped at 62 faults at the TLB's pins. With no net changed, the router does not run.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_START is the start database's path from the base variant's results, ../eco/6_final
set start $::env(ECO_START)
load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
set flat_reports [file join [file dirname $::env(REPORTS_DIR)] flat]
file mkdir $eco_results $flat_reports
# An earlier run's router reports would stand for this one's
file delete -force $flat_reports/flat_route_drc.rpt $flat_reports/flat_antennas.log
set report [open $flat_reports/flat_eco.rpt w]

proc line { text } {
  global report
  puts $report $text
  puts $text
}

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

# The start database's extracted parasitics, as the top's ECO stage reads them. Placement estimates stop the buffer
# insertion with EST-0104 once the incremental global route has started.
read_spef $::env(RESULTS_DIR)/$start.spef
remove_fillers
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M2-M7 0.0
# The incremental global route is opened only where buffers may be added. Opened around threshold-voltage swaps,
# it takes every net of a swapped cell for changed and its end removes their wires (run 80: 25 nets, three clock
# leaves among them, written unrouted).
set incremental [expr { $::env(ECO_FLAT_HOLD_FIX) ne "swap" }]
if { $incremental } {
  global_route -start_incremental
}

set eco_reports $flat_reports

# The hold entries of the fix list at the top's registers, each with the top cells of its worst data path, and the
# view-based hold slack of each at the fast corner before the fixes
set path_hold {}
set stream [open $::env(FLAT_FIXES)]
foreach text [split [read $stream] "\n"] {
  set fields [split $text "\t"]
  if { [lindex $fields 0] ne "hold" || [regexp {^(u_bank[0-3]|u_tlb)/} [lindex $fields 2]] } {
    continue
  }
  lassign $fields check slack endpoint
  if { ![dict exists $path_hold $endpoint] || $slack < [lindex [dict get $path_hold $endpoint] 0] } {
    dict set path_hold $endpoint [list $slack [lrange $fields 3 end]]
  }
}
close $stream
set path_hold_start {}
dict for {endpoint entry} $path_hold {
  dict set path_hold_start $endpoint [get_property [get_pins [string map {[ \\[ ] \\]} $endpoint]] slack_min]
}

source $::env(LEVEL_DIR)/flat_fix.tcl

# Hold entries that the register's own threshold swap leaves short of the flat slack with ECO_FLAT_HOLD_MARGIN
# (DFFHQNx1's hold constraints at FF differ by 0.4 to 7 ps between its twins over its table's first row): the
# combinational top cells of the entry's data path, from the register back, go to the slower threshold-voltage twin
# of their footprint that gains most hold at the register, until the gain covers the entry. A twin is taken only if setup at every output of the cell keeps
# ECO_FLAT_PATH_SETUP_FLOOR (ps, view-based at the slow corner; the views read setup about 12 ps better than flat
# timing) and setup at the register keeps ECO_FLAT_SETUP_FLOOR. Cells of the fix list's setup paths, clock cells,
# registers and the partitions' cells are left. The twins share the cell's layout, so no wire moves. A gain still
# short is warned of, and flat timing judges it.
set path_setup_floor [expr { [info exists ::env(ECO_FLAT_PATH_SETUP_FLOOR)] ? $::env(ECO_FLAT_PATH_SETUP_FLOOR) : 25 }]
proc path_cell_setup { cell } {
  set worst INF
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $out slack_max]
    if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}
set path_swapped 0
set path_short 0
dict for {endpoint entry} $path_hold {
  lassign $entry slack cells
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  set need [expr { $flat_margin - $slack }]
  set gain [expr { [get_property $pin slack_min] - [dict get $path_hold_start $endpoint] }]
  if { $gain >= $need } {
    continue
  }
  set register [file dirname $endpoint]
  foreach name [lreverse $cells] {
    if { $gain >= $need } {
      break
    }
    if { $name eq $register || [dict exists $flat_setup_cells $name] } {
      continue
    }
    set inst [flat_inst $name]
    set master [$inst getMaster]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock_cell 1
      }
    }
    if { $clock_cell || [$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour] } {
      continue
    }
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set start_hold [get_property $pin slack_min]
    set best $master
    set best_hold $start_hold
    set tried {}
    # slower twins only: SLVT, LVT and RVT in that order of speed
    foreach twin_flavour [lrange {SL L R} [expr { [lsearch {SL L R} $flavour] + 1 }] end] {
      set twin [[ord::get_db] findMaster $stem$twin_flavour]
      if { $twin eq "NULL" } {
        continue
      }
      if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
        utl::error FLW 929 "the twin [$twin getName] of [$master getName] has another footprint"
      }
      $inst swapMaster $twin
      set hold [get_property $pin slack_min]
      set setup [path_cell_setup $cell]
      set register_setup [get_property $pin slack_max]
      lappend tried [format "%s hold %.1f setup %s at the cell, %.1f at the register" [$twin getName] $hold $setup \
        $register_setup]
      if { $hold > $best_hold && ($setup eq "INF" || $setup >= $path_setup_floor)
           && $register_setup >= $::env(ECO_FLAT_SETUP_FLOOR) } {
        set best $twin
        set best_hold $hold
      }
    }
    $inst swapMaster $best
    if { [$best getName] ne [$master getName] } {
      incr path_swapped
      set gain [expr { $gain + $best_hold - $start_hold }]
      line [format "hold path: %s flat %.1f ps, %s %s -> %s, view-based hold %.1f -> %.1f ps; %s" $endpoint $slack \
        $name [$master getName] [$best getName] $start_hold $best_hold [join $tried "; "]]
    }
  }
  if { $gain < $need } {
    incr path_short
    utl::warn FLW 925 [format "hold at %s gains %.1f ps of %.1f by the register's and its path's swaps; flat timing judges it" \
      $endpoint $gain $need]
  }
}
line "$path_swapped data-path cells swapped to slower twins for hold, $path_short hold entries still short"

# Slew at the slow corner on the extracted parasitics
#
# The top's ECO stage repairs slew before its reroute, and a net that the reroute lengthens can end over the limit
# (run 92: one INVx2 of the return buffer at 323 ps against 320). Such a net's driver is swapped to the
# threshold-voltage twin of its footprint with the lowest slew at or under ECO_FLAT_SLEW_PS, which moves no wire.
# Hold at the twin's outputs must keep ECO_FLAT_SLEW_HOLD_FLOOR (ps) at the fast corner and setup
# ECO_FLAT_SETUP_FLOOR; with no such twin the stage stops. Clock nets are left to the clock checks and reported.
set slew_target $::env(ECO_FLAT_SLEW_PS)
# The limit stands on the cells' output pins, as in the Liberty views and sign-off's check
set slew_drivers {}
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "INF" || $slew <= $slew_target } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      line [format "slew: %s at %.1f ps on clock net %s, left to the clock checks" [get_full_name $pin] $slew [$net getName]]
      continue
    }
    dict set slew_drivers [get_full_name $cell] [list $cell $slew]
  }
}
proc output_property { cell property } {
  set worst INF
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $out $property]
    if { $value ne "INF" && ($worst eq "INF" || ($property eq "slew_max" ? $value > $worst : $value < $worst)) } {
      set worst $value
    }
  }
  return $worst
}
set slew_swapped 0
dict for {name entry} $slew_drivers {
  lassign $entry cell slew
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem] } {
    utl::error FLW 926 [format "slew %.1f ps at %s, whose cell %s has no threshold-voltage twins" $slew $name [$master getName]]
  }
  set best NULL
  set best_slew $slew
  set tried {}
  foreach flavour {L R SL} {
    set twin [[ord::get_db] findMaster $stem$flavour]
    if { $twin eq "NULL" || [$twin getName] eq [$master getName] } {
      continue
    }
    if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      utl::error FLW 927 "the twin [$twin getName] of [$master getName] has another footprint"
    }
    $inst swapMaster $twin
    set twin_slew [output_property $cell slew_max]
    set hold [output_property $cell slack_min]
    set setup [output_property $cell slack_max]
    lappend tried [format "%s slew %.1f hold %s setup %s" [$twin getName] $twin_slew $hold $setup]
    if { $twin_slew <= $slew_target && $twin_slew < $best_slew && ($hold eq "INF" || $hold >= $::env(ECO_FLAT_SLEW_HOLD_FLOOR))
         && ($setup eq "INF" || $setup >= $::env(ECO_FLAT_SETUP_FLOOR)) } {
      set best $twin
      set best_slew $twin_slew
    }
  }
  line [format "slew: %s (%s) %.1f ps; %s" $name [$master getName] $slew [join $tried "; "]]
  if { $best eq "NULL" } {
    $inst swapMaster $master
    utl::error FLW 928 [format "no twin of %s brings %s to %.1f ps with hold and setup above their floors" \
      [$master getName] $name $slew_target]
  }
  $inst swapMaster $best
  incr slew_swapped
  line [format "  swapped to %s: slew %.1f -> %.1f ps" [$best getName] $slew $best_slew]
}
line "$slew_swapped drivers swapped for slew over $slew_target ps"

# Only new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and the nets of new or moved cells, lose their wires. A threshold swap keeps the cell's
# pins and wires.
set dirty {}
proc mark { names } {
  global block dirty
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set dirty $name $net
    }
  }
}
foreach inst [$block getInsts] {
  lassign [cell_state $inst] location master pins
  set nets [lmap pin $pins { lindex [split $pin =] 1 }]
  if { ![dict exists $before [$inst getName]] } {
    mark $nets
    continue
  }
  lassign [dict get $before [$inst getName]] old_location old_master old_pins
  if { $location ne $old_location || $pins ne $old_pins } {
    mark $nets
    mark [lmap pin $old_pins { lindex [split $pin =] 1 }]
  }
}

# Kept wires cut on a gcell line over their own pin are rerouted whole, as in the other ECO stages: the router's
# worker on the far side of such a cut gets the pin without its access points and stops with DRT-1231.
set grid [$block getGCellGrid]
set lines_x {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y {}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set touched_insts {}
dict for {name net} $dirty {
  foreach iterm [$net getITerms] {
    dict set touched_insts [[$iterm getInst] getName] [$iterm getInst]
  }
}
set decoder [odb::dbWireDecoder]
set split 0
dict for {iname inst} $touched_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # clock nets keep their wires, so the tree stays as built
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $dirty [$net getName]]
         || [$net getWire] eq "NULL" } {
      continue
    }
    set boxes {}
    foreach other [$net getITerms] {
      set box [$other getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin [$net getWire]
    set op [$decoder next]
    while { $op != $odb::dbWireDecoder_END_DECODE && ![dict exists $dirty [$net getName]] } {
      if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
        if { [dict exists $lines_x $x] || [dict exists $lines_y $y] } {
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
              dict set dirty [$net getName] $net
              incr split
              break
            }
          }
        }
      }
      set op [$decoder next]
    }
  }
}
line "[dict size $dirty] nets rerouted, $split of them kept nets cut over a pin"
if { [dict size $dirty] == 0 } {
  # Threshold-voltage swaps alone: every wire stays, and the router does not run
  if { $incremental } {
    global_route -end_incremental
  }
} else {
  if { !$incremental } {
    utl::error FLW 958 "nets changed pins in a run of threshold-voltage swaps alone"
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Kept nets with a non-default rule are held to the LEF's rules in this route, as sign-off's routing check holds
  # them, and get their rule back before the database is written. Runs 71 and 75 kept the rules and stopped at 447
  # faults on untouched clock wires (runs/flat_fix.rst).
  set kept_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && ![dict exists $dirty [$net getName]] } {
      dict set kept_rules [$net getName] [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  line "[dict size $kept_rules] kept nets routed under the LEF's rules instead of their non-default rules"

  # A pin that still has no access point loses its net's wire too, and the router starts again, at most three times.
  # The detailed router keeps to the top's signal layers, M2 to M7, as in the route stage (drt_layers.tcl). Run 71,
  # without it, ended with 447 faults, 52 of them M1 spacing against the rails; whether it routed on M1 was not read.
  source $::env(LEVEL_DIR)/drt_layers.tcl
  set attempts 0
  while { 1 } {
    incr attempts
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $flat_reports/flat_route_drc.rpt -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempts >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
      utl::error FLW 952 "detailed routing failed on attempt $attempts: $message"
    }
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
      utl::error FLW 953 "no wire to remove for pin $pin"
    }
    utl::warn FLW 954 "rerouting net [[$iterm getNet] getName] for pin $pin"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  set violations [drt::detailed_route_num_drvs]
  if { $violations != 0 } {
    write_db $eco_results/5_flat_route-failed.odb
    utl::error FLW 955 "detailed routing ended with $violations violations"
  }
  if { ![design_is_routed] } {
    utl::error FLW 956 "nets are left unrouted"
  }
  set antennas [check_antennas -report_file $flat_reports/flat_antennas.log]
  if { $antennas != 0 } {
    utl::error FLW 957 "$antennas nets break the antenna rules"
  }

  dict for {name entry} $kept_rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

# Every net keeps or gets its wires
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    incr unrouted
    if { $unrouted <= 10 } {
      line "  unrouted: [$net getName]"
    }
  }
}
if { $unrouted > 0 || ![design_is_routed] } {
  utl::error FLW 959 "$unrouted nets have no wires"
}

filler_placement $::env(FILL_CELLS)
global_connect
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
