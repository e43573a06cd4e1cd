# Conditional-update ECO on the routed base bank, written as the rev_eco variant

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] rev_eco]
file mkdir $eco_results $eco_reports
set report [open $eco_reports/eco_cond_update.rpt w]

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
    utl::error FLW 980 "no net $name in the base database"
  }
  return $net
}

proc flop_output { name } {
  global block
  set inst [$block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 981 "no register $name in the base database"
  }
  set iterm [$inst findITerm QN]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 982 "register $name has no QN net"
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

# Pins inside a submodule that read one of its ports, from the base synthesized netlist. The flat database keeps
# the instance names of the hierarchical netlist, while the port nets themselves take other names.
set synth_netlist [read [open $::env(RESULTS_DIR)/1_2_yosys.v]]

proc port_readers { instance port } {
  global synth_netlist
  set start [string first "\$ccc_bank.[string map {/ .} $instance] (" $synth_netlist]
  if { $start < 0 } {
    utl::error FLW 983 "no module for $instance in the synthesized netlist"
  }
  set end [string first "\nendmodule" $synth_netlist $start]
  set pins {}
  set cell ""
  foreach text [split [string range $synth_netlist $start $end] "\n"] {
    if { [regexp {^\s+\S+\s+\\?(\S+)\s+\($} $text -> name] } {
      set cell $name
    } elseif { [regexp {^\s+\.(\w+)\((.*)\),?$} $text -> pin net] && [string trim $net] eq $port && $cell ne "" } {
      lappend pins [list "$instance/$cell" $pin]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 984 "nothing reads $instance port $port"
  }
  return $pins
}

proc reader_net { instance port } {
  global block
  foreach reader [port_readers $instance $port] {
    lassign $reader name pin
    set inst [$block findInst [db_name $name]]
    if { $inst ne "NULL" } {
      return [root_net [[$inst findITerm $pin] getNet]]
    }
  }
  utl::error FLW 985 "no reader of $instance port $port is left in the base database"
}

# Timing of the paths that the ECO changes, slow corner
set line_registers [get_cells {u_update/recent_q* u_update/older_q* g_column*.u_column/chunk_q*}]
set macro_writes [get_pins g_column*.u_column/g_way*.u_sram/u_macro/wen_in]
set update_flops [get_cells u_update/recent_q*]
set dirty_flops [get_cells u_state/dirty*]

proc worst { args } {
  set paths [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

proc report_paths { stage parasitics } {
  global line_registers macro_writes update_flops dirty_flops
  line "$stage, setup at SS with $parasitics parasitics"
  line "  bank WNS: [format %.1f [sta::worst_slack -corner slow -max]] ps, TNS [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
  line "  write enables: [worst -to $macro_writes]"
  line "  series path, line registers to write enables: [worst -from $line_registers -to $macro_writes]"
  line "  M loop into recent_q: [worst -to $update_flops]"
  line "  M loop into the dirty flops: [worst -to $dirty_flops]"
}

estimate_parasitics -placement
report_paths "Base" placement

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

remove_fillers
global_route -start_incremental

# Nets of the ECO module's ports
#
# Inputs read base nets. An output either takes over a base net, whose readers then move to it, or drives the
# readers of a constant port (the kept flag of the response queue).
set port_nets {}
for { set bit 0 } { $bit < 256 } { incr bit } {
  dict set port_nets "recent_n\[$bit\]" [flop_output "u_update/recent_q\[$bit\]\$_DFF_P_"]
  dict set port_nets "older_n\[$bit\]" [flop_output "u_update/older_q\[$bit\]\$_DFF_P_"]
  dict set port_nets "lookup_n\[$bit\]" [flop_output "g_column\[[expr { $bit / 64 }]\].u_column/chunk_q\[[expr { $bit % 64 }]\]\$_DFF_P_"]
}
dict set port_nets forward_recent_n [flop_output "m_forward_recent\$_DFF_P_"]
dict set port_nets forward_older_n [flop_output "m_forward_older\$_DFF_P_"]
for { set column 0 } { $column < 4 } { incr column } {
  for { set field 0 } { $field < 16 } { incr field } {
    dict set port_nets "write_fields_n\[[expr { 16 * $column + $field }]\]" \
      [flop_output "g_column\[$column\].u_column/write_fields_q\[$field\]\$_DFFE_PP_"]
  }
  dict set port_nets "write_enable_n\[$column\]" [flop_output "g_column\[$column\].u_column/write_enable_q\$_SDFF_PN0_"]
  dict set port_nets "column_write_base\[$column\]" [root_net [find_net "column_write\[$column\]"]]
  for { set way 0 } { $way < 4 } { incr way } {
    set macro [$block findInst [db_name "g_column\[$column\].u_column/g_way\[$way\].u_sram/u_macro"]]
    dict set port_nets "macro_write_base\[[expr { 4 * $column + $way }]\]" [root_net [[$macro findITerm wen_in] getNet]]
  }
}

# op code [36:33] and kind [62:60] of the ops at C and M, and the column bits of the tile [5:4]
foreach {port first} {m_op_n 33 c_op_n 33 m_kind_n 60 c_kind_n 60} {
  set stage [string index $port 0]
  set width [expr { $first == 33 ? 4 : 3 }]
  for { set bit 0 } { $bit < $width } { incr bit } {
    dict set port_nets "$port\[$bit\]" [flop_output "${stage}_op\[[expr { $first + $bit }]\]\$_DFF_P_"]
  }
}
dict set port_nets "c_column_n\[0\]" [flop_output "c_op\[4\]\$_DFF_P_"]
dict set port_nets "c_column_n\[1\]" [flop_output "c_op\[5\]\$_DFF_P_"]
dict set port_nets m_valid_n [flop_output "m_valid\$_SDFF_PN0_"]
dict set port_nets c_valid_n [flop_output "c_valid\$_SDFF_PN0_"]
dict set port_nets m_hit_n [flop_output "m_hit\$_DFF_P_"]
dict set port_nets m_divert_n [flop_output "m_divert\$_DFF_P_"]
dict set port_nets c_hit [root_net [find_net c_hit]]
dict set port_nets c_divert [root_net [find_net c_divert]]

# head of the input queue: op [36:33], state [40:37]
for { set bit 0 } { $bit < 4 } { incr bit } {
  dict set port_nets "head_op\[$bit\]" [find_net "head_data\[[expr { 33 + $bit }]\]"]
  dict set port_nets "head_state\[$bit\]" [find_net "head_data\[[expr { 37 + $bit }]\]"]
}
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set port_nets "i_kind_base\[$bit\]" [root_net [find_net "i_op\[[expr { 60 + $bit }]\]"]]
}

dict set port_nets insert_base [reader_net u_update insert]
dict set port_nets set_dirty_base [reader_net u_state update_set_dirty]
dict set port_nets write_field_base [reader_net {g_column[0].u_column} write_field]
dict set port_nets read_load_base [reader_net {g_column[0].u_column} read_load]
dict set port_nets writes_base [root_net [find_net c_writes]]

# Outputs, the base nets that they take over, and the module whose readers move. Synthesis shares a port's net
# with other logic (the insert term also feeds the top's dirty term), and such readers keep the base value, since
# the ECO corrects each of them at its own port.
set takeovers {
  insert insert_base u_update
  set_dirty set_dirty_base u_state
  write_field write_field_base g_column
  writes writes_base {}
  read_load read_load_base {}
  i_kind_0 {i_kind_base[0]} {}
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend takeovers "macro_write\[$bit\]" "macro_write_base\[$bit\]" {}
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend takeovers "column_write\[$bit\]" "column_write_base\[$bit\]" {}
}

# A reader inside the module, or a buffer that feeds only such readers
proc inside { iterm module } {
  set inst [$iterm getInst]
  if { $module eq "" || [string match "$module*" [$inst getName]] } {
    return 1
  }
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [$load isInputSignal] && ![inside $load $module] } {
      return 0
    }
  }
  return 1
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
      utl::error FLW 986 "constant $name in the ECO netlist"
    }
    dict set eco_nets $name [odb::dbNet_create $block "eco_cond_update_[string map {[ _ ] {}} $name]"]
  }
  return [dict get $eco_nets $name]
}

set cell ""
foreach text [split $gates "\n"] {
  if { [regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $text -> master_name name] } {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 987 "no master $master_name"
    }
    set cell [odb::dbInst_create $block $master "eco_cond_update[string map {_ {}} $name]"]
    lappend created $cell
  } elseif { $cell ne "" && [regexp {^\s+\.(\w+)\(([^)]*)\),?$} $text -> pin net] } {
    [$cell findITerm $pin] connect [eco_net [string trim $net]]
  } elseif { [string match "*);*" $text] } {
    set cell ""
  }
}
utl::info FLW 988 "[llength $created] ECO cells instantiated"

# Readers move to the new net, and a buffer that also feeds other logic is passed through to its own readers
proc move_readers { net new module } {
  global created
  set moved 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [lsearch -exact $created [$iterm getInst]] >= 0 } {
      continue
    }
    set inst [$iterm getInst]
    if { [inside $iterm $module] } {
      $iterm disconnect
      $iterm connect $new
      incr moved
    } elseif { [regexp {^BUF} [[$inst getMaster] getName]] } {
      incr moved [move_readers [[$inst findITerm Y] getNet] $new $module]
    }
  }
  return $moved
}

foreach {output base module} $takeovers {
  set old [dict get $port_nets $base]
  if { [move_readers $old [eco_net $output] $module] == 0 } {
    utl::error FLW 995 "no reader of [$old getName] moves to $output"
  }
}

# The kept flag drives the flag bit's readers, which the base ties low together with the spare bit
set kept [eco_net kept_flag]
foreach reader [port_readers u_response "push_data\[2\]"] {
  lassign $reader name pin
  set inst [$block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 999 "no cell $name in the base database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $kept
}

# Start places: each new cell at the mean of the placed cells on its nets, then again for cells that meet only
# other new cells
dict for {name net} $eco_nets {
  if { [$net getFirstOutput] eq "NULL" && [llength [$net getITerms]] == 0 } {
    utl::error FLW 989 "ECO net $name is not connected"
  }
}
set places {}
for { set round 0 } { $round < 4 } { incr round } {
  foreach cell $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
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
    }
  }
}
foreach cell $created {
  if { ![dict exists $places $cell] } {
    utl::error FLW 990 "no start place for [$cell getName]"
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
report_paths "ECO, placed" placement

# Setup repair, which works only on failing endpoints, and the base has none
repair_timing -setup -setup_margin 0
legalize
estimate_parasitics -placement
report_paths "ECO, repaired" placement

# Then the ECO's own gates, sized and moved to faster thresholds with a margin
# for routing, while every base cell is held. In run 60 the mapped gates stood
# at the smallest LVT sizes, and the M loop into recent_q read +0.5 ps on
# placement estimates after repair but -77.5 ps once routed and extracted
# (runs/bank_eco_stage.rst). Sizing the new gates changes no base cell, so it
# costs nothing of the 2% bound. Run the other way round, the bank's repair
# after it stopped at once with GRT-0703.
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $created $inst] < 0 && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $::env(ECO_GATE_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
estimate_parasitics -placement
report_paths "ECO, new gates sized" placement

# Counts against the 2% of the bank's cells and macros, taps and fill aside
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
set bound [expr { int(0.02 * ($counted - $added + $removed)) }]
line "cells added $added, moved $moved, resized $resized, removed $removed ($changed base cells changed),\
  of [expr { $counted - $added + $removed }] base cells and macros, bound $bound"

# Written before the bound is judged, so that a failing ECO can be inspected
write_db $eco_results/5_eco_place.odb
write_verilog $eco_results/5_eco_place.v
if { $added + $changed > $bound } {
  utl::error FLW 991 "the ECO adds or changes [expr { $added + $changed }] cells, over $bound"
}

if { $::env(ECO_ROUTE) == 0 } {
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
# and stops with DRT-1231, so such nets are rerouted whole (the check of the TLB's ECO stage).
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
  if { [catch { set wire [$net getWire] } message] } {
    utl::error FLW 979 "net $name ($net): $message"
  }
  if { $wire ne "NULL" } {
    if { [catch { odb::dbWire_destroy $wire } message] } {
      utl::error FLW 978 "wire of $name ($wire): $message"
    }
  }
}
global_route -end_incremental

# A pin that the router finds without an access point loses its net's wire too, and the router starts again,
# at most three times (as in the TLB's ECO stage)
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
    utl::error FLW 996 "detailed routing failed on attempt $attempts: $message"
  }
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
    utl::error FLW 997 "no wire to remove for pin $pin"
  }
  utl::warn FLW 998 "rerouting net [[$iterm getNet] getName] for pin $pin"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set violations [drt::detailed_route_num_drvs]
if { $violations != 0 } {
  utl::error FLW 992 "detailed routing ended with $violations violations"
}
if { ![design_is_routed] } {
  utl::error FLW 993 "nets are left unrouted"
}
set antennas [check_antennas -report_file $eco_reports/eco_antennas.log]
if { $antennas != 0 } {
  utl::error FLW 994 "$antennas nets break the antenna rules"
}

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_paths "ECO, routed" global-route
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
