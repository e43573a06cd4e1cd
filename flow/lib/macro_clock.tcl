# Macro clock advance
#
# SRAM inputs need 50 ps of hold, so a partition clocks its SRAMs ahead of
# its registers instead of padding every input. The top clocks its partitions
# ahead of its own registers by their internal insertion delay, so that the
# flops on both sides of a partition pin see the edge together. Before the
# tree is built the macros' clock pins leave the clock net, so that the tree
# builder balances only registers and clock gates. Afterwards the macros get
# a tree of their own, a root and one leaf buffer per macro, whose root is
# fed from the register tree's net that puts them MACRO_CLOCK_ADVANCE ahead
# of the mean register at the slow corner. The advance is reported at both
# corners.

proc macro_clock_masters {} {
  set masters {}
  foreach name $::env(MACRO_CLOCK_MASTERS) {
    set master [[ord::get_db] findMaster $name]
    if { $master ne "NULL" } {
      lappend masters $master
    }
  }
  return $masters
}

proc macro_clock_detach {} {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  set masters [macro_clock_masters]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $masters [$inst getMaster]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set lib_pin [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if { $lib_pin ne "" && [get_property $lib_pin is_clock] } {
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        set root [$net getName]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins detached before the tree"
}

proc macro_clock_attach {} {
  set block [ord::get_db_block]
  if { [llength $::macro_clock_pins] == 0 } {
    return
  }

  # The register mean for leaf taps is taken before the root loads the tap
  # root's net, which at the top is the clk port's net
  set leaf_taps [expr { [info exists ::env(MACRO_CLOCK_LEAF_TAPS)] && $::env(MACRO_CLOCK_LEAF_TAPS) }]
  if { $leaf_taps } {
    estimate_parasitics -placement
    set clean_register_mean [macro_clock_register_mean arrival_max_rise]
  }

  # Candidate taps: every buffered net of the tree above the clock gates, from
  # MACRO_CLOCK_TAP_ROOT where repeaters stand ahead of the tree
  set root [$block findNet [lindex $::macro_clock_pins 0 1]]
  if { [info exists ::env(MACRO_CLOCK_TAP_ROOT)] } {
    set root [$block findNet $::env(MACRO_CLOCK_TAP_ROOT)]
  }
  set taps [list $root]
  set frontier [list $root]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match "BUF*" [[$inst getMaster] getName]] || [$inst getName] eq "macro_clock_root" } {
          continue
        }
        set out [$inst findITerm Y]
        if { [$out getNet] ne "NULL" } {
          lappend taps [$out getNet]
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }

  # Root buffer at the centre of the macro clock pins, on the port's net for
  # a first measurement
  set sum_x 0
  set sum_y 0
  foreach entry $::macro_clock_pins {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center_x [expr { $sum_x / [llength $::macro_clock_pins] }]
  set center_y [expr { $sum_y / [llength $::macro_clock_pins] }]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_ROOT_BUFFER)] macro_clock_root]
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block macro_clock]
  $trunk setSigType CLOCK
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $trunk

  # One leaf buffer for each macro: a regfile's two clock pins alone load a
  # buffer with 50 fF
  set groups {}
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    dict lappend groups [[$iterm getInst] getName] $iterm
  }

  # A leaf buffer at the centre of each group
  set leaf [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set index 0
  foreach {name pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set leaf_inst [odb::dbInst_create $block $leaf macro_clock_leaf_$index]
    $leaf_inst setLocation [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]
    $leaf_inst setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block macro_clock_$index]
    $leaf_net setSigType CLOCK
    [$leaf_inst findITerm A] connect $trunk
    [$leaf_inst findITerm Y] connect $leaf_net
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
    incr index
  }
  utl::info FLW 966 "macro clock tree: macro_clock_root and $index leaf buffers for [llength $::macro_clock_pins] clock pins"
  estimate_parasitics -placement

  # Move the root onto the net whose arrival puts the macro pins
  # MACRO_CLOCK_ADVANCE ahead of the mean register at the slow corner. Of the
  # nets within 10 ps of that, the nearest wins.
  set register_mean [macro_clock_register_mean arrival_max_rise]
  set macro_mean [macro_clock_macro_mean arrival_max_rise]
  set root_arrival [get_property [get_pins macro_clock_root/A] arrival_max_rise]
  set insertion [expr { $macro_mean - $root_arrival }]
  set target [expr { $register_mean - $::env(MACRO_CLOCK_ADVANCE) - $insertion }]
  utl::info FLW 964 [format "registers %.1f ps, macro tree %.1f ps below its root at the slow corner, tap target %.1f ps" \
    $register_mean $insertion $target]

  set best ""
  set best_cost 0
  foreach net $taps {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set arrival 0
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found tap_x tap_y
    } else {
      set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      lassign [$driver getAvgXY] found tap_x tap_y
    }
    set error [expr { abs($arrival - $target) }]
    set distance [expr { (abs($tap_x - $center_x) + abs($tap_y - $center_y)) / 1000.0 }]
    set cost [expr { $error <= 10.0 ? $distance : 1e6 + $error }]
    if { $best eq "" || $cost < $best_cost } {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  lassign $best net arrival distance
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  utl::info FLW 962 [format "macro_clock_root taps %s (%.1f ps, %.1f um away)" [$net getName] $arrival $distance]

  if { $leaf_taps } {
    macro_clock_leaf_taps $taps $clean_register_mean
  }
}

# Each leaf on a tap of its own
#
# The top's partitions lie up to 216 um apart, and one root at their centre
# left 63 ps between their clock pins, while the tree nets near a pin are
# often later than the pin must be. Each leaf buffer therefore takes the
# latest tree net within MACRO_CLOCK_LEAF_REACH that is still early enough,
# and a chain of pad buffers beside the leaf makes up the rest, so that its
# macro stands MACRO_CLOCK_ADVANCE ahead of the mean register at the slow
# corner. The pads are counted again from the measured error in three more
# passes.
proc macro_clock_leaf_arrival { leaf } {
  set sum 0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set sum [expr { $sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc macro_clock_pads { leaf tap count } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match "[$leaf getName]_pad_*" [$inst getName]] } {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_PAD_BUFFER)]
  lassign [$leaf getLocation] x y
  set input $tap
  for { set index 0 } { $index < $count } { incr index } {
    set pad [odb::dbInst_create $block $master "[$leaf getName]_pad_$index"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$leaf getName]_pad_net_$index"]
    $net setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    set input $net
  }
  set leaf_input [$leaf findITerm A]
  $leaf_input disconnect
  $leaf_input connect $input
}

proc macro_clock_leaf_taps { taps register_mean } {
  set block [ord::get_db_block]
  set goal [expr { $register_mean - $::env(MACRO_CLOCK_ADVANCE) }]
  set pad_guess 20.0
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match macro_clock_leaf_* [$inst getName]] } {
      lappend leaves $inst
    }
  }

  # Latest early-enough net within reach, with the leaf's own delay guessed.
  # Where none is, the reach doubles, up to four times.
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set best ""
    for { set reach $::env(MACRO_CLOCK_LEAF_REACH) } { $best eq "" && $reach <= 4 * $::env(MACRO_CLOCK_LEAF_REACH) } { set reach [expr { 2 * $reach }] } {
      foreach net $taps {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [$driver getAvgXY] found tap_x tap_y
        set distance [expr { (abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)) / 1000.0 }]
        if { $distance > $reach || $arrival + $::env(MACRO_CLOCK_LEAF_DELAY) > $goal } {
          continue
        }
        if { $best eq "" || $arrival > [lindex $best 1] } {
          set best [list $net $arrival $distance]
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 968 "no clock net within [expr { 4 * $::env(MACRO_CLOCK_LEAF_REACH) }] um of [$leaf getName] is early enough"
    }
    lassign $best net arrival distance
    set pads [expr { max(0, round(($goal - $arrival - $::env(MACRO_CLOCK_LEAF_DELAY)) / $pad_guess)) }]
    dict set chosen [$leaf getName] [list $net $pads]
    macro_clock_pads $leaf $net $pads
    utl::info FLW 967 [format "%s taps %s (%.1f ps, %.1f um away) with %d pads" [$leaf getName] [$net getName] $arrival $distance $pads]
  }

  # Pads counted again from the measured error
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    estimate_parasitics -placement
    foreach leaf $leaves {
      lassign [dict get $chosen [$leaf getName]] net pads
      set tap_arrival [get_property [get_pins [[[$net getFirstOutput] getInst] getName]/Y] arrival_max_rise]
      set leaf_input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
      set per_pad [expr { $pads > 0 ? ($leaf_input_arrival - $tap_arrival) / $pads : $pad_guess }]
      set error [expr { [macro_clock_leaf_arrival $leaf] - $goal }]
      set pads [expr { max(0, $pads - round($error / $per_pad)) }]
      dict set chosen [$leaf getName] [list $net $pads]
      macro_clock_pads $leaf $net $pads
      utl::info FLW 967 [format "pass %d: %s %+.1f ps from its goal of %.1f ps, %.1f ps a pad, now %d pads" \
        $pass [$leaf getName] $error $goal $per_pad $pads]
    }
  }

  # The root is left without loads
  set root [$block findInst macro_clock_root]
  set trunk [[$root findITerm Y] getNet]
  if { [llength [$trunk getITerms]] == 1 } {
    odb::dbInst_destroy $root
    odb::dbNet_destroy $trunk
  }
}

proc macro_clock_macro_mean { property } {
  set sum 0
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    set sum [expr { $sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property] }]
  }
  return [expr { $sum / [llength $::macro_clock_pins] }]
}

proc macro_clock_register_mean { property } {
  set macros {}
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    dict set macros [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set sum 0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if { [dict exists $macros [get_full_name $pin]] } {
      continue
    }
    set arrival [get_property $pin $property]
    if { $arrival eq "" || abs($arrival) > 1e6 } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 965 "no register clock pin has an arrival"
  }
  return [expr { $sum / $count }]
}

proc macro_clock_report {} {
  set macro_pins {}
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    lappend macro_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if { [llength $macro_pins] == 0 } {
    return
  }

  # Late arrivals are the slow corner's, early ones the fast corner's
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set macro_min 1e9
    set macro_max -1e9
    foreach pin $macro_pins {
      set arrival [get_property $pin $property]
      set macro_min [expr { min($macro_min, $arrival) }]
      set macro_max [expr { max($macro_max, $arrival) }]
    }
    set register_mean [macro_clock_register_mean $property]
    utl::info FLW 963 [format "macro clock advance at %s: macro pins %.1f to %.1f ps, registers %.1f ps mean, advance %.1f to %.1f ps" \
      $corner $macro_min $macro_max $register_mean [expr { $register_mean - $macro_max }] [expr { $register_mean - $macro_min }]]
  }
}
