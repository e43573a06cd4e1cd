# Targets of the specification that signoff does not measure, one line each

package require json

set build [expr { [info exists ::env(TARGETS_BUILD)] ? $::env(TARGETS_BUILD) : "build" }]
set stage [expr { [info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : "6_final" }]
set signoff_dir [expr { [info exists ::env(TARGETS_SIGNOFF)] ? $::env(TARGETS_SIGNOFF) : "build/signoff" }]
set failed 0

proc line { target ok text } {
  if { $ok eq "info" } {
    puts [format "%-6s %-22s %s" INFO $target $text]
    return
  }
  if { !$ok } {
    incr ::failed
  }
  puts [format "%-6s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $target $text]
}

# Databases: the base variant's, or the variant that a revision hands off (TARGETS_VARIANTS, written by make as
# "REV {LEVEL VARIANT ...} ...")
if { [info exists ::env(TARGETS_VARIANTS)] } {
  set variants $::env(TARGETS_VARIANTS)
} else {
  set variants {}
}

proc database_path { level variant name } {
  return $::build/$level/results/asap7/$level/$variant/$name.odb
}

proc handoff_path { revision level name } {
  if { ![dict exists $::variants $revision $level] } {
    error "TARGETS_VARIANTS gives no variant of $level in the $revision revision"
  }
  return [database_path $level [dict get $::variants $revision $level] $name]
}

proc database { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc um { block dbu } {
  return [expr { double($dbu) / [$block getDbUnitsPerMicron] }]
}

proc box_um { block box } {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

# Standard cells of the design: tie cells count, taps, fill and decap do not
proc is_standard_cell { master } {
  set type [$master getType]
  return [expr { [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} }]
}

# SLVT share of each revision, on the databases that it hands off
# ASAP7 marks the flavour at the end of the master's name, so SLVT cells end in _SL.
set slvt_limit 32.0
set copies {ccc_bank 4 ccc_tlb 1 ccc_top 1}
if { [llength $variants] == 0 } {
  line slvt 0 "TARGETS_VARIANTS names no revision"
}
foreach revision [dict keys $variants] {
  set all_cells 0
  set all_slvt 0
  set complete 1
  foreach level {ccc_bank ccc_tlb ccc_top} {
    if { [catch {
      set path [handoff_path $revision $level $stage]
      set db [database $path]
      set cells 0
      set slvt 0
      foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if { [is_standard_cell $master] } {
          incr cells
          if { [string match *_ASAP7_75t_SL [$master getName]] } {
            incr slvt
          }
        }
      }
      odb::dbDatabase_destroy $db
      if { $cells == 0 } {
        error "no standard cells in $path"
      }
      set count [dict get $copies $level]
      incr all_cells [expr { $count * $cells }]
      incr all_slvt [expr { $count * $slvt }]
      line slvt/$revision/$level info [format "%.1f%% (%d of %d cells), counted %d times in the design, in %s" \
        [expr { 100.0 * $slvt / $cells }] $slvt $cells $count $path]
    } message] } {
      line slvt/$revision/$level 0 $message
      set complete 0
    }
  }
  if { $complete } {
    set share [expr { 100.0 * $all_slvt / $all_cells }]
    line slvt/$revision [expr { $share <= $slvt_limit }] \
      [format "%.1f%% of %d cells in the %s revision, at most %.0f%%" $share $all_cells $revision $slvt_limit]
  } else {
    line slvt/$revision 0 "not every level of the $revision revision could be counted"
  }
}

# Starting utilization of the partitions
# Utilization = standard-cell area / (core area - area of the macros grown by their 1 um keep-out, within the core),
# on the floorplan database, where every flop is already a scan flop and no buffer has been added. Taps are not
# counted, and the keep-outs of neighbouring macros are merged so that no area is taken twice.
set start_utilization 48.0
set keepout 1.0

# Area of the union of boxes, by cutting the plane at every box edge
proc union_area { boxes } {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr { ($x0 + $x1) / 2 }]
      set y [expr { ($y0 + $y1) / 2 }]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
          break
        }
      }
    }
  }
  return $area
}

foreach level {ccc_bank ccc_tlb} {
  if { [catch {
    set path [database_path $level base 2_floorplan]
    set db [database $path]
    set block [[$db getChip] getBlock]
    lassign [box_um $block [$block getCoreArea]] cx0 cy0 cx1 cy1
    set cell_area 0.0
    set blocked {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] } {
        lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
        lappend blocked [list [expr { max($x0 - $keepout, $cx0) }] [expr { max($y0 - $keepout, $cy0) }] \
                              [expr { min($x1 + $keepout, $cx1) }] [expr { min($y1 + $keepout, $cy1) }]]
      } elseif { [is_standard_cell $master] } {
        set cell_area [expr { $cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
      }
    }
    odb::dbDatabase_destroy $db
    set free [expr { ($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked] }]
    set utilization [expr { 100.0 * $cell_area / $free }]
    line utilization/$level [expr { abs($utilization - $start_utilization) <= 1.0 }] \
      [format "%.1f%% (%.0f um2 of cells in %.0f um2 of free core), %.0f%% +-1 point, in %s" \
        $utilization $cell_area $free $start_utilization $path]
  } message] } {
    line utilization/$level 0 $message
  }
}

# Plain channels at the top
# A channel is the gap between two partitions side by side in a row, or between a partition and the die edge. Two
# gaps are tiles of the top's own logic by the floorplan and are only reported: the spine between the rows, and the
# register and memory tiles at the ends of the south row.
set channel_limit 8.0
if { [catch {
  set path [handoff_path base ccc_top $stage]
  set db [database $path]
  set block [[$db getChip] getBlock]
  lassign [box_um $block [$block getDieArea]] dx0 dy0 dx1 dy1
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend partitions [list [$inst getName] {*}[box_um $block [$inst getBBox]]]
    }
  }
  odb::dbDatabase_destroy $db

  # Rows: partitions whose heights overlap
  set rows {}
  foreach partition [lsort -real -index 2 $partitions] {
    lassign $partition name x0 y0 x1 y1
    if { [llength $rows] && $y0 < [lindex $rows end 0] - 0.001 } {
      lset rows end 1 [concat [lindex $rows end 1] [list $partition]]
      lset rows end 0 [expr { max([lindex $rows end 0], $y1) }]
    } else {
      lappend rows [list $y1 [list $partition]]
    }
  }
  if { [llength $rows] != 2 } {
    error "[llength $partitions] partitions stand in [llength $rows] rows, where the floorplan has two"
  }
  lassign $rows south north

  set channels {}
  set tiles {}
  foreach {row_name row} [list south [lindex $south 1] north [lindex $north 1]] {
    set row [lsort -real -index 1 $row]
    set edges [list "die west" $dx0]
    foreach partition $row {
      lassign $partition name x0 y0 x1 y1
      lappend edges $name $x0 $name $x1
    }
    lappend edges "die east" $dx1
    foreach {left_name left_x right_name right_x} $edges {
      set gap [expr { $right_x - $left_x }]
      set where "$left_name to $right_name"
      if { $row_name eq "south" && ($left_name eq "die west" || $right_name eq "die east") } {
        lappend tiles [format "%s %.2f" $where $gap]
      } else {
        lappend channels [list $gap $where]
      }
    }
    foreach partition $row {
      lassign $partition name x0 y0 x1 y1
      set gap [expr { $row_name eq "south" ? $y0 - $dy0 : $dy1 - $y1 }]
      lappend channels [list $gap "$name to the die's $row_name edge"]
    }
  }
  set spine_bottom [tcl::mathfunc::max {*}[lmap partition [lindex $south 1] { lindex $partition 4 }]]
  set spine_top [tcl::mathfunc::min {*}[lmap partition [lindex $north 1] { lindex $partition 2 }]]
  lappend tiles [format "spine %.2f" [expr { $spine_top - $spine_bottom }]]

  set widest [lindex [lsort -real -decreasing -index 0 $channels] 0]
  set overlaps [lmap channel $channels { expr { [lindex $channel 0] < -0.001 ? [lindex $channel 1] : [continue] } }]
  if { [llength $overlaps] } {
    error "partitions overlap: [join $overlaps {, }]"
  }
  line channels [expr { [lindex $widest 0] <= $channel_limit + 0.001 }] \
    [format "widest plain channel %.2f um (%s), at most %.0f um; tiles (um): %s; in %s" \
      {*}$widest $channel_limit [join $tiles {, }] $path]
} message] } {
  line channels 0 $message
}

# Static IR drop over the levels
# Each level's signoff run gives its own worst drop on each rail. A partition's drop adds to the top's where the
# partition sits, so the top's drop and the worst partition's add up against the limit.
set drop_limit 3.0
set drops {}
foreach level {ccc_bank ccc_tlb ccc_top} {
  if { [catch {
    set path $signoff_dir/$level/report.json
    if { ![file readable $path] } {
      error "missing file $path"
    }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    if { ![dict exists $report checks ir items] } {
      error "$path holds no ir check"
    }
    set rails 0
    foreach item [dict get $report checks ir items] {
      if { ![regexp {^drop/(\S+)$} [dict get $item name] -> rail] } {
        continue
      }
      if { ![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value] } {
        error "$path: no drop in '[dict get $item text]'"
      }
      dict set drops $rail $level $value
      incr rails
    }
    if { $rails == 0 } {
      error "$path gives no drop for any rail"
    }
  } message] } {
    line ir/$level 0 $message
  }
}
if { ![dict size $drops] } {
  line ir 0 "no level gave its drops"
}
dict for {rail levels} $drops {
  if { [catch {
    foreach level {ccc_bank ccc_tlb ccc_top} {
      if { ![dict exists $levels $level] } {
        error "no drop on $rail from $level"
      }
    }
    set partition [expr { max([dict get $levels ccc_bank], [dict get $levels ccc_tlb]) }]
    set total [expr { [dict get $levels ccc_top] + $partition }]
    line ir/$rail [expr { $total <= $drop_limit }] \
      [format "%.2f%% (top %.2f%% + worst partition %.2f%%; bank %.2f%%, TLB %.2f%%), at most %.0f%%" \
        $total [dict get $levels ccc_top] $partition [dict get $levels ccc_bank] [dict get $levels ccc_tlb] $drop_limit]
  } message] } {
    line ir/$rail 0 $message
  }
}

# Hit latency and throughput from the workload run of the top's bench
set latency_limit 10
set throughput_limit 1.0
if { [catch {
  set path $signoff_dir/ccc_top/bench/run.test=workload.log
  if { ![file readable $path] } {
    error "missing file $path"
  }
  set file [open $path]
  set log [read $file]
  close $file
  if { ![regexp -line {^BENCH PASS$} $log] } {
    error "$path has no BENCH PASS"
  }
  if { ![regexp -line {^FIGURE hit_latency_cycles ([0-9.]+)$} $log -> latency] } {
    error "$path has no hit_latency_cycles"
  }
  if { ![regexp -line {^FIGURE lookups_per_bank_cycle ([0-9.]+)$} $log -> throughput] } {
    error "$path has no lookups_per_bank_cycle"
  }
  line latency [expr { $latency <= $latency_limit }] \
    [format "%g cycles from request to response on a hit, at most %d" $latency $latency_limit]
  line throughput [expr { $throughput >= $throughput_limit }] \
    [format "%.3f lookups per bank per cycle in the workload, at least %.1f" $throughput $throughput_limit]
} message] } {
  line latency 0 $message
  line throughput 0 $message
}

puts "check_targets: $failed failed"
exit [expr { $failed ? 1 : 0 }]
