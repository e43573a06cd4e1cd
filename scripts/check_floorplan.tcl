# Floorplan and scan targets of one level, on its flow settings and its placed database
#
#   CHECK_LEVEL=ccc_bank CHECK_ODB=<placed .odb> openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
#
# CHECK_ODB=none checks the settings alone. CHECK_CONFIG and CHECK_SCAN name other settings files than
# flow/LEVEL/config.mk and flow/LEVEL/scan_chains.tcl. Misses listed in signoff/pending under
# floorplan/LEVEL/ITEM are reported as open.

set passed 0
set failed 0
set open 0
set results {}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc item { name ok text } {
  lappend ::results [list "floorplan/$::level/$name" $ok $text]
}

proc um { dbu } {
  return [expr { double($dbu) / $::dbu_per_um }]
}

# Multiples of a grid in um, to the nearest nm
proc on_grid { value grid } {
  set steps [expr { round($value / $grid) }]
  return [expr { abs($value - $steps * $grid) < 0.0015 }]
}

# Pending rows of our own keys
proc pending_rows {} {
  set rows {}
  if { ![file exists signoff/pending] } {
    return $rows
  }
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set key [lindex [split $line] 0]
    if { [string match "floorplan/*" $key] } {
      lappend rows $key
    }
  }
  close $file
  return $rows
}

# Make variables of a flow config, with its include of common.mk
proc read_make { path variables } {
  if { ![file exists $path] } {
    error "missing file $path"
  }
  set folder [file dirname $path]
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { [regexp {^-?include\s+(.+)$} $line -> included] } {
      set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "$folder/"] $included]
      if { [string first {$(} $included] >= 0 } {
        error "$path: cannot follow include $included"
      }
      set variables [read_make [file normalize $included] $variables]
      continue
    }
    if { ![regexp {^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$} $line -> name operator value] } {
      continue
    }
    regsub {\s*#.*$} $value {} value
    switch -- $operator {
      "?=" {
        if { ![dict exists $variables $name] } {
          dict set variables $name $value
        }
      }
      "+=" {
        set old [expr { [dict exists $variables $name] ? [dict get $variables $name] : "" }]
        dict set variables $name [string trim "$old $value"]
      }
      default {
        dict set variables $name $value
      }
    }
  }
  return $variables
}

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    error "$::config sets no $name"
  }
  set value [dict get $::settings $name]
  if { [string first {$(} $value] >= 0 } {
    error "$::config: cannot read $name = $value"
  }
  return $value
}

proc number { name } {
  set value [setting $name]
  if { ![string is double -strict $value] } {
    error "$::config: $name = $value is not a number"
  }
  return $value
}

proc layer_number { name } {
  if { ![regexp {^M(\d+)$} $name -> number] } {
    error "unknown layer $name"
  }
  return $number
}

# Level targets
set level [env_or CHECK_LEVEL ""]
set partition_levels {ccc_bank ccc_tlb}
if { $level ni [concat $partition_levels ccc_top] } {
  puts "CHECK_LEVEL must be one of ccc_bank, ccc_tlb or ccc_top, not '$level'"
  exit 2
}
set partition [expr { $level in $partition_levels }]
set config [env_or CHECK_CONFIG flow/$level/config.mk]
set scan_file [env_or CHECK_SCAN flow/$level/scan_chains.tcl]
set odb_file [env_or CHECK_ODB ""]
if { $odb_file eq "" } {
  puts "CHECK_ODB must name the placed database, or be none for the settings alone"
  exit 2
}

set top_layer [expr { $partition ? "M6" : "M7" }]
set supply_top [expr { $partition ? "M6" : "M9" }]
set start_utilization 48.0
# Taps, scan flops and repair add up to a quarter of the starting cell area by the end of placement
set placed_utilization 60.0
set keepout 1.0
set bank_step 8.64
set pin_channel 8.0
set top_channel 8.0
if { $partition } {
  set expected_chains {0 clk 1 clk 2 clk 3 clk}
} else {
  set expected_chains {20 clk 21 clk 22 clk 23 reg_clk}
}

# Flow settings
set settings {}
if { [catch { set settings [read_make $config {}] } message] } {
  item settings/read 0 $message
}

proc check_setting { name script } {
  if { [catch { uplevel 1 $script } message] } {
    item $name 0 $message
  }
}

if { [llength $settings] } {
  if { $partition } {
    check_setting settings/utilization {
      set names [lmap name {FREE_CORE_UTILIZATION CORE_UTILIZATION} {
        expr { [dict exists $settings $name] ? $name : [continue] }
      }]
      if { ![llength $names] } {
        error "$config sets no starting utilization (FREE_CORE_UTILIZATION or CORE_UTILIZATION)"
      }
      set value [number [lindex $names 0]]
      item settings/utilization [expr { $value == $start_utilization }] \
        "[lindex $names 0] = $value, target $start_utilization"
    }
    check_setting settings/keepout {
      set halo [setting MACRO_PLACE_HALO]
      set ok [expr { [llength $halo] == 2 && [lindex $halo 0] == $keepout && [lindex $halo 1] == $keepout }]
      item settings/keepout $ok "MACRO_PLACE_HALO = $halo, target $keepout $keepout um"
    }
  }
  check_setting settings/top_layer {
    set value [setting MAX_ROUTING_LAYER]
    item settings/top_layer [expr { $value eq $top_layer }] "MAX_ROUTING_LAYER = $value, target $top_layer"
  }
  check_setting settings/bottom_layer {
    set value [setting MIN_ROUTING_LAYER]
    item settings/bottom_layer [expr { [layer_number $value] <= 2 }] "MIN_ROUTING_LAYER = $value, M1 or M2"
  }
}

# Scan chains as the flow defines them
set defined_chains {}
if { [catch {
  if { ![file exists $scan_file] } {
    error "missing file $scan_file"
  }
  set reader [interp create -safe]
  interp invokehidden $reader source $scan_file
  set defined_chains [$reader eval { set scan_chains }]
  interp delete $reader
} message] } {
  item settings/chains 0 $message
} else {
  set wanted {}
  dict for {chain clock} $expected_chains {
    lappend wanted "$chain $clock"
  }
  set found {}
  if { [catch {
    dict for {chain fields} $defined_chains {
      set clock [dict get $fields clock]
      if { [dict get $fields in] ne "scan_in\[$chain\]" || [dict get $fields out] ne "scan_out\[$chain\]" } {
        error "chain $chain runs from [dict get $fields in] to [dict get $fields out]"
      }
      lappend found "$chain $clock"
    }
  } message] } {
    item settings/chains 0 "$scan_file: $message"
  } else {
    item settings/chains [expr { [lsort $found] eq [lsort $wanted] }] \
      "$scan_file defines [join $found {, }], target [join $wanted {, }]"
  }
}

# Placed database
proc is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]]
}

proc is_scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_plain_flop { inst } {
  return [string match DFF* [[$inst getMaster] getName]]
}

proc inst_box { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 - 0.0005 && $bx0 < $ax1 - 0.0005 && $ay0 < $by1 - 0.0005 && $by0 < $ay1 - 0.0005 }]
}

proc grow { box margin } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

proc area { box } {
  lassign $box x0 y0 x1 y1
  return [expr { ($x1 - $x0) * ($y1 - $y0) }]
}

# The side of a macro that holds its signal pins: west, east, south or north
proc pin_side { inst } {
  lassign [inst_box $inst] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr { $sum_x + [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] }]
    set sum_y [expr { $sum_y + [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]] }]
    incr count
  }
  if { $count == 0 } {
    error "[$inst getName] has no signal pins"
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distances [list west [expr { $x - $x0 }] east [expr { $x1 - $x }] south [expr { $y - $y0 }] north [expr { $y1 - $y }]]
  set side west
  dict for {name distance} $distances {
    if { $distance < [dict get $distances $side] } {
      set side $name
    }
  }
  return $side
}

# The port edge of a block terminal
proc port_side { bterm } {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    return "outside the die"
  }
  set sides {}
  if { [$box xMin] <= [$die xMin] } { lappend sides west }
  if { [$box xMax] >= [$die xMax] } { lappend sides east }
  if { [$box yMin] <= [$die yMin] } { lappend sides south }
  if { [$box yMax] >= [$die yMax] } { lappend sides north }
  if { [llength $sides] != 1 } {
    return "on no single edge"
  }
  return [lindex $sides 0]
}

proc signal_bterms {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] in {SIGNAL CLOCK} } {
      lappend found $bterm
    }
  }
  return $found
}

proc bterm_named { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  return $bterm
}

proc output_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc input_iterm { inst names } {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  error "[$inst getName] ([[$inst getMaster] getName]) has none of the pins $names"
}

# The clock port behind a register's clock pin, through clock buffers, inverters and gates
proc clock_root { inst } {
  set iterm [input_iterm $inst {CLK}]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "[$inst getName]: clock pin unconnected"
    }
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set name [[$driver getMaster] getName]
    if { [string match ICG* $name] } {
      set iterm [input_iterm $driver {CLK}]
    } elseif { [is_buffer $driver] } {
      set iterm [input_iterm $driver {A}]
    } else {
      error "[$inst getName]: clock passes through [$driver getName] ($name)"
    }
  }
  error "[$inst getName]: clock path deeper than 64 cells"
}

# The next scan inputs, block pins and ports on a net, through buffers and inverters
proc scan_loads { net {depth 0} } {
  set found {}
  if { $depth > 8 } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] && $pin eq "SI" } {
      lappend found [list flop $inst]
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
      lappend found [list block "[$inst getName]/$pin"]
    } elseif { [is_buffer $inst] } {
      foreach out [output_iterms $inst] {
        if { [$out getNet] ne "NULL" } {
          lappend found {*}[scan_loads [$out getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc is_first_sync_stage { inst } {
  set name [string map {\\ {}} [$inst getName]]
  set leaf [lindex [split $name /] end]
  return [regexp {^meta(\[|\$|_reg|$)} $leaf]
}

# Follows one chain from its scan_in port; returns {flops clocks last} or raises the fault
proc trace_chain { chain } {
  set port [bterm_named "scan_in\[$chain\]"]
  set net [$port getNet]
  if { $net eq "NULL" } {
    error "scan_in\[$chain\] is unconnected"
  }
  set flops {}
  set clocks {}
  set seen {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set text [lmap load $loads { expr { [lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1] } }]
      if { ![llength $loads] } {
        set after [expr { [llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]" }]
        error "chain $chain ends after $after without reaching scan_out\[$chain\]"
      }
      error "chain $chain branches after [llength $flops] flops into [join $text {, }]"
    }
    lassign [lindex $loads 0] kind what
    if { $kind eq "port" } {
      if { $what ne "scan_out\[$chain\]" } {
        error "chain $chain reaches $what"
      }
      return [list $flops $clocks]
    }
    if { $kind eq "block" } {
      return [list $flops $clocks $what]
    }
    if { [dict exists $seen $what] } {
      error "chain $chain loops at [$what getName]"
    }
    dict set seen $what 1
    lappend flops $what
    dict set clocks [clock_root $what] 1
    set outputs [output_iterms $what]
    if { [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL" } {
      error "chain $chain stops at [$what getName]: its output is unconnected"
    }
    set net [[lindex $outputs 0] getNet]
  }
}

if { [string tolower $odb_file] eq "none" } {
  puts "Settings only: no placed database was given"
} elseif { ![file exists $odb_file] } {
  item database 0 "missing file $odb_file"
} elseif { [catch {
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu_per_um [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set die_width [expr { $die_x1 - $die_x0 }]
  set die_height [expr { $die_y1 - $die_y0 }]

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }

  # Outline
  if { $partition } {
    item outline/height [on_grid $die_height $bank_step] \
      [format "%.3f x %.3f um; the height must be a multiple of %.2f um" $die_width $die_height $bank_step]
  } else {
    set ratio [expr { $die_width / $die_height }]
    item outline/aspect [expr { $ratio >= 1.2 && $ratio <= 1.4 }] \
      [format "%.3f x %.3f um, %.2f:1 against about 1.3:1" $die_width $die_height $ratio]
    foreach inst $macros {
      set height [um [[$inst getMaster] getHeight]]
      item outline/[$inst getName] [on_grid $height $bank_step] \
        [format "%s is %.3f um tall, a multiple of %.2f um keeps it on track mirrored" [$inst getName] $height $bank_step]
    }
  }

  # Utilization of the free core, and of the band beside the data SRAMs
  if { $partition } {
    set macro_area 0.0
    foreach inst $macros {
      set macro_area [expr { $macro_area + [area [grow [inst_box $inst] $keepout]] }]
    }
    set cell_area 0.0
    foreach inst $cells {
      set cell_area [expr { $cell_area + [area [inst_box $inst]] }]
    }
    set free [expr { [area $core_box] - $macro_area }]
    set used [expr { 100.0 * $cell_area / $free }]
    item utilization/core [expr { $used <= $placed_utilization }] \
      [format "%.1f%% of the free core (%.0f um2), at most %.0f%% placed from a %.0f%% start" \
         $used $free $placed_utilization $start_utilization]

    set lines [lmap inst $macros { expr { [[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue] } }]
    if { [llength $lines] } {
      set band {}
      foreach inst $lines {
        lassign [inst_box $inst] x0 y0 x1 y1
        if { ![llength $band] } {
          set band [list $x0 $y0 $x1 $y1]
        }
        lassign $band bx0 by0 bx1 by1
        set band [list [expr { min($bx0, $x0) }] [expr { min($by0, $y0) }] [expr { max($bx1, $x1) }] [expr { max($by1, $y1) }]]
      }
      set band [grow $band $keepout]
      set blocked 0.0
      foreach inst $macros {
        set box [grow [inst_box $inst] $keepout]
        if { [overlap $box $band] } {
          lassign $box x0 y0 x1 y1
          lassign $band bx0 by0 bx1 by1
          set blocked [expr { $blocked + (min($x1, $bx1) - max($x0, $bx0)) * (min($y1, $by1) - max($y0, $by0)) }]
        }
      }
      set band_area 0.0
      foreach inst $cells {
        lassign [inst_box $inst] x0 y0 x1 y1
        set x [expr { ($x0 + $x1) / 2 }]
        set y [expr { ($y0 + $y1) / 2 }]
        lassign $band bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set band_area [expr { $band_area + [area [inst_box $inst]] }]
        }
      }
      set band_free [expr { [area $band] - $blocked }]
      set band_used [expr { $band_free > 0 ? 100.0 * $band_area / $band_free : 100.0 }]
      item utilization/sram_band [expr { $band_used <= $placed_utilization }] \
        [format "%.1f%% of the %.0f um2 between the data SRAMs, at most %.0f%%" $band_used $band_free $placed_utilization]
    }
  }

  # Macros placed legally
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set illegal {}
  foreach inst $macros {
    set name [$inst getName]
    set box [inst_box $inst]
    lassign $box x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      lappend illegal "$name is not placed"
    } elseif { $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 } {
      lappend illegal "$name lies outside the die"
    } elseif { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
      lappend illegal "$name is off the manufacturing grid"
    } elseif { [$inst getOrient] ni {R0 R180 MX MY} } {
      lappend illegal "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
      if { [string compare [$other getName] $name] > 0 && [overlap $box [inst_box $other]] } {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  item macros/legal [expr { ![llength $illegal] }] \
    "[llength $illegal] faults in [llength $macros] macros[expr { [llength $illegal] ? ": [join [lrange $illegal 0 3] {, }]" : "" }]"

  # Supply pins on their nets
  set unsupplied {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $kind } {
        lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  item supply [expr { ![llength $unsupplied] }] \
    "[llength $unsupplied] supply pins off a supply net of their kind[expr { [llength $unsupplied] ? ": [join [lrange $unsupplied 0 3] {, }]" : "" }]"

  # Keep-outs, on a legal placement only: global placement leaves cells over the halos until legalisation
  set margin [expr { $partition ? $keepout : 0.0 }]
  set intruders {}
  set legal [expr { ![string match *place_gp* [file tail $::env(CHECK_ODB)]] }]
  foreach inst [expr { $legal ? $macros : {} }] {
    set zone [grow [inst_box $inst] [expr { $margin - 0.001 }]]
    foreach cell $cells {
      if { [overlap [inst_box $cell] $zone] } {
        lappend intruders "[$cell getName] at [$inst getName]"
      }
    }
  }
  if { $legal } {
    item keepout [expr { ![llength $intruders] }] \
      "[llength $intruders] cells within $margin um of a macro[expr { [llength $intruders] ? ": [join [lrange $intruders 0 2] {, }]" : "" }]"
  } else {
    item keepout open "not judged before legalisation; the halos of $margin um are checked in the settings"
  }

  # Pin sides
  set wrong {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    if { $partition } {
      set want north
    } elseif { [string match rop* $name] } {
      set want west
    } elseif { [string match mem_* $name] } {
      set want east
    } elseif { [string match mmu_* $name] } {
      set want north
    } else {
      set want south
    }
    set side [port_side $bterm]
    if { $side ne $want } {
      lappend wrong "$name ($side, not $want)"
    }
  }
  item pins/sides [expr { ![llength $wrong] }] \
    "[llength $wrong] ports off their edge[expr { [llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : "" }]"

  if { $level eq "ccc_bank" } {
    set spans {}
    foreach {group patterns} {crossbar {req_* rsp_*} translation {xlate_*} memory {fill_* wb_valid wb_ready wb_last wb_addr* wb_data*}} {
      set xs {}
      foreach bterm [signal_bterms] {
        foreach pattern $patterns {
          if { [string match $pattern [$bterm getName]] } {
            set box [$bterm getBBox]
            lappend xs [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
            break
          }
        }
      }
      if { ![llength $xs] } {
        error "no $group ports in the bank"
      }
      dict set spans $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set ordered [expr { [lindex [dict get $spans crossbar] 1] < [lindex [dict get $spans translation] 0]
                        && [lindex [dict get $spans translation] 1] < [lindex [dict get $spans memory] 0] }]
    item pins/order $ordered [format "crossbar %.1f to %.1f, translation %.1f to %.1f, fill and write-back %.1f to %.1f um, west to east" \
      {*}[dict get $spans crossbar] {*}[dict get $spans translation] {*}[dict get $spans memory]]
  }

  # Macro orientation
  if { $level eq "ccc_bank" } {
    set faults {}
    foreach inst $macros {
      if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
        continue
      }
      set side [pin_side $inst]
      if { $side ni {west east} } {
        lappend faults "[$inst getName] has its pins $side"
        continue
      }
      lassign [inst_box $inst] x0 y0 x1 y1
      set partner ""
      foreach other $macros {
        if { $other eq $inst || [[$other getMaster] getName] ne "fakeregfile_64x64" } {
          continue
        }
        lassign [inst_box $other] ox0 oy0 ox1 oy1
        if { abs($oy0 - $y0) > 0.01 } {
          continue
        }
        set gap [expr { $side eq "west" ? $x0 - $ox1 : $ox0 - $x1 }]
        if { $gap > 0 && $gap < $pin_channel + 0.5 } {
          set partner $other
        }
      }
      if { $partner eq "" } {
        lappend faults "[$inst getName] faces no SRAM across a pin channel"
        continue
      }
      lassign [inst_box $partner] ox0 oy0 ox1 oy1
      set gap [expr { $side eq "west" ? $x0 - $ox1 : $ox0 - $x1 }]
      set other_side [pin_side $partner]
      if { [lsearch {west east} $other_side] == [lsearch {west east} $side] || $gap < $pin_channel - 0.01 } {
        lappend faults [format "%s and %s do not face each other across %.0f um (pins %s and %s, %.2f um apart)" \
          [$inst getName] [$partner getName] $pin_channel $side $other_side $gap]
      }
    }
    item macros/facing [expr { ![llength $faults] }] \
      "[llength $faults] data SRAMs off their facing pairs[expr { [llength $faults] ? ": [join [lrange $faults 0 2] {; }]" : "" }]"

    lassign $core_box cx0 cy0 cx1 cy1
    set strays {}
    foreach inst $macros {
      if { [[$inst getMaster] getName] ne "fakeram7_64x21" } {
        continue
      }
      lassign [inst_box $inst] x0 y0 x1 y1
      set centre [expr { (($x0 + $x1) / 2 - $cx0) / ($cx1 - $cx0) }]
      if { $centre < 0.3 || $centre > 0.7 } {
        lappend strays [$inst getName]
      }
    }
    item macros/tags [expr { ![llength $strays] }] "[llength $strays] tag SRAMs outside the middle of the bank"
  }

  if { $level eq "ccc_tlb" } {
    set faults {}
    lassign $core_box cx0 cy0 cx1 cy1
    foreach inst $macros {
      lassign [inst_box $inst] x0 y0 x1 y1
      set west_half [expr { ($x0 + $x1) / 2 < ($cx0 + $cx1) / 2 }]
      set want [expr { $west_half ? "east" : "west" }]
      set edge_gap [expr { $west_half ? $x0 - $cx0 : $cx1 - $x1 }]
      set side [pin_side $inst]
      if { $side ne $want || $edge_gap > 2 * $keepout + 0.01 } {
        lappend faults [format "%s pins %s, %.2f um from its edge" [$inst getName] $side $edge_gap]
      }
    }
    item macros/facing [expr { ![llength $faults] }] \
      "[llength $faults] SRAMs not on the west and east edges facing in[expr { [llength $faults] ? ": [join $faults {; }]" : "" }]"
  }

  if { $level eq "ccc_top" } {
    set spine [expr { ($die_y0 + $die_y1) / 2 }]
    set faults {}
    set rows {north {} south {}}
    foreach inst $macros {
      lassign [inst_box $inst] x0 y0 x1 y1
      set row [expr { ($y0 + $y1) / 2 > $spine ? "north" : "south" }]
      dict lappend rows $row $inst
      set want [expr { $row eq "north" ? "south" : "north" }]
      set side [pin_side $inst]
      if { $side ne $want } {
        lappend faults "[$inst getName] in the $row row has its pins $side"
      }
    }
    item macros/facing [expr { ![llength $faults] }] \
      "[llength $faults] partitions not facing the spine[expr { [llength $faults] ? ": [join $faults {; }]" : "" }]"

    set wide {}
    dict for {row members} $rows {
      set members [lsort -command {apply {{a b} { expr { [lindex [inst_box $a] 0] < [lindex [inst_box $b] 0] ? -1 : 1 } }}} $members]
      foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set gap [expr { [lindex [inst_box $right] 0] - [lindex [inst_box $left] 2] }]
        if { $gap > $top_channel + 0.001 || $gap < 0 } {
          lappend wide [format "%s to %s %.2f um" [$left getName] [$right getName] $gap]
        }
      }
    }
    item channels [expr { ![llength $wide] }] \
      "[llength $wide] channels between partitions over $top_channel um[expr { [llength $wide] ? ": [join $wide {, }]" : "" }]"
  }

  # Scan chains
  set chained {}
  dict for {chain clock} $expected_chains {
    if { [catch { trace_chain $chain } result] } {
      item chains/$chain 0 $result
      continue
    }
    lassign $result flops clocks
    foreach flop $flops {
      dict set chained $flop 1
    }
    set roots [dict keys $clocks]
    set problems {}
    if { ![llength $flops] } {
      lappend problems "holds no flop"
    }
    if { [llength $roots] > 1 || ([llength $roots] == 1 && $roots ne $clock) } {
      lappend problems "mixes clocks [join $roots {, }] where $clock is wanted"
    }
    if { [llength $flops] && [is_first_sync_stage [lindex $flops end]] } {
      lappend problems "ends on the synchroniser stage [[lindex $flops end] getName]"
    }
    item chains/$chain [expr { ![llength $problems] }] \
      "chain $chain: [llength $flops] flops on [join $roots {, }][expr { [llength $problems] ? "; [join $problems {; }]" : "" }]"
  }

  if { !$partition } {
    set broken {}
    foreach inst $macros {
      if { ![regexp {^u_bank(\d)$} [$inst getName] -> index] && [$inst getName] ne "u_tlb" } {
        continue
      }
      set first [expr { [$inst getName] eq "u_tlb" ? 16 : 4 * $index }]
      for {set pin 0} {$pin < 4} {incr pin} {
        set chain [expr { $first + $pin }]
        if { [catch { trace_chain $chain } result] || [lindex $result 2] ne "[$inst getName]/scan_in\[$pin\]" } {
          lappend broken "scan_in\[$chain\] to [$inst getName]"
          continue
        }
        set iterm [$inst findITerm "scan_out\[$pin\]"]
        set loads [expr { $iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [scan_loads [$iterm getNet]] }]
        if { $loads ne [list [list port "scan_out\[$chain\]"]] } {
          lappend broken "[$inst getName] to scan_out\[$chain\]"
        }
      }
    }
    item chains/partitions [expr { ![llength $broken] && [llength $macros] == 5 }] \
      "chains 0 to 19 through the five partitions; [llength $broken] broken[expr { [llength $broken] ? ": [join [lrange $broken 0 3] {, }]" : "" }]"
  }

  set plain 0
  set loose 0
  foreach inst $cells {
    if { [is_plain_flop $inst] } {
      incr plain
    } elseif { [is_scan_flop $inst] && ![dict exists $chained $inst] } {
      incr loose
    }
  }
  item chains/full [expr { $plain == 0 && $loose == 0 }] "$plain flops without scan, $loose scan flops on no chain"

  # Routing layers
  set top_number [layer_number $top_layer]
  set high {}
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [regexp {^M(\d+)$} $layer -> number] && $number > $top_number } {
          lappend high "[$bterm getName] on $layer"
        }
      }
    }
  }
  item layers/pins [expr { ![llength $high] }] \
    "[llength $high] signal pins above $top_layer[expr { [llength $high] ? ": [join [lrange $high 0 2] {, }]" : "" }]"

  set supply_layers {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if { $layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] } {
          dict set supply_layers $number 1
        }
      }
    }
  }
  set highest [expr { [dict size $supply_layers] ? [tcl::mathfunc::max {*}[dict keys $supply_layers]] : 0 }]
  item layers/grid [expr { "M$highest" eq $supply_top }] "the supply grid reaches M$highest, target $supply_top"
} message] } {
  item database 0 "$odb_file: $message"
}

# Verdict
set pending [pending_rows]
foreach result $results {
  lassign $result key ok text
  set listed 0
  foreach row $pending {
    if { [string match $row $key] } {
      set listed 1
    }
  }
  if { $ok eq "open" } {
    puts "OPEN  $key: $text"
    incr open
  } elseif { $ok && $listed } {
    puts "FAIL  $key: passes, so its row in signoff/pending must go ($text)"
    incr failed
  } elseif { $ok } {
    puts "PASS  $key: $text"
    incr passed
  } elseif { $listed } {
    puts "OPEN  $key: $text"
    incr open
  } else {
    puts "FAIL  $key: $text"
    incr failed
  }
}
puts "check_floorplan $level: $passed items passed, $failed failed, $open open"
exit [expr { $failed > 0 || $passed + $open == 0 ? 1 : 0 }]
