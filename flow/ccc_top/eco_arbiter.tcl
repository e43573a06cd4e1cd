# Fill-priority arbiter ECO on the base top, written as the rev_eco variant

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_START is the start database's path from the base variant's results, such as ../eco/6_final
set start $::env(ECO_START)
load_design $start.odb $start.sdc

# Clocks are ideal before the tree stage
if { [string index [file tail $start] 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set route [expr { $::env(ECO_ROUTE) != 0 }]
if { $route && ![design_is_routed] } {
  utl::error FLW 952 "$start.odb is not routed: run the stage on it with ECO_ROUTE=0"
}
set eco_results $::env(ECO_RESULTS_DIR)
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] rev_eco]
file mkdir $eco_results $eco_reports
set report [open $eco_reports/eco_arbiter.rpt w]

proc line { text } {
  global report
  puts $report $text
  puts $text
}

# Lookups in the base database
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  global block
  set net [$block findNet [db_name $name]]
  if { $net eq "NULL" } {
    utl::error FLW 941 "no net $name in the base database"
  }
  return $net
}

proc flop_pin { name pin } {
  global block
  set inst [$block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 942 "no register $name in the base database"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 943 "register $name has no $pin net"
  }
  return [$iterm getNet]
}

# A net's driver through the buffers that placement and repair added
proc root_net { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The net that the base arbiter reads on one of its ports. The synthesized netlist names the cells that read the
# port, and the flat database keeps their names, while the port nets take the names of the engine's nets.
set synth_netlist [read [open $::env(RESULTS_DIR)/1_2_yosys.v]]
set arbiter u_mem_engine/u_arbiter

proc port_net { port } {
  global synth_netlist arbiter block
  set start [string first "\$ccc_top.[string map {/ .} $arbiter] (" $synth_netlist]
  if { $start < 0 } {
    utl::error FLW 944 "no module for $arbiter in the synthesized netlist"
  }
  set end [string first "\nendmodule" $synth_netlist $start]
  set cell ""
  foreach text [split [string range $synth_netlist $start $end] "\n"] {
    if { [regexp {^\s+\S+\s+\\?(\S+)\s+\($} $text -> name] } {
      set cell $name
    } elseif { [regexp {^\s+\.(\w+)\((.*)\),?$} $text -> pin net] && [string trim $net] eq $port && $cell ne "" } {
      set inst [$block findInst [db_name "$arbiter/$cell"]]
      if { $inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL" } {
        return [[$inst findITerm $pin] getNet]
      }
    }
  }
  utl::error FLW 945 "no reader of $arbiter port $port is left in the base database"
}

# Registers and nets of the arbiter
set prefer_flop "$arbiter/prefer_write_back\$_SDFFE_PN0P_"
set port_nets {}
foreach port {credit_available fill_wait write_back_wait rst_n} {
  dict set port_nets $port [port_net $port]
}
dict set port_nets prefer_write_back_n [flop_pin $prefer_flop QN]
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set port_nets "write_back_count_n\[$bit\]" \
    [flop_pin "u_mem_engine/u_write_back_queue/write_back_count\[$bit\]\$_SDFF_PN0_" QN]
}

# Each output takes over a base net from its driver
set takeovers [dict create \
  send_fill [root_net [find_net u_mem_engine/send_fill]] \
  send_write_back [root_net [find_net u_mem_engine/send_write_back]] \
  prefer_write_back_next [root_net [flop_pin $prefer_flop D]]]

# Timing of the arbiter's paths, slow corner
proc worst { args } {
  set paths [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 \
               -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_paths { stage } {
  global takeovers prefer_flop
  line "$stage, setup at SS with placement parasitics"
  set wns [sta::worst_slack -corner slow -max]
  set tns [sta::total_negative_slack -corner slow -max]
  line "  top WNS: [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  line "  through send_fill: [worst -through [get_nets [[dict get $takeovers send_fill] getName]]]"
  line "  through send_write_back: [worst -through [get_nets [[dict get $takeovers send_write_back] getName]]]"
  line "  into prefer_write_back: [worst -to [get_pins [db_name $prefer_flop]/D]]"
  set outputs [get_nets [lmap net [dict values $takeovers] { $net getName }]]
  set path [lindex [find_timing_paths -through $outputs -path_delay min -scenes fast -group_path_count 1 \
                      -sort_by_slack] 0]
  line "  hold at FF through the arbiter outputs: [format %.1f [get_property $path slack]] ps"
}

estimate_parasitics -placement
report_paths "Base"

# Connections and places before the ECO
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

if { $route } {
  remove_fillers
  source $::env(LEVEL_DIR)/grt_layers.tcl
  global_route -start_incremental
}

# The base drivers let go of the nets taken over
set old_drivers {}
dict for {output net} $takeovers {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 946 "net [$net getName] for $output has no driver"
  }
  lappend old_drivers [$driver getInst]
  $driver disconnect
  dict set port_nets $output $net
}

# Gates of the mapped module
set gates [read [open $::env(ECO_NETLIST)]]
set created {}
set eco_nets {}

proc eco_net { name } {
  global port_nets eco_nets block
  if { [dict exists $port_nets $name] } {
    return [dict get $port_nets $name]
  }
  if { ![dict exists $eco_nets $name] } {
    if { [regexp {^\d+'} $name] } {
      utl::error FLW 947 "constant $name in the ECO netlist"
    }
    dict set eco_nets $name [odb::dbNet_create $block "u_mem_engine/u_arbiter/eco[string map {[ _ ] {} _ {}} $name]"]
  }
  return [dict get $eco_nets $name]
}

set cell ""
foreach text [split $gates "\n"] {
  if { [regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $text -> master_name name] } {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 948 "no master $master_name"
    }
    if { [$master isSequential] } {
      utl::error FLW 949 "the ECO netlist holds a register ($master_name $name)"
    }
    set cell [odb::dbInst_create $block $master "u_mem_engine/u_arbiter/eco[string map {_ {}} $name]"]
    lappend created $cell
  } elseif { $cell ne "" && [regexp {^\s+\.(\w+)\(([^)]*)\),?$} $text -> pin net] } {
    [$cell findITerm $pin] connect [eco_net [string trim $net]]
  } elseif { [string match "*);*" $text] } {
    set cell ""
  }
}
utl::info FLW 951 "[llength $created] ECO cells instantiated"
dict for {output net} $takeovers {
  if { [$net getFirstOutput] eq "NULL" } {
    utl::error FLW 953 "no ECO cell drives $output"
  }
}

# Base cells left without a reader go, and then the cells that fed only them
proc unread { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL"
         && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set left_nets {}
set candidates $old_drivers
while { [llength $candidates] > 0 } {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if { [lsearch -exact $removed_cells [$inst getName]] >= 0 || [[$inst getMaster] isSequential]
       || [[$inst getMaster] getType] eq "BLOCK" || ![unread $inst] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set left_nets [$net getName] 1
      if { [$iterm isInputSignal] } {
        lappend inputs $net
      }
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lappend candidates [$driver getInst]
    }
  }
}
dict for {name unused} $left_nets {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
line "removed without readers: [join $removed_cells {, }]"

# Start places: each new cell at the mean of the placed cells on its nets. The reset and the engine's wide nets
# reach across the top, so nets of more than 16 pins count only where a cell has no other.
set places {}
for { set round 0 } { $round < 4 } { incr round } {
  foreach cell $created {
    foreach limit {16 0} {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || ($limit > 0 && [llength [$net getITerms]] > $limit) } {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if { $inst eq $cell } {
            continue
          }
          if { [lsearch -exact $created $inst] < 0 } {
            lassign [$inst getLocation] x y
          } elseif { [dict exists $places $inst] } {
            lassign [dict get $places $inst] x y
          } else {
            continue
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if { $count > 0 } {
        dict set places $cell [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
        break
      }
    }
  }
}
foreach cell $created {
  if { ![dict exists $places $cell] } {
    utl::error FLW 954 "no start place for [$cell getName]"
  }
  $cell setLocation {*}[dict get $places $cell]
  $cell setPlacementStatus PLACED
}
global_connect

# Only new and resized cells move
proc legalize { } {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize
estimate_parasitics -placement
report_paths "ECO, placed"

# Setup repair on the arbiter's paths, to a margin
#
# The repair aims at ECO_ARBITER_SETUP_MARGIN (ps) on the paths through the new cells, since these slacks come
# from placement parasitics: on the routed top of runs 78 and 83 the repair left the write-back path at +17.3 ps
# here, and sign-off read +0.0 ps there once it was routed and extracted.
#
# Endpoints of the base are not the ECO's to fix, so every base cell off the worst path to each endpoint through
# the new cells is dont_touch while the repair runs, and the base's endpoints below the margin that no such path
# reaches are taken out of the setup check for it (their exceptions are removed before the SDC is written). Pin
# swaps disconnect pins of dont_touch gates (ODB-0370), so they are left out.
set arbiter_margin [expr { [info exists ::env(ECO_ARBITER_SETUP_MARGIN)] ? $::env(ECO_ARBITER_SETUP_MARGIN) : 0 }]
set eco_outputs {}
foreach cell $created {
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend eco_outputs [get_pins [db_name "[$cell getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}
set arbiter_paths [find_timing_paths -through $eco_outputs -path_delay max -scenes slow -group_path_count 10000 \
                    -endpoint_path_count 1 -sort_by_slack]
set arbiter_slack [get_property [lindex $arbiter_paths 0] slack]
if { $arbiter_slack < $arbiter_margin } {
  set open_cells {}
  set arbiter_ends {}
  foreach path $arbiter_paths {
    dict set arbiter_ends [get_full_name [get_property $path endpoint]] 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] } {
        dict set open_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set fenced {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $created $inst] < 0 && ![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend fenced $inst
    }
  }
  set base_ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $arbiter_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if { ![dict exists $arbiter_ends [get_full_name $end]] } {
      lappend base_ends $end
    }
  }
  if { [llength $base_ends] > 0 } {
    set_false_path -setup -to $base_ends
  }
  line "setup repair to [format %.1f $arbiter_margin] ps may change [dict size $open_cells] cells on [llength $arbiter_paths] paths,\
        with [llength $base_ends] endpoints of the base below that margin left out"
  repair_timing -setup -setup_margin $arbiter_margin -skip_pin_swap
  if { [llength $base_ends] > 0 } {
    unset_path_exceptions -setup -to $base_ends
  }
  foreach inst $fenced {
    $inst setDoNotTouch 0
  }
} else {
  line "no setup repair, the arbiter's [llength $arbiter_paths] paths meet with [format %.1f $arbiter_slack] ps,\
        at or above the margin of [format %.1f $arbiter_margin] ps"
}
legalize
estimate_parasitics -placement
report_paths "ECO, repaired"

# Counts against 2% of the top's cells and macros, taps and fill aside
set added 0
set moved 0
set resized 0
set changed 0
set counted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match TAPCELL* $master_name] || [string match FILL* $master_name] || [string match DECAP* $master_name] } {
    continue
  }
  incr counted
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  lassign [dict get $before $name] location master
  if { $location ne [$inst getLocation] } {
    incr moved
  }
  if { $master ne $master_name } {
    incr resized
  }
  if { $location ne [$inst getLocation] || $master ne $master_name } {
    incr changed
  }
}
set removed 0
dict for {name entry} $before {
  set master_name [lindex $entry 1]
  if { [$block findInst $name] eq "NULL" && ![string match TAPCELL* $master_name] && ![string match FILL* $master_name]
       && ![string match DECAP* $master_name] } {
    incr removed
  }
}
incr changed $removed
set base_cells [expr { $counted - $added + $removed }]
set bound [expr { int(0.02 * $base_cells) }]
line "cells added $added, moved $moved, resized $resized, removed $removed ($changed base cells changed),\
  of $base_cells base cells and macros, bound $bound"

# Written before the bound is judged, so that a failing ECO can be inspected
write_db $eco_results/5_eco_place.odb
write_verilog $eco_results/5_eco_place.v
if { $added + $changed > $bound } {
  utl::error FLW 955 "the ECO adds or changes [expr { $added + $changed }] cells, over $bound"
}

if { !$route } {
  close $report
  exit
}

# Nets whose pins changed or moved lose their wires
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set dirty [$net getName] $net
    }
  }
  if { [dict exists $before $name] } {
    foreach pin [lindex [dict get $before $name] 2] {
      set net [$block findNet [lindex [split $pin =] 1]]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set dirty [$net getName] $net
      }
    }
  }
}
dict for {name entry} $before {
  if { [$block findInst $name] eq "NULL" } {
    foreach pin [lindex $entry 2] {
      set net [$block findNet [lindex [split $pin =] 1]]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set dirty [$net getName] $net
      }
    }
  }
}

# Kept wires cut on a gcell line over their own pin
#
# The base router cut wires at its worker edges, on gcell lines. Where such a cut falls on a pin that reaches only
# a few nanometres past the line, the ECO router's worker on the far side gets the pin without its access points
# and stops with DRT-1231, so such nets are rerouted whole (the check of the TLB's and the bank's ECO stages).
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
  if { [$net isSpecial] || [dict exists $dirty [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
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
line "[dict size $dirty] nets rerouted, $split of them kept nets cut over a pin"
dict for {name net} $dirty {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Kept nets with a non-default rule are held to the LEF's rules in this route, as sign-off's routing check holds
# them, and get their rule back before the database is written. A router started on a written top reads the kept
# clock wires as spacing faults against the rails (27 nm on M2, where the tree's rules ask for 36 nm and the LEF for
# 18 nm) and does not clear them: the top's flat-timing stage of runs 71 and 75 stopped at 447 such faults
# (runs/flat_fix.rst). Rerouted nets keep their rule.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && ![dict exists $dirty [$net getName]] } {
    dict set kept_rules [$net getName] [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
line "[dict size $kept_rules] kept nets routed under the LEF's rules instead of their non-default rules"

# A pin that the router finds without an access point loses its net's wire too, and the router starts again,
# at most three times
source $::env(LEVEL_DIR)/drt_layers.tcl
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
    utl::error FLW 956 "detailed routing failed on attempt $attempts: $message"
  }
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
    utl::error FLW 957 "no wire to remove for pin $pin"
  }
  utl::warn FLW 958 "rerouting net [[$iterm getNet] getName] for pin $pin"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set violations [drt::detailed_route_num_drvs]
if { $violations != 0 } {
  utl::error FLW 959 "detailed routing ended with $violations violations"
}
if { ![design_is_routed] } {
  utl::error FLW 902 "nets are left unrouted"
}
set antennas [check_antennas -report_file $eco_reports/eco_antennas.log]
if { $antennas != 0 } {
  utl::error FLW 903 "$antennas nets break the antenna rules"
}

dict for {name entry} $kept_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_paths "ECO, routed"
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
