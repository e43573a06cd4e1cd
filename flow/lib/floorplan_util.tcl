# Helpers shared by the levels' floorplan scripts

# Snap a coordinate in um down onto a grid in um
proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# Place one macro by instance with its lower-left corner at x y (um)
proc place_sram { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Spread pins evenly along a segment of one die edge, in the order given
# (vertical layers on north and south edges, horizontal on east and west)
proc place_pin_row { pins edge from to layer } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set offset [ord::dbu_to_microns [$tech_layer getOffset]]
  set count [llength $pins]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 901 "[llength $pins] pins do not fit between $from and $to on the $edge edge"
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth [expr { 10 * $pitch }]
  set xmax [ord::dbu_to_microns [$die xMax]]
  set ymax [ord::dbu_to_microns [$die yMax]]
  set i 0
  foreach pin $pins {
    set along [expr { $from + ($i + 0.5) * $step }]
    set along [expr { [snap [expr { $along - $offset }] $pitch] + $offset }]
    switch $edge {
      north { set location [list $along $ymax] }
      south { set location [list $along 0] }
      east { set location [list $xmax $along] }
      west { set location [list 0 $along] }
    }
    if { $edge == "north" || $edge == "south" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# Ports whose names match any of the patterns, in bus order
proc ports_matching { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Macro instances of one master, sorted by name
proc srams_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}
