# Timing ECO of the routed ECO top (make eco-rev-ccc_top): threshold-voltage swaps on the ECO's paths
#
# ECO b (eco_arbiter.tcl) maps the arbiter's new gates alone and repairs them to ECO_ARBITER_SETUP_MARGIN with
# placement parasitics, which have read the write-back path into the data gate's enable (whose clock arrives about
# 257 ps before the launching register's) above that margin where sign-off of the routed top read it short. This
# step reads the routed ECO's extracted parasitics (the 6_final.spef of
# the report before it) with the ECO bank's views, and while a path through the ECO's cells is short of
# ECO_TIMING_SETUP_MARGIN (ps) at the slow corner, swaps one cell of the worst such path to a faster threshold-voltage
# twin of its footprint: of all the cells and twins on that path, the swap that gains its endpoint the most, where
# hold at the twin's outputs keeps ECO_TIMING_HOLD_FLOOR (ps) at the fast corner (or what it had, if less) and the
# top's worst setup at the slow corner does not fall below the lesser of what it was and the margin. Registers,
# clock gates, partitions and cells on clock nets keep their masters, since the clock tree is frozen for the ECO.
# A swap keeps the cell's pins, place and wires, so nothing is rerouted. Where no swap reaches the margin, the step
# says so and writes what it has, for sign-off to judge.
#
# The margin is 15 ps by default, the setup margin to which the base top's ECO stage repairs on the same kind of
# extracted parasitics (ECO_SETUP_MARGIN in flow/ccc_top/config.mk), since flat timing has read paths up to 12 ps
# worse than the top's own timing; the flow's extraction and sign-off's have not been compared on this path.
#
# ECO_TIMING_START: the database to start from, from the results folder (default 6_final, with its .sdc and .spef).
# ECO_TIMING_CELLS: the ECO's cells, as a pattern on instance names (default u_mem_engine/u_arbiter/eco*).

source $::env(SCRIPTS_DIR)/load.tcl
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set start [env_or ECO_TIMING_START 6_final]
set cell_pattern [env_or ECO_TIMING_CELLS "u_mem_engine/u_arbiter/eco*"]
set margin [env_or ECO_TIMING_SETUP_MARGIN 15]
set hold_floor [env_or ECO_TIMING_HOLD_FLOOR 5]
set max_swaps [env_or ECO_TIMING_MAX_SWAPS 40]

load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
read_spef [file join $::env(RESULTS_DIR) $start.spef]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] rev_eco]
file mkdir $eco_results $eco_reports
set report [open $eco_reports/eco_timing.rpt w]

proc line { text } {
  global report
  puts $report $text
  puts $text
}

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# The ECO's cells and their output pins
set eco_cells {}
set eco_outputs {}
foreach inst [$block getInsts] {
  if { [string match $cell_pattern [$inst getName]] } {
    lappend eco_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend eco_outputs [get_pins [db_name "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
}
if { [llength $eco_outputs] == 0 } {
  utl::error FLW 980 "no cell matches $cell_pattern in $start.odb"
}
line "[llength $eco_cells] ECO cells ($cell_pattern), [llength $eco_outputs] outputs;\
  setup margin $margin ps at the slow corner, hold floor $hold_floor ps at the fast corner"

proc eco_paths { slack_max } {
  global eco_outputs
  return [find_timing_paths -through $eco_outputs -path_delay max -scenes slow -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
}

proc endpoint_slack { end } {
  return [get_property [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0] slack]
}

# The top's worst slack, from a path search: after threshold swaps with hold queries between them,
# sta::worst_slack read -1,070 ps on run 100's bank where report_checks read +0.2 ps
proc worst_path_slack { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

proc top_wns { } {
  return [worst_path_slack max slow]
}

proc output_hold { cell } {
  set worst INF
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $out slack_min]
    if { $value ne "INF" && ($worst eq "INF" || $value < $worst) } {
      set worst $value
    }
  }
  return $worst
}

# A path as plain data, since the next search frees the timer's path objects: its slack, start and end pins, and
# each point's pin name, arrival and instance (NULL at a port)
proc path_data { path } {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst NULL
    if { ![get_property $pin is_port] } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    lappend points [list [get_full_name $pin] [get_property $point arrival] $inst]
  }
  return [dict create slack [get_property $path slack] start [get_property $path startpoint] \
            end [get_property $path endpoint] points $points]
}

proc worst_eco_path { slack_max } {
  set paths [eco_paths $slack_max]
  if { [llength $paths] == 0 } {
    return {}
  }
  return [list [llength $paths] [path_data [lindex $paths 0]]]
}

proc print_path { data } {
  foreach point [dict get $data points] {
    lassign $point name arrival inst
    line [format "    %9.1f  %s (%s)" $arrival $name [expr { $inst eq "NULL" ? "port" : [[$inst getMaster] getName] }]]
  }
  line [format "    %9.1f  slack" [dict get $data slack]]
}

proc summary { stage } {
  lassign [worst_eco_path 1e6] count worst
  line "$stage: worst path through the ECO's cells [format %.1f [dict get $worst slack]] ps at SS, from\
    [get_full_name [dict get $worst start]] to [get_full_name [dict get $worst end]];\
    top WNS [format %.1f [top_wns]] ps at SS, hold WNS [format %.1f [worst_path_slack min fast]] ps at FF"
  print_path $worst
}

summary "Routed ECO"

# A cell may change threshold if it is combinational logic off the clock network
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# The faster twins of a master, in its footprint
proc faster_twins { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour] } {
    return {}
  }
  set twins {}
  foreach faster [dict get {R {L SL} L {SL} SL {}} $flavour] {
    set twin [[ord::get_db] findMaster $stem$faster]
    if { $twin eq "NULL" || [dont_use [$twin getName]] } {
      continue
    }
    # a twin of another size would have to move, so it is left out
    if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      continue
    }
    lappend twins $twin
  }
  return $twins
}

set swaps {}
while { 1 } {
  set short [worst_eco_path $margin]
  if { [llength $short] == 0 } {
    break
  }
  if { [llength $swaps] >= $max_swaps } {
    line "stopped after $max_swaps swaps"
    break
  }
  set path [lindex $short 1]
  set end [dict get $path end]
  set end_slack [dict get $path slack]
  set wns_before [top_wns]
  set wns_floor [expr { min($wns_before, $margin) }]
  set best {}
  set best_gain 0.05
  set seen {}
  foreach point [dict get $path points] {
    set inst [lindex $point 2]
    if { $inst eq "NULL" || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { ![swappable $inst] } {
      continue
    }
    set cell [get_cells [db_name [$inst getName]]]
    set master [$inst getMaster]
    set hold_before [output_hold $cell]
    foreach twin [faster_twins $master] {
      $inst swapMaster $twin
      set gain [expr { [endpoint_slack $end] - $end_slack }]
      set hold [output_hold $cell]
      set wns [top_wns]
      $inst swapMaster $master
      set hold_ok [expr { $hold eq "INF" || $hold >= $hold_floor || ($hold_before ne "INF" && $hold >= $hold_before) }]
      if { $hold_ok && $wns >= $wns_floor - 0.01 && $gain > $best_gain } {
        set best [list $inst $master $twin $hold]
        set best_gain $gain
      }
    }
  }
  if { [llength $best] == 0 } {
    line [format "no swap gains the worst path, %.1f ps to %s, within the hold floor and the top's worst setup" \
      $end_slack [get_full_name $end]]
    break
  }
  lassign $best inst master twin hold
  $inst swapMaster $twin
  lappend swaps [$inst getName]
  line [format "swap %d: %s %s -> %s, %.1f ps to %s gains %.1f ps (hold at its outputs %s ps)" [llength $swaps] \
    [$inst getName] [$master getName] [$twin getName] $end_slack [get_full_name $end] $best_gain \
    [expr { $hold eq "INF" ? "INF" : [format %.1f $hold] }]]
}

summary "After [llength $swaps] threshold swaps"
set left [worst_eco_path $margin]
if { [llength $left] > 0 } {
  lassign $left count worst
  utl::warn FLW 982 [format "%d paths through the ECO's cells stay short of the %.1f ps margin, the worst at %.1f ps" \
    $count $margin [dict get $worst slack]]
  line [format "short of the margin: %d paths, the worst at %.1f ps" $count [dict get $worst slack]]
}
set base_swaps [llength [lmap name $swaps { expr { [lsearch -exact $eco_cells $name] < 0 ? $name : [continue] } }]]
line "[llength $swaps] cells swapped, $base_swaps of them base cells"
close $report

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
