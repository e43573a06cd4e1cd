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
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] } {
    set path [lindex $paths 0]
    line "  worst path: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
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

# Two parts of the patch are one op-code bit on an early input of one base gate, so that input moves and no gate
# is added after the base logic. Added there, each cost a late path 40 to 130 ps (run 68: -20.8 ps from c_line
# into the columns' write data, -34.2 ps from u_replay into u_tags). Both gates are found by their function and
# checked, and sign-off's equivalence check proves the result against the patched RTL.
#
# An input pin of a cell moves from one net to another that the cell already reads
set rewired {}
proc rewire { inst pin net } {
  global rewired
  set iterm [$inst findITerm $pin]
  utl::info FLW 970 "[$inst getName]/$pin moves from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
  lappend rewired $inst
}

# Readers of a net, through the buffers that placement and repair added
proc readers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      lappend pins {*}[readers [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Write hit at C: the base ANDs op == write as op[33] & !op[34] (with !op[35] and !op[36] in the hit term), and
# the patched RTL takes op == write or op == conditional update, which is op[33] & !op[35] & !op[36]. The gate
# that drives the columns' write_field port reads op[34] straight from the register's QN, and that input moves to
# its own op[33] net, so it ANDs op[33] twice.
set write_hit [[root_net [reader_net {g_column[0].u_column} write_field]] getFirstOutput]
if { $write_hit eq "NULL" || ![string match AND3* [[[$write_hit getInst] getMaster] getName]] } {
  utl::error FLW 971 "the write hit is not driven by an AND3"
}
set write_hit [$write_hit getInst]
set op34_n [flop_output "c_op\[34\]\$_DFF_P_"]
set op33 [find_net "c_op\[33\]"]
set pin34 ""
set has33 0
foreach iterm [$write_hit getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
    continue
  }
  if { [root_net [$iterm getNet]] eq $op34_n } {
    set pin34 [[$iterm getMTerm] getName]
  } elseif { [$iterm getNet] eq $op33 } {
    set has33 1
  }
}
if { $pin34 eq "" || !$has33 } {
  utl::error FLW 972 "the write hit [$write_hit getName] does not read !c_op\[34\] and c_op\[33\]"
}
rewire $write_hit $pin34 $op33

# Reserved op at issue: the base rejects op[33] & (op[34] | state > 4) | op[35] | op[36], which for op code 3 is
# every state, and the patched RTL rejects op code 3 only with state > 4. One OR3 reads op[34] from the input
# queue's head together with state[3] (head_data[40]); its op[34] input moves to head_data[40].
set head34 [find_net "head_data\[34\]"]
set head40 [find_net "head_data\[40\]"]
set reserved {}
foreach iterm [readers $head34] {
  set inst [$iterm getInst]
  if { [string match OR3* [[$inst getMaster] getName]] } {
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] eq $head40 } {
        lappend reserved $iterm
      }
    }
  }
}
if { [llength $reserved] != 1 } {
  utl::error FLW 973 "[llength $reserved] OR3 gates read head_data\[34\] with head_data\[40\], not one"
}
set iterm [lindex $reserved 0]
if { [$iterm getNet] ne $head34 } {
  utl::error FLW 974 "the reserved-op gate reads head_data\[34\] through a buffer"
}
rewire [$iterm getInst] [[$iterm getMTerm] getName] $head40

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
  for { set way 0 } { $way < 4 } { incr way } {
    set macro [$block findInst [db_name "g_column\[$column\].u_column/g_way\[$way\].u_sram/u_macro"]]
    dict set port_nets "macro_write_base\[[expr { 4 * $column + $way }]\]" [root_net [[$macro findITerm wen_in] getNet]]
  }
}

# op code [36:33] and kind [62:60] of the op at M
foreach {port first} {m_op_n 33 m_kind_n 60} {
  set width [expr { $first == 33 ? 4 : 3 }]
  for { set bit 0 } { $bit < $width } { incr bit } {
    dict set port_nets "$port\[$bit\]" [flop_output "m_op\[[expr { $first + $bit }]\]\$_DFF_P_"]
  }
}
dict set port_nets m_valid_n [flop_output "m_valid\$_SDFF_PN0_"]
dict set port_nets m_hit_n [flop_output "m_hit\$_DFF_P_"]
dict set port_nets m_divert_n [flop_output "m_divert\$_DFF_P_"]

dict set port_nets insert_base [reader_net u_update insert]
dict set port_nets set_dirty_base [reader_net u_state update_set_dirty]

# Outputs, the base nets that they take over, and the module whose readers move. Synthesis shares a port's net
# with other logic (the insert term also feeds the top's dirty term), and such readers keep the base value, since
# the ECO corrects each of them at its own port.
set takeovers {
  insert insert_base u_update
  set_dirty set_dirty_base u_state
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend takeovers "macro_write\[$bit\]" "macro_write_base\[$bit\]" {}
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
# An isolation buffer starts at the register that drives it, so that the register sees one short wire more. At the
# mean of its loads (run 69) it sat 25 um away, and the forward select's wire missed by 38 ps.
foreach cell $created {
  if { [string match eco_cond_updateuiso* [$cell getName]] } {
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 969 "isolation buffer [$cell getName] has no driver"
    }
    dict set places $cell [[$driver getInst] getLocation]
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
proc count_changes { } {
  global block before rewired added changed bound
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
  # A base cell whose input moved to another net counts as changed, unless it moved or was resized as well
  set rewired_only 0
  foreach inst $rewired {
    lassign [dict get $before [$inst getName]] location master
    if { $location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] } {
      incr rewired_only
    }
  }
  incr changed $rewired_only
  set bound [expr { int(0.02 * ($counted - $added + $removed)) }]
  line "cells added $added, moved $moved, resized $resized, removed $removed, rewired [llength $rewired]\
    ($changed base cells changed), of [expr { $counted - $added + $removed }] base cells and macros, bound $bound"
  if { $added + $changed > $bound } {
    return 0
  }
  return 1
}
set within [count_changes]

# Written before the bound is judged, so that a failing ECO can be inspected
write_db $eco_results/5_eco_place.odb
write_verilog $eco_results/5_eco_place.v
if { !$within } {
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
proc route_eco { } {
  global block eco_reports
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
}
route_eco

# Timing on extracted parasitics, as the final report reads it. On this bank the placement estimate read 66 to
# 84 ps better than extraction on the forward-select path (run 68), so the gates sized on estimates are sized
# again on the routed, extracted database, with every base cell held, and their nets routed again.
# Extraction drops the router's patch wires from the database it runs on (run 72 lost them, and sign-off then
# read about 12,900 minimum-area and corner-spacing faults and 4 wires missing from the GDS), so it runs in a process of
# its own on a copy written for it, and this session only reads the SPEF.
proc extract { } {
  global eco_results
  write_db $eco_results/6_eco_extract.odb
  set script $eco_results/6_eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $eco_results/6_eco_extract.odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $eco_results/6_eco_extracted.spef"
  close $stream
  file delete $eco_results/6_eco_extracted.spef
  if { [catch { exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $script >@ stdout 2>@ stderr } message] } {
    utl::error FLW 967 "extraction failed: $message"
  }
  file delete $::env(DESIGN_NAME).totCap
  if { ![file exists $eco_results/6_eco_extracted.spef] } {
    utl::error FLW 966 "extraction wrote no SPEF"
  }
  # The timer reads extracted parasitics only from SPEF (in run 69 it kept the placement estimates)
  read_spef $eco_results/6_eco_extracted.spef
}
extract
report_paths "ECO, routed" extracted
write_db $eco_results/6_1_fill_first_route.odb

set rounds 0
while { [sta::worst_slack -corner slow -max] < 0 && $rounds < $::env(ECO_ROUTED_ROUNDS) } {
  incr rounds
  remove_fillers
  global_route -start_incremental
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [cell_state $inst]
  }
  # The repair reads the extracted parasitics; placement estimates first, or it stops with EST-0104 once the
  # incremental global route has started (seen in run 70)
  estimate_parasitics -placement
  read_spef $eco_results/6_eco_extracted.spef
  # The first round sizes the ECO's gates alone. A later round may size base cells too, with a small margin, since
  # a miss left after the first is on a base path that the ECO loads, and those changes count against the bound.
  set held {}
  if { $rounds == 1 } {
    set margin $::env(ECO_GATE_ROUTED_MARGIN)
    foreach inst [$block getInsts] {
      if { [lsearch -exact $created $inst] < 0 && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  } else {
    set margin $::env(ECO_BASE_ROUTED_MARGIN)
  }
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  legalize
  if { ![count_changes] } {
    utl::error FLW 968 "after routed round $rounds the ECO adds or changes [expr { $added + $changed }] cells, over $bound"
  }
  set touched {}
  foreach cell [$block getInsts] {
    if { [dict exists $snapshot [$cell getName]] && [dict get $snapshot [$cell getName]] ne [cell_state $cell] } {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  line "routed round $rounds: [dict size $touched] nets of resized or moved cells rerouted"
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_eco
  extract
  report_paths "ECO, routed round $rounds" extracted
}
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
