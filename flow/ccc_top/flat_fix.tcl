# Flat-timing ECO of the top: the misses that only flat timing sees, repaired on the top's routed database and
# written as the flat variant (make eco-flat-ccc_top)
#
# The top is timed and repaired against the partitions' Liberty views. Those views carry each partition's clock
# tree at one delay, while flat timing applies the 5% early and late derates of the constraints to it, about 12 ps
# each way on a 250 ps tree. A view's clock-to-output is then about 13 ps longer than flat timing's early launch
# (hold is read too good), and its setup arcs leave out the early capture clock (setup is read too good). Flat
# timing of run 67 missed setup by 10.9 ps (29 endpoints in u_bank1, all from the core reset synchroniser) and hold
# by 12.4 ps (10 top registers fed from partition pins) (runs/flat_fix.rst).
#
# The stage reads the fix list flow/ccc_top/flat_fixes.tsv, which make flat-fixes writes from the fixes.tsv of each
# flat-timing session on the ECO variant (scripts/flat_timing.tcl): every violating endpoint with its slack and the
# top's cells on its data path. A setup miss takes its path's top cells to the fastest threshold
# voltage of the same footprint, which needs no new routing. A hold miss at a top register gets delay buffers ahead
# of its data pin, counted against the view-based hold change at the fast corner, and its net is rerouted. A hold
# miss inside a partition is not handled here, and stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_START is the start database's path from the base variant's results, ../eco/6_final
set start $::env(ECO_START)
load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] flat]
file mkdir $eco_results $eco_reports
set report [open $eco_reports/flat_fix.rpt w]

proc line { text } {
  global report
  puts $report $text
  puts $text
}

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  global block
  set inst [$block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 940 "no instance $name in the top's database"
  }
  return $inst
}

# The fix lists, every session's
set setup_cells {}
set hold_pins {}
set sessions 0
foreach path $::env(FLAT_FIXES) {
  if { ![file readable $path] } {
    utl::error FLW 941 "no fix list $path: run make flat-timing flat-fixes first"
  }
  incr sessions
  set stream [open $path]
  foreach text [split [read $stream] "\n"] {
    if { $text eq "" || [string index $text 0] eq "#" } {
      continue
    }
    set fields [split $text "\t"]
    if { [llength $fields] < 3 } {
      utl::error FLW 942 "unread line in $path: $text"
    }
    lassign $fields check slack endpoint
    if { ![string is double -strict $slack] || $slack > 0 } {
      utl::error FLW 943 "unread slack in $path: $text"
    }
    if { $check eq "setup" } {
      foreach cell [lrange $fields 3 end] {
        dict set setup_cells $cell 1
      }
    } elseif { $check eq "hold" } {
      if { [regexp {^(u_bank[0-3]|u_tlb)/} $endpoint] } {
        utl::error FLW 944 "hold miss inside a partition at $endpoint: the stage repairs only the top's registers"
      }
      # the worst slack of an endpoint over the sessions
      if { ![dict exists $hold_pins $endpoint] || $slack < [dict get $hold_pins $endpoint] } {
        dict set hold_pins $endpoint $slack
      }
    } else {
      utl::error FLW 945 "unknown check in $path: $text"
    }
  }
  close $stream
}
line "$sessions fix lists read: [dict size $setup_cells] top cells on setup misses, [dict size $hold_pins] hold endpoints"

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
# insertion below with EST-0104 once the incremental global route has started.
read_spef $::env(RESULTS_DIR)/$start.spef
remove_fillers
# The global router's layers of the route stage (grt_layers.tcl without its cell moves): M2 to M8, with M8 at no
# capacity and no derating below it
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental

# Setup: the fastest threshold voltage of each cell's footprint. Cells of the clock network stay as they are.
set swapped 0
dict for {name one} $setup_cells {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_cell 1
    }
  }
  if { $clock_cell || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } {
    line "  setup: $name ($master) kept"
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
  incr swapped
  line "  setup: $name $master -> [$faster getName]"
}

# Hold: delay buffers ahead of the register's data pin. Each buffer's delay is read as the change of the view-based
# hold slack at the fast corner, and buffers are added until that change covers the flat miss with the margin.
# Setup at the pin keeps ECO_FLAT_SETUP_FLOOR at the slow corner, or the stage stops.
set margin $::env(ECO_FLAT_HOLD_MARGIN)
set buffer_master $::env(ECO_FLAT_HOLD_BUFFER)
set added {}
set index 0
dict for {endpoint slack} $hold_pins {
  if { ![regexp {^(.*)/([^/]+)$} $endpoint -> cell_name pin_name] } {
    utl::error FLW 948 "unread endpoint $endpoint"
  }
  set inst [find_inst $cell_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 949 "no pin $pin_name on $cell_name"
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set need [expr { -$slack + $margin }]
  set start_slack [get_property $pin slack_min]
  set gained 0.0
  set count 0
  while { $gained < $need } {
    if { $count >= 4 } {
      utl::error FLW 950 "four buffers ahead of $endpoint gain only [format %.1f $gained] ps of [format %.1f $need]"
    }
    incr index
    incr count
    lassign [$iterm getAvgXY] found x y
    set net [get_nets [[$iterm getNet] getName]]
    insert_buffer -buffer_cell $buffer_master -net $net -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_flat_hold_$index -net_name eco_flat_hold_net_$index
    lappend added eco_flat_hold_$index
    set gained [expr { [get_property $pin slack_min] - $start_slack }]
  }
  set setup [get_property $pin slack_max]
  line [format "  hold: %s flat %.1f ps, %d buffers, view-based hold %.1f -> %.1f ps, setup %.1f ps" \
    $endpoint $slack $count $start_slack [get_property $pin slack_min] $setup]
  if { $setup < $::env(ECO_FLAT_SETUP_FLOOR) } {
    utl::error FLW 951 "setup at $endpoint falls to [format %.1f $setup] ps"
  }
}
line "$swapped cells moved to SLVT, [llength $added] hold buffers added"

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
    # Clock nets keep their wires: most of the 447 faults that run 71's router left after 64 passes were spacing
    # between clock nets, which carry a non-default rule, and the rails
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
dict for {name net} $dirty {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A pin that still has no access point loses its net's wire too, and the router starts again, at most three times.
# The detailed router keeps to the top's signal layers, M2 to M7, as in the route stage (drt_layers.tcl). Run 71,
# without it, ended with 447 faults, 52 of them M1 spacing against the rails; whether it routed on M1 was not read.
source $::env(LEVEL_DIR)/drt_layers.tcl
set attempts 0
while { 1 } {
  incr attempts
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $eco_reports/flat_route_drc.rpt -droute_end_iter 64 -verbose 1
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
set antennas [check_antennas -report_file $eco_reports/flat_antennas.log]
if { $antennas != 0 } {
  utl::error FLW 957 "$antennas nets break the antenna rules"
}

filler_placement $::env(FILL_CELLS)
global_connect
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
