# MMU pins on the tracks of their own trunks, in the top's ECO stage
#
# Sourced by the ECO stage (flow/lib/eco_repair.tcl, ECO_NETS_TCL) on the
# routed database, before the wires of the nets to reroute are removed.
#
# Run 61's detailed route ended with 126 violations, all on MMU nets and all
# on M6 or V6 in the TLB's upper half or beside the banks' edges. The track
# assignment put 56 of the nets' M7 trunks one to six tracks beside their
# pins, since the trunk starts at the port buffer's via stack in the spine.
# The step between the two tracks then lies in the router's last worker under
# the pin, which is wholly over the TLB, where M6 is obstructed, so no later
# pass could move it down into the spine. Seven more nets have pins on the
# first track past a bank's edge, where the step onto M6 touches the bank.
#
# Each such pin moves onto its trunk's track, or at least MMU_EDGE_CLEARANCE
# from a partition's edge, on a track clear of the straps and of the other
# MMU pins, and its net is rerouted.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set tlb_box [[$block findInst u_tlb] getBBox]
set die [$block getDieArea]
set edge_clearance [ord::microns_to_dbu $::env(MMU_EDGE_CLEARANCE)]

# Wire segments of a net as {layer x0 y0 x1 y1}
proc wire_segments { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  set op [$decoder next]
  while { $op != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if { $previous ne {} && [lindex $previous 0] eq $layer } {
        lassign $previous - x0 y0
        lappend segments [list $layer [expr { min($x0, $x) }] [expr { min($y0, $y) }] \
          [expr { max($x0, $x) }] [expr { max($y0, $y) }]]
      }
      set previous [list $layer $x $y]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      if { $previous ne {} } {
        set previous [list [[$decoder getLayer] getName] {*}[lrange $previous 1 2]]
      }
    }
    set op [$decoder next]
  }
  return $segments
}

# Vertical edges of the partitions that reach the north edge's row
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box yMax] >= [$tlb_box yMin] } {
      lappend edges [$box xMin] [$box xMax]
    }
  }
}

# Strap edges on M7
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] eq $m7 } {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

# The MMU pins and their trunks
set pins {}
set taken {}
foreach bterm [$block getBTerms] {
  if { ![string match mmu_* [$bterm getName]] } {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  dict set taken $x 1
  lappend pins [list $bterm $bpin $box $x]
}
set half_width [expr { ([[lindex $pins 0 2] xMax] - [[lindex $pins 0 2] xMin]) / 2 }]
set strap_clearance [expr { [$m7 getSpacing] + $half_width + [$m7 getWidth] }]

proc track_is_free { x } {
  global straps strap_clearance edges edge_clearance taken
  if { [dict exists $taken $x] } {
    return 0
  }
  foreach strap $straps {
    lassign $strap low high
    if { $x > $low - $strap_clearance && $x < $high + $strap_clearance } {
      return 0
    }
  }
  foreach edge $edges {
    if { abs($x - $edge) < $edge_clearance } {
      return 0
    }
  }
  return 1
}

set tracks [[$block findTrackGrid $m7] getGridX]
set moved 0
set rerouted 0
foreach pin $pins {
  lassign $pin bterm bpin box x
  set net [$bterm getNet]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set trunk_x $x
  set trunk_y [$die yMax]
  set m7_tracks {}
  set high_step 0
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    if { $layer eq "M7" } {
      dict set m7_tracks $x0 1
      if { $y0 < $trunk_y } {
        set trunk_x $x0
        set trunk_y $y0
      }
    } elseif { $layer eq "M6" && $y1 > [$tlb_box yMin] } {
      set high_step 1
    }
  }
  set near_edge 0
  foreach edge $edges {
    if { abs($x - $edge) < $edge_clearance } {
      set near_edge 1
    }
  }
  if { [dict size $m7_tracks] <= 1 && !$high_step && !$near_edge } {
    continue
  }

  # The trunk's track, or the nearest free one, away from an edge first
  dict unset taken $x
  set target {}
  if { [track_is_free $trunk_x] } {
    set target $trunk_x
  } else {
    set index [lsearch -exact -integer $tracks $trunk_x]
    for { set step 1 } { $step < 32 && $target eq {} } { incr step } {
      foreach candidate [list [lindex $tracks [expr { $index + $step }]] [lindex $tracks [expr { $index - $step }]]] {
        if { $candidate ne {} && [track_is_free $candidate] } {
          set target $candidate
          break
        }
      }
    }
  }
  if { $target eq {} } {
    utl::error FLW 993 "no free M7 track near [$bterm getName]"
  }
  dict set taken $target 1
  if { $target != $x } {
    set y_low [$box yMin]
    set y_high [$box yMax]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr { $target - $half_width }] $y_low [expr { $target + $half_width }] $y_high
    $bpin setPlacementStatus $status
    incr moved
    utl::info FLW 994 "[$bterm getName]: pin from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns $target] um\
      ([dict size $m7_tracks] M7 tracks, step on M6 above the spine $high_step, near an edge $near_edge)"
  }
  mark_net $net
  incr rerouted
}
utl::info FLW 995 "$moved MMU pins moved onto their trunks' tracks, $rerouted MMU nets rerouted"
