# Bump feed points on the top's M9 mesh, printed as the [power] sources of signoff/ccc_top.toml
#
#   BUMP_ODB=build/ccc_top/results/asap7/ccc_top/base/2_floorplan.odb openroad -exit -no_init -no_splash scripts/bump_sources.tcl
#
# Each rail has its bumps on a square 50 um grid, and the two grids are offset by half a pitch in both directions.
# A bump is a 16 um pad centred on the M9 strap of its rail nearest to its grid column, fed at five points along
# the strap under the pad.

set pitch 50.0
set pad 16.0
set layer M9

if { ![info exists ::env(BUMP_ODB)] || ![file exists $::env(BUMP_ODB)] } {
  puts "BUMP_ODB must name the top's floorplan database"
  exit 1
}
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Strap centres of each rail on the bump layer
proc strap_centres { net_name } {
  set net [$::block findNet $net_name]
  if { $net eq "NULL" } {
    error "no net $net_name"
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne $::layer } {
        continue
      }
      if { [$wire getDY] < [$wire getDX] } {
        error "$net_name has a horizontal $::layer wire"
      }
      lappend centres [ord::dbu_to_microns [expr { ([$wire xMin] + [$wire xMax]) / 2 }]]
    }
  }
  set centres [lsort -real -unique $centres]
  if { [llength $centres] < 2 } {
    error "$net_name has [llength $centres] $::layer straps"
  }
  return $centres
}

# The strap nearest to x
proc nearest { centres x } {
  set best [lindex $centres 0]
  foreach centre $centres {
    if { abs($centre - $x) < abs($best - $x) } {
      set best $centre
    }
  }
  return $best
}

set lines {}
foreach {net column_start row_start} [list VDD [expr { $pitch / 2 }] [expr { $pitch / 2 }] VSS $pitch $pitch] {
  set centres [strap_centres $net]
  set points {}
  for {set x $column_start} {$x + $pad / 2 <= $width} {set x [expr { $x + $pitch }]} {
    set strap [nearest $centres $x]
    if { abs($strap - $x) > $pitch / 4 } {
      error "$net has no $layer strap within [expr { $pitch / 4 }] um of the bump column at x = $x"
    }
    for {set y $row_start} {$y + $pad / 2 <= $height} {set y [expr { $y + $pitch }]} {
      foreach offset {-8 -4 0 4 8} {
        lappend points [format {["%s", %.3f, %.3f]} $layer $strap [expr { $y + $offset }]]
      }
    }
  }
  lappend lines "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 5} {
    lappend lines "  [join [lrange $points $i [expr { $i + 4 }]] {, }],"
  }
  lappend lines "\]"
}
foreach line $lines {
  puts $line
}
