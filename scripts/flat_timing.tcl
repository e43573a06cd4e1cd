# Flat timing of ccc_top with every partition's own netlist and parasitics, one corner and mode per session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set faults {}
set figures {}

proc fault { text } {
  lappend ::faults $text
  puts "FAIL  $::corner $::mode: $text"
}

proc need_file { path } {
  if { ![file readable $path] } {
    fault "missing file $path"
    return 0
  }
  return 1
}

# One line for this corner and mode, and the exit status
proc finish {} {
  set line [format "%-5s %-5s" $::corner $::mode]
  if { [dict exists $::figures crossing_hold] } {
    foreach check {setup hold crossing_setup crossing_hold} {
      append line [format "  %s WNS %.1f TNS %.1f ps %d violating" [string map {_ " "} $check] {*}[dict get $::figures $check]]
    }
    append line [expr { [llength $::faults] ? "  FAIL" : "  PASS" }]
  } else {
    append line "  FAIL: [lindex $::faults 0]"
  }
  set file [open $::out/summary.txt w]
  puts $file $line
  close $file
  puts $line
  exit [expr { [llength $::faults] ? 1 : 0 }]
}

# Inputs
# The partitions come in as their own final netlists, and the top's netlist names them as instances of ccc_bank and
# ccc_tlb, so that no abstract stands in for them.
set levels {ccc_bank ccc_tlb ccc_top}
set partitions {u_bank0 ccc_bank u_bank1 ccc_bank u_bank2 ccc_bank u_bank3 ccc_bank u_tlb ccc_tlb}
set signoff_dir $::env(FLAT_SIGNOFF)

# ORFS extracts the final stage once, into 6_final.spef, with the one process corner of the ASAP7 rules, whatever
# CORNERS says. signoff extracts each corner from the final layout into parasitics/SS.spef and FF.spef beside the
# netlist that it writes from 6_final.odb, so we read those.
set extraction [dict get {slow SS fast FF} $corner]
set netlists {}
set parasitics {}
foreach level $levels {
  dict set netlists $level $signoff_dir/$level/layout/final.v
  dict set parasitics $level $signoff_dir/$level/parasitics/$extraction.spef
}
if { [info exists ::env(FLAT_NETLISTS)] && $::env(FLAT_NETLISTS) ne "" } {
  set netlists $::env(FLAT_NETLISTS)
}
if { [info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) ne "" } {
  set parasitics $::env(FLAT_PARASITICS)
}

set mode_sdc [list constraints/ccc_top/$mode.sdc constraints/ccc_top/flow.sdc]
if { [info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne "" } {
  set mode_sdc [linsert $mode_sdc 0 {*}$::env(FLAT_EXTRA_SDC)]
}

set present 1
foreach path [concat $::env(FLAT_LIBERTY) [dict values $netlists] $mode_sdc] {
  set present [expr { [need_file $path] && $present }]
}
if { $parasitics eq "none" } {
  fault "no parasitics were given, so every net is timed without wires"
} else {
  foreach level $levels {
    if { ![dict exists $parasitics $level] } {
      fault "no parasitics named for $level"
      set present 0
    } else {
      set present [expr { [need_file [dict get $parasitics $level]] && $present }]
    }
  }
}
if { !$present } {
  finish
}

# Libraries and netlists
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, as scan_en is in shift mode, because
# the condition of its falling arc then disables the default arc. We read a copy of the library without that
# condition, so that the registers behind the gates stay clocked.
file mkdir $out/liberty
foreach path $::env(FLAT_LIBERTY) {
  if { [file extension $path] eq ".lib" } {
    set file [open $path]
    set text [read $file]
    close $file
    if { [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] } {
      set path $out/liberty/[file tail $path]
      set file [open $path w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty $path
}
foreach level $levels {
  read_verilog [dict get $netlists $level]
}
link_design ccc_top

dict for {name level} $partitions {
  set inst [get_cells -quiet $name]
  if { ![llength $inst] } {
    fault "no instance $name in the top's netlist"
  } elseif { [get_property $inst ref_name] ne $level || ![get_property $inst is_hierarchical] } {
    fault "$name is not linked to the netlist of $level"
  }
}

set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if { ![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "" } {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if { [llength $unlinked] } {
  fault "[llength $unlinked] cells have no Liberty view: [join [lrange $unlinked 0 4] {, }]"
}

# Parasitics
if { $parasitics ne "none" } {
  read_spef [dict get $parasitics ccc_top]
  dict for {name level} $partitions {
    read_spef -path $name [dict get $parasitics $level]
  }
}

# Constraints
# The top's constraints see the partitions as blocks, so the 10% derate that the partitions' own constraints give
# their typical-only SRAMs is repeated here.
set ::clock_tree_built 1
foreach path $mode_sdc {
  source $path
}
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x21 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
set_propagated_clock [all_clocks]

# Annotation
# A net across a partition's edge is joined from the top's piece and the partition's at the partition's pin, and
# counts as partly annotated when one piece is missing.
set unannotated_limit 10
if { $parasitics ne "none" } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    fault "report_parasitic_annotation gave no counts: [string trim $annotation]"
  } elseif { $unannotated + $partial > $unannotated_limit } {
    # Drivers of no load (clock-tree dummy loads, unread inputs) have no net to extract, so only the others count
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set counted {}
    foreach line [lrange [split $listing "\n"] 1 end] {
      set name [string trim $line]
      if { $name eq "" || [string match "Found *" $name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin ne "" } {
        set net [get_nets -quiet -of_objects $pin]
      } elseif { [get_ports -quiet $name] ne "" } {
        set net [get_nets -quiet $name]
      } else {
        fault "report_parasitic_annotation listed $name, which is neither a pin nor a port"
        continue
      }
      if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        lappend counted $name
      }
    }
    set out_file [open $out/unannotated.rpt w]
    puts $out_file $listing
    close $out_file
    if { [llength $counted] > $unannotated_limit } {
      fault "[llength $counted] unannotated or partially annotated drivers with loads, at most $unannotated_limit: [join [lrange $counted 0 4] {, }]"
    }
  }
}

# Slack of the whole design
proc slack_figures { min_max } {
  set worst [sta::worst_slack -$min_max]
  if { abs($worst) > 1e20 } {
    fault "no constrained $min_max path"
    return [list 0.0 0.0 0]
  }
  return [list $worst [sta::total_negative_slack -$min_max] [sta::endpoint_violation_count $min_max]]
}

dict set figures setup [slack_figures max]
dict set figures hold [slack_figures min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Paths across a partition boundary
# Each endpoint counts once, with its worst path through a partition's pins. At most path_limit endpoints are
# counted in each path group.
set boundary [get_pins -of_objects [get_cells [dict keys $partitions]]]
set path_limit 5000
foreach {check min_max} {crossing_setup max crossing_hold min} {
  set worst ""
  foreach path [find_timing_paths -through $boundary -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    fault "no $min_max path crosses a partition boundary"
    set worst 0.0
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -through $boundary -path_delay $min_max -group_path_count $path_limit \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr count
    }
  }
  dict set figures $check [list $worst $total $count]
  report_checks -through $boundary -path_delay $min_max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# Violating endpoints and near misses, for the flat-timing fixes of the top's ECO stage (flow/ccc_top/flat_fix.tcl):
# one line each, with the check, the slack in ps, the endpoint pin, and the cells of the top that the data path runs
# through (a name with a partition's instance name in front is inside that partition). Every endpoint of both checks
# below FLAT_FIX_WINDOW ps (0 unless set) is listed, since the ECO stage's reroute moves slacks by a few ps, and a
# count of violating ones that differs from the slack figures is a fault.
set window [expr { [info exists ::env(FLAT_FIX_WINDOW)] && $::env(FLAT_FIX_WINDOW) ne "" ? $::env(FLAT_FIX_WINDOW) : 0 }]
if { ![string is double -strict $window] || $window < 0 } {
  fault "unread FLAT_FIX_WINDOW $window"
  set window 0
}
set fixes [open $out/fixes.tsv w]
foreach {check min_max} {setup max hold min} {
  set listed 0
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $window] {
    set slack [get_property $path slack]
    if { $slack >= $window } {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -of_objects $pin]]
      if { ![regexp {^(u_bank[0-3]|u_tlb)/} $name] && [lsearch -exact $cells $name] < 0 } {
        lappend cells $name
      }
    }
    puts $fixes [join [list $check [format %.2f $slack] [get_full_name [get_property $path endpoint]] {*}$cells] "\t"]
    if { $slack < 0 } {
      incr listed
    }
  }
  set counted [lindex [dict get $figures $check] 2]
  if { $listed != $counted } {
    fault "$listed violating $check endpoints listed in fixes.tsv, but $counted counted"
  }
}
close $fixes

# Verdict
dict for {check values} $figures {
  lassign $values worst total count
  if { $worst < 0 } {
    fault [format "negative %s slack, WNS %.1f ps, TNS %.1f ps over %d endpoints" [string map {_ " "} $check] $worst $total $count]
  }
}
finish
