# Flat-timing fixes of the top, applied in its ECO stage (make eco-ccc_top, sourced by flow/lib/eco_repair.tcl after
# its repairs and before its placement and reroute)
#
# The top is timed and repaired against the partitions' Liberty views. Those views carry each partition's clock
# tree at one delay, while flat timing applies the 5% early and late derates of the constraints to it, about 12 ps
# each way on a 250 ps tree. A view's clock-to-output is then about 13 ps longer than flat timing's early launch
# (hold is read too good), and its setup arcs leave out the early capture clock (setup is read too good). Flat
# timing of run 67 missed setup by 10.9 ps (29 endpoints in u_bank1, all from the core reset synchroniser) and hold
# by 12.4 ps (10 top registers fed from partition pins) (runs/flat_fix.rst).
#
# These fixes first ran as a stage of their own on the ECO stage's routed database (runs 71 and 75). Its router
# found about 450 faults on that database's untouched clock wires against the rails and could not clear them, so
# the fixes now go into the ECO stage itself, whose router converges on the whole top.
#
# The fix list FLAT_FIXES (flow/ccc_top/flat_fixes.tsv) is written by make flat-fixes from the fixes.tsv of each
# flat-timing session: every endpoint below the window of make flat-timing (FLAT_FIX_WINDOW, 5 ps), with its slack
# and the top's cells on its data path, so that the few ps that the reroute moves do not open new misses. A setup
# entry takes its path's top cells to the fastest threshold voltage of the same footprint. A hold entry at a top
# register gets delay buffers ahead of its data pin, counted against the view-based hold change at the fast corner,
# until that change covers ECO_FLAT_HOLD_MARGIN above the entry's slack. A hold miss inside a partition stops the
# stage; a near miss there is left to the partition and reported.
#
# ECO_FLAT_HOLD_FIX says how a hold entry is fixed: "buffer" in the ECO stage, whose reroute follows, and "swap" on
# the routed database (make eco-flat-ccc_top, flow/ccc_top/flat_eco.tcl), where a rerouted net from a partition's
# pin row did not route clean (run 79, runs/flat_fix.rst). A swap takes the register to the threshold-voltage twin
# of its footprint whose hold time at its pins' slews is shortest, read as the view-based hold slack at the fast
# corner. The twins share the cell's layout, so no wire moves. Setup at the register's data pin and at its outputs
# must keep ECO_FLAT_SETUP_FLOOR at the slow corner.

set flat_report [open $eco_reports/flat_fix.rpt w]
set flat_margin $::env(ECO_FLAT_HOLD_MARGIN)
set flat_hold_fix $::env(ECO_FLAT_HOLD_FIX)
if { $flat_hold_fix ni {buffer swap} } {
  utl::error FLW 936 "ECO_FLAT_HOLD_FIX is $flat_hold_fix, neither buffer nor swap"
}

proc flat_line { text } {
  global flat_report
  puts $flat_report $text
  utl::info FLW 960 $text
}

proc flat_inst { name } {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 940 "no instance $name in the top's database"
  }
  return $inst
}

proc flat_present { names } {
  global block
  foreach name $names {
    if { [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL" } {
      return 0
    }
  }
  return 1
}

# A setup entry written on an earlier netlist, whose top cells are not all in this one, is mapped again: its cells
# become the top cells of the worst setup path at the slow corner from its first cell, the launching register, into
# the entry's partition (or to its endpoint at the top). Registers keep their RTL names, gates and buffers don't.
set flat_remapped {}
proc flat_path_cells { start endpoint } {
  global flat_remapped
  flat_inst $start
  if { [regexp {^(u_bank[0-3]|u_tlb)/} $endpoint -> partition] } {
    set ends [get_pins $partition/* -filter "direction == input"]
    set key "$start $partition"
  } else {
    set ends [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    set key "$start $endpoint"
  }
  if { [dict exists $flat_remapped $key] } {
    return [dict get $flat_remapped $key]
  }
  set paths [find_timing_paths -from [get_cells [string map {[ \\[ ] \\]} $start]] -to $ends -path_delay max \
               -scenes slow -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 934 "no setup path from $start to $endpoint for a fix entry of an earlier netlist"
  }
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if { ![regexp {^(u_bank[0-3]|u_tlb)/} $name] && [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
    }
  }
  dict set flat_remapped $key $cells
  flat_line "  setup: entries from $key mapped to this netlist: [join $cells { }]"
  return $cells
}

# The fix list
set flat_setup_cells {}
set flat_setup_ends {}
set flat_hold_pins {}
if { ![file readable $::env(FLAT_FIXES)] } {
  utl::error FLW 941 "no fix list $::env(FLAT_FIXES): run make flat-timing flat-fixes first"
}
set stream [open $::env(FLAT_FIXES)]
foreach text [split [read $stream] "\n"] {
  if { $text eq "" || [string index $text 0] eq "#" } {
    continue
  }
  set fields [split $text "\t"]
  if { [llength $fields] < 3 } {
    utl::error FLW 942 "unread line in $::env(FLAT_FIXES): $text"
  }
  lassign $fields check slack endpoint
  if { ![string is double -strict $slack] } {
    utl::error FLW 943 "unread slack in $::env(FLAT_FIXES): $text"
  }
  if { $check eq "setup" } {
    set cells [lrange $fields 3 end]
    if { [llength $cells] > 0 && ![flat_present $cells] } {
      set cells [flat_path_cells [lindex $cells 0] $endpoint]
    }
    foreach cell $cells {
      dict set flat_setup_cells $cell 1
    }
    # the path's last top cell, where the gain of the swaps is read
    if { $slack < 0 && [llength $cells] > 0 } {
      set last [lindex $cells end]
      if { ![dict exists $flat_setup_ends $last] || $slack < [dict get $flat_setup_ends $last] } {
        dict set flat_setup_ends $last $slack
      }
    }
  } elseif { $check eq "hold" } {
    if { [regexp {^(u_bank[0-3]|u_tlb)/} $endpoint] } {
      if { $slack < 0 } {
        utl::error FLW 944 "hold miss inside a partition at $endpoint: the fixes repair only the top's registers"
      }
      flat_line "  hold: $endpoint flat $slack ps, inside a partition, left to it"
      continue
    }
    # the worst slack of an endpoint over the sessions
    if { ![dict exists $flat_hold_pins $endpoint] || $slack < [dict get $flat_hold_pins $endpoint] } {
      dict set flat_hold_pins $endpoint $slack
    }
  } else {
    utl::error FLW 945 "unknown check in $::env(FLAT_FIXES): $text"
  }
}
close $stream
flat_line "fix list read: [dict size $flat_setup_cells] top cells on setup paths, [dict size $flat_hold_pins] hold endpoints, [dict size $flat_remapped] setup paths mapped to this netlist"

proc flat_output_slack { name } {
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
    return [get_property $pin slack_max]
  }
  utl::error FLW 939 "no output pin on $name"
}

# Setup: the fastest threshold voltage of each cell's footprint. Cells of the clock network stay as they are.
# The gain is read as the change of the view-based setup slack at each violating path's last top cell, and a gain
# short of the entry's miss and the hold margin is reported.
set flat_setup_before {}
dict for {name slack} $flat_setup_ends {
  dict set flat_setup_before $name [flat_output_slack $name]
}
set flat_swapped 0
dict for {name one} $flat_setup_cells {
  set inst [flat_inst $name]
  set master [[$inst getMaster] getName]
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_cell 1
    }
  }
  if { $clock_cell || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
    flat_line "  setup: $name ($master) kept"
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if { $faster eq "NULL" } {
    utl::error FLW 946 "no SLVT twin of $master"
  }
  if { [$faster getWidth] != [[$inst getMaster] getWidth] } {
    utl::error FLW 947 "the SLVT twin of $master has another width"
  }
  $inst swapMaster $faster
  incr flat_swapped
  flat_line "  setup: $name $master -> [$faster getName]"
}

dict for {name slack} $flat_setup_ends {
  set gain [expr { [flat_output_slack $name] - [dict get $flat_setup_before $name] }]
  flat_line [format "  setup: paths through %s flat %.1f ps, view-based setup gain %.1f ps" $name $slack $gain]
  if { $gain < $flat_margin - $slack } {
    utl::warn FLW 938 [format "setup through %s gains %.1f ps of %.1f" $name $gain [expr { $flat_margin - $slack }]]
  }
}

# Hold: delay buffers ahead of the register's data pin. Each buffer's delay is read as the change of the view-based
# hold slack at the fast corner, and buffers are added until that change covers the flat slack with the margin.
# Setup at the pin keeps ECO_FLAT_SETUP_FLOOR at the slow corner, or the stage stops; a near miss (flat slack of 0 or
# more) whose setup slack is below the floor and ECO_FLAT_BUFFER_PS, one buffer's delay at the slow corner, is left.
set flat_buffer $::env(ECO_FLAT_HOLD_BUFFER)
set flat_added 0
set flat_hold_swapped 0

# The worst setup slack at a register's data pin and outputs
proc flat_register_setup { inst pin } {
  set worst [get_property $pin slack_max]
  foreach out [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == output"] {
    set slack [get_property $out slack_max]
    if { $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The register on the twin whose view-based hold slack is best, if it gains and setup keeps the floor
proc flat_hold_swap { inst pin endpoint slack need } {
  global flat_hold_swapped
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem] } {
    flat_line [format "  hold: %s flat %.1f ps, %s has no threshold-voltage twins, left" $endpoint $slack [$master getName]]
    return
  }
  set start_hold [get_property $pin slack_min]
  set start_setup [flat_register_setup $inst $pin]
  set best $master
  set best_hold $start_hold
  set tried {}
  foreach flavour {L R SL} {
    set twin [[ord::get_db] findMaster $stem$flavour]
    if { $twin eq "NULL" || [$twin getName] eq [$master getName] } {
      continue
    }
    if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      utl::error FLW 935 "the twin [$twin getName] of [$master getName] has another footprint"
    }
    $inst swapMaster $twin
    set hold [get_property $pin slack_min]
    set setup [flat_register_setup $inst $pin]
    lappend tried [format "%s hold %.1f setup %.1f" [$twin getName] $hold $setup]
    if { $hold > $best_hold && $setup >= $::env(ECO_FLAT_SETUP_FLOOR) } {
      set best $twin
      set best_hold $hold
    }
  }
  $inst swapMaster $best
  flat_line [format "  hold: %s flat %.1f ps, %s (hold %.1f, setup %.1f); %s" $endpoint $slack [$master getName] \
    $start_hold $start_setup [join $tried "; "]]
  if { [$best getName] eq [$master getName] } {
    flat_line "    no twin gains hold with setup above the floor, left"
    return
  }
  incr flat_hold_swapped
  set gain [expr { $best_hold - $start_hold }]
  flat_line [format "    swapped to %s: view-based hold %.1f -> %.1f ps, setup %.1f ps" [$best getName] $start_hold \
    $best_hold [flat_register_setup $inst $pin]]
  if { $gain < $need } {
    utl::warn FLW 937 [format "hold at %s gains %.1f ps of %.1f by the swap; flat timing judges it" $endpoint $gain $need]
  }
}
dict for {endpoint slack} $flat_hold_pins {
  if { ![regexp {^(.*)/([^/]+)$} $endpoint -> cell_name pin_name] } {
    utl::error FLW 948 "unread endpoint $endpoint"
  }
  set inst [flat_inst $cell_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 949 "no pin $pin_name on $cell_name"
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set need [expr { $flat_margin - $slack }]
  if { $flat_hold_fix eq "swap" } {
    flat_hold_swap $inst $pin $endpoint $slack $need
    continue
  }
  # A near miss whose setup could not take a buffer is left as it is
  if { $slack >= 0 && [get_property $pin slack_max] < $::env(ECO_FLAT_SETUP_FLOOR) + $::env(ECO_FLAT_BUFFER_PS) } {
    flat_line [format "  hold: %s flat %.1f ps, setup %.1f ps, no room for a buffer, left" \
      $endpoint $slack [get_property $pin slack_max]]
    continue
  }
  set start_slack [get_property $pin slack_min]
  set gained 0.0
  set count 0
  while { $gained < $need } {
    if { $count >= 4 } {
      utl::error FLW 950 "four buffers ahead of $endpoint gain only [format %.1f $gained] ps of [format %.1f $need]"
    }
    incr flat_added
    incr count
    lassign [$iterm getAvgXY] found x y
    set net [get_nets [[$iterm getNet] getName]]
    insert_buffer -buffer_cell $flat_buffer -net $net -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_flat_hold_$flat_added -net_name eco_flat_hold_net_$flat_added
    set gained [expr { [get_property $pin slack_min] - $start_slack }]
  }
  set setup [get_property $pin slack_max]
  flat_line [format "  hold: %s flat %.1f ps, %d buffers, view-based hold %.1f -> %.1f ps, setup %.1f ps" \
    $endpoint $slack $count $start_slack [get_property $pin slack_min] $setup]
  if { $count > 0 && $setup < $::env(ECO_FLAT_SETUP_FLOOR) } {
    utl::error FLW 951 "setup at $endpoint falls to [format %.1f $setup] ps"
  }
}
flat_line "$flat_swapped cells moved to SLVT, $flat_added hold buffers added, $flat_hold_swapped registers swapped for hold"
close $flat_report
