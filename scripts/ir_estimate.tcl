# Static IR drop of one supply net of a routed partition, optionally with its grid rebuilt from another pdn.tcl
#
#   IR_ODB=build/ccc_bank/results/asap7/ccc_bank/base/6_final.odb IR_NET=VDD \
#   IR_POWER=build/signoff/ccc_bank/ir/VDD.tcl IR_PDN=flow/ccc_bank/pdn.tcl IR_OUT=build/ir/bank \
#     openroad -threads 3 -no_init -no_splash -exit scripts/ir_estimate.tcl

foreach name {IR_ODB IR_NET IR_POWER IR_OUT} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach name {IR_ODB IR_POWER} {
  if { ![file exists $::env($name)] } {
    puts "Error: no file $::env($name)"
    exit 1
  }
}
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

if { [catch {

# Instance powers, supply voltage and layer resistances come from the script that sign-off wrote for the
# same net, so that the figures stay comparable with its own
namespace eval ::so {}
set stream [open $::env(IR_POWER)]
foreach line [split [read $stream] \n] {
  if { [regexp {^set ::so::(volts|watts|ohms) } $line] } {
    eval $line
  }
}
close $stream
foreach name {volts watts ohms} {
  if { ![info exists ::so::$name] } {
    error "$::env(IR_POWER) has no $name line"
  }
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Replace both supply grids
if { [info exists ::env(IR_PDN)] && $::env(IR_PDN) ne "" } {
  if { ![file exists $::env(IR_PDN)] } {
    error "no file $::env(IR_PDN)"
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(IR_PDN)
  pdngen
  write_db $out/grid.odb
}

set net [$block findNet $net_name]
if { $net eq "NULL" } {
  error "no net $net_name"
}

# Routing tracks taken by both grids. A track counts as taken along a supply shape when a wire of minimum width
# on it would break minimum spacing to the shape.
set die [$block getDieArea]
foreach layer_name {M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  set tracks [$block findTrackGrid $layer]
  if { $vertical } {
    lassign [$tracks getGridPatternX 0] origin count step
    set span [$die dy]
  } else {
    lassign [$tracks getGridPatternY 0] origin count step
    set span [$die dx]
  }
  set reach [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]
  set taken 0.0
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        set boxes {}
        if { [$wire isVia] } {
          lassign [$wire getViaXY] x y
          set via [$wire getBlockVia]
          if { $via eq "NULL" } {
            set via [$wire getTechVia]
          }
          foreach box [$via getBoxes] {
            if { [$box getTechLayer] eq $layer } {
              lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
            }
          }
        } elseif { [$wire getTechLayer] eq $layer } {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if { $vertical } {
            set low [expr { $x0 - $reach }]
            set high [expr { $x1 + $reach }]
            set length [expr { $y1 - $y0 }]
          } else {
            set low [expr { $y0 - $reach }]
            set high [expr { $y1 + $reach }]
            set length [expr { $x1 - $x0 }]
          }
          set first [expr { max(0, int(ceil(double($low - $origin) / $step))) }]
          set last [expr { min($count - 1, int(floor(double($high - $origin) / $step))) }]
          if { $last >= $first } {
            set taken [expr { $taken + ($last - $first + 1) * double($length) }]
          }
        }
      }
    }
  }
  puts [format "Tracks taken on %s: %.1f%%" $layer_name [expr { 100.0 * $taken / ($count * double($span)) }]]
}

# Resistances and voltages
dict for {layer ohms} $::so::ohms {
  set tech_layer [$tech findLayer $layer]
  if { $tech_layer ne "NULL" } {
    $tech_layer setResistance $ohms
  }
}
foreach other [$block getNets] {
  if { [$other getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  }
  if { [$other getSigType] eq "GROUND" } {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Instance powers, every one of which must find its instance
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $::so::watts $name] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr matched
  }
}
if { $matched != [dict size $::so::watts] } {
  error "$matched of [dict size $::so::watts] instance powers found an instance"
}
set total 0.0
foreach watts [dict values $::so::watts] {
  set total [expr { $total + $watts }]
}
puts [format "Instance power: %.2f mW on %d instances" [expr { $total * 1e3 }] $matched]

# Feed points: the pin shapes on their highest layer. The solver feeds a net over all of its pins, so the pins
# are turned into plain wires first and the feed points become the only pin.
set top_level -1
set shapes {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$layer getRoutingLevel] > $top_level } {
        set top_level [$layer getRoutingLevel]
      }
    }
  }
}
if { [llength $shapes] == 0 } {
  error "$net_name has no block pins"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach shape $shapes {
  odb::dbSBox_create $wire {*}$shape STRIPE
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set source_pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set sources 0
foreach shape $shapes {
  if { [[lindex $shape 0] getRoutingLevel] == $top_level } {
    odb::dbBox_create $source_pin {*}$shape
    incr sources
  }
}
$source_pin setPlacementStatus FIRM
puts "Feed points: $sources shapes"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv

# Worst instance pin
set stream [open $out/$net_name.voltage.csv]
gets $stream
set worst ""
set worst_drop -1.0
set reference [expr { [$net getSigType] eq "GROUND" ? 0.0 : $::so::volts }]
while { [gets $stream line] >= 0 } {
  set fields [split $line ,]
  set drop [expr { abs([lindex $fields 5] - $reference) }]
  if { $drop > $worst_drop } {
    set worst_drop $drop
    set worst $fields
  }
}
close $stream
if { $worst eq "" } {
  error "$out/$net_name.voltage.csv holds no pin"
}
puts [format "Worst drop %s: %.3f mV, %.3f%% at %s/%s (%s, %s)" $net_name [expr { $worst_drop * 1e3 }] \
  [expr { 100.0 * $worst_drop / $::so::volts }] {*}[lrange $worst 0 1] {*}[lrange $worst 3 4]]

} error] } {
  puts "Error: $error"
  exit 1
}
