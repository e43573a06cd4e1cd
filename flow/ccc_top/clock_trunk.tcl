# Clock trunk along the spine
#
# Built as one tree from the spine's centre, the top's 10,700 registers spread
# over 170 ps at SS (runs/top_clock_trunk.rst). The entry chain's last net
# now drives a trunk of repeaters along the spine's centre line. Each level
# divides the segment of the die's width that a repeater serves by its
# fanout, and the last level's taps take every load nearest to them, so that
# the tree builder works on regions of about 21 um of spine each, with the
# tiles below.

set block [ord::get_db_block]
set die [$block getDieArea]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]

# Root: the end of the entry chain, the first net with more than one load
set root_net [[$block findBTerm clk] getNet]
while { 1 } {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set root_y [lindex [[[$root_net getFirstOutput] getInst] getLocation] 1]

# Repeaters of each level at the centres of equal segments
set parents [list $root_net]
set level 0
foreach fanout $::env(CLOCK_TRUNK_LEVELS) {
  incr level
  set count [expr { [llength $parents] * $fanout }]
  set segment [expr { double([$die xMax] - [$die xMin]) / $count }]
  set children {}
  for { set index 0 } { $index < $count } { incr index } {
    set x [expr { round([$die xMin] + ($index + 0.5) * $segment) }]
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_${level}_$index]
    $inst setLocation [expr { $x - [$trunk_master getWidth] / 2 }] $root_y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_trunk_net_${level}_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect [lindex $parents [expr { $index / $fanout }]]
    [$inst findITerm Y] connect $net
    lappend children [list $net $x]
  }
  set parents [lmap child $children { lindex $child 0 }]
}

# Every load to its nearest tap
set counts {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach tap $children {
    lassign $tap net tap_x
    set distance [expr { abs($x - $tap_x) + abs($y - $root_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr counts [$best getName]
}
utl::info FLW 981 "clock trunk: [llength $children] taps over [llength $::env(CLOCK_TRUNK_LEVELS)] levels from [$root_net getName], [join [dict values $counts] /] loads"
