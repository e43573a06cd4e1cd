# Cells stranded below the spine move up into it
#
# The lower row holds banks 2 and 3 and the 5.184 um channel between them,
# which carries only the clock entry. The global placer left MMU port
# inverters over bank 3, and repair buffered long scan nets along straight
# lines across bank 2, so the legaliser put them deep in the channel. A scan
# net from there to its port west of bank 2 then had no path but over the
# bank (438 overflowing edges in run 56's global route). Each such cell more
# than ten rows below the spine goes straight up into the spine's bottom
# rows. The tiles west and east of the banks keep their cells, and so do the
# drivers of clock nets (the clock entry and the tree).

proc spine_cells_from_lower_row { } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low_x {}
  set high_x {}
  set spine_bottom {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] != [[$block getDieArea] yMin] } {
      continue
    }
    lappend low_x [$box xMin]
    lappend high_x [$box xMax]
    lappend spine_bottom [$box yMax]
  }
  set low_x [tcl::mathfunc::min {*}$low_x]
  set high_x [tcl::mathfunc::max {*}$high_x]
  set spine_bottom [tcl::mathfunc::max {*}$spine_bottom]

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x < $low_x || $x >= $high_x || $y >= $spine_bottom - 10 * $row_height } {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { $clock } {
      continue
    }
    $inst setLocation $x [expr { $spine_bottom + 2 * $row_height }]
    incr moved
  }
  return $moved
}
