# First global placement, which the scan chains are stitched from

source flow/query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
buffer_ports

# Port registers stay in the band along the edge of their pins: mesh ports
# have 500 ps in and 445 ps out, and RAS ports sit in the other clock domain.
# A port that feeds several registers, as each request pin feeds the six
# request entries, keeps only its buffers there. The entries' 3,444 flops
# stretched the band under the near banks, and their nets crowded the corners
# where it meets them.
set core [$block getCoreArea]
set band [expr {int($port_band * $dbu)}]
set south [odb::dbRegion_create $block south_ports]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]
set north [odb::dbRegion_create $block north_ports]
odb::dbBox_create $north [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
set south_group [odb::dbGroup_create $south south_registers]
set north_group [odb::dbGroup_create $north north_registers]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] found x y
  set group [expr {$y < $die_middle ? $south_group : $north_group}]
  set found [port_registers [list $bterm]]
  set registers [lsearch -all -inline -regexp [lmap inst $found {[$inst getMaster] getName}] {DFF|^SDF}]
  foreach inst $found {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[llength $registers] > 1 && [regexp {DFF|^SDF} [[$inst getMaster] getName]]} continue
    $group addInst $inst
    incr count
  }
}
puts "place: $count port registers and repeaters in bands of $port_band um"

# Corner pins of the banks
# The scan pins of a bank sit at the north end of its pin edge, and the bank
# drives them weakly. A far bank's pins face a channel 240 um from the middle
# region, a near bank's the top of a side column beside the tag rows, where
# repair buffers found no room and went round the tag macros. Each pin gets
# a buffer of its own in the rows at that corner, which a fence keeps for
# them, and the wire beyond is left whole.
set halo [expr {int(round($macro_halo * $dbu))}]
set half [expr {int(round($channel_pocket_width * $dbu / 2))}]
set gap [expr {int(round(($bank_channel + 1.0) * $dbu))}]
set bank_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend bank_insts $inst }
}
set pocket_master [[ord::get_db] findMaster $pocket_buffer]
set row_step [expr {int(round($row_height * $dbu))}]
set pocket_nets {}
set far_banks {}
foreach inst $bank_insts {
  set box [$inst getBBox]
  set east_pins [expr {[$inst getOrient] ne "MY"}]
  set pin_x [expr {$east_pins ? [$box xMax] : [$box xMin]}]
  set centre ""
  foreach other $bank_insts {
    set other_box [$other getBBox]
    if {$east_pins && [$other_box xMin] > $pin_x && [$other_box xMin] - $pin_x < $gap} {
      set centre [expr {($pin_x + [$other_box xMin]) / 2}]
    } elseif {!$east_pins && [$other_box xMax] < $pin_x && $pin_x - [$other_box xMax] < $gap} {
      set centre [expr {($pin_x + [$other_box xMax]) / 2}]
    }
  }
  if {$centre ne ""} {
    lappend far_banks [$inst getName]
    set left [expr {$centre - $half}]
    set right [expr {$centre + $half}]
  } elseif {$east_pins} {
    set left [expr {$pin_x + $halo}]
    set right [expr {$left + $half}]
  } else {
    set right [expr {$pin_x - $halo}]
    set left [expr {$right - $half}]
  }
  set bank_name [$inst getName]
  set region [odb::dbRegion_create $block ${bank_name}_corner]
  $region setRegionType EXCLUSIVE
  set bottom [expr {[$box yMax] + $halo}]
  odb::dbBox_create $region $left $bottom $right [$core yMax]
  set group [odb::dbGroup_create $region ${bank_name}_corner_buffers]
  set slot 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} continue
    set wanted 0
    foreach pattern $pocket_pins {
      if {[string match $pattern $pin]} { set wanted 1 }
    }
    if {!$wanted} continue
    set name [string map {[ _ ] ""} "${bank_name}_${pin}_corner"]
    set buffer [odb::dbInst_create $block $pocket_master $name]
    set stub [odb::dbNet_create $block ${name}_stub]
    $iterm disconnect
    $iterm connect $stub
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $stub
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $stub
    }
    set row [expr {$slot / 2}]
    set x [expr {$left + ($slot % 2 + 1) * ($right - $left) / 3}]
    $buffer setLocation $x [expr {$bottom + $row * int(round($row_height * $dbu))}]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    lappend pocket_nets [$net getName]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [$net getName]]
    incr slot
  }
  puts "place: $slot corner buffers of $bank_name"
}
global_connect

# Edge buffers of the far banks
# A far bank's nets cross the near bank, where no cell can stand, between
# the middle region's edge and the far bank's pins. Repair split those
# wires, and legalizing piled the buffers at the edge far from their pins'
# height, where the nets met in a knot. Each such net therefore gets one
# strong buffer at the edge, at its pin's height, and the wire beyond it is
# left whole on the upper layers. They hold their place through global
# placement, as the fill registers below do.
set edge_master [[ord::get_db] findMaster $edge_buffer]
set edge_width [$edge_master getWidth]
set edge_buffers {}
foreach inst $bank_insts {
  if {[$inst getName] ni $far_banks} continue
  set bank_name [$inst getName]
  set near ""
  foreach other $bank_insts {
    if {[$other getName] ni $far_banks && [$other getOrient] eq [$inst getOrient]} { set near $other }
  }
  set near_box [$near getBBox]
  set east_pins [expr {[$near getOrient] ne "MY"}]
  set edge_x [expr {$east_pins ? [$near_box xMax] : [$near_box xMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $bank_clock_pin} continue
    set pocket 0
    foreach pattern $pocket_pins {
      if {[string match $pattern $pin]} { set pocket 1 }
    }
    if {$pocket} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set name [string map {[ _ ] ""} "${bank_name}_${pin}_edge"]
    set buffer [odb::dbInst_create $block $edge_master $name]
    set far [odb::dbNet_create $block ${name}_far]
    $iterm disconnect
    $iterm connect $far
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $far
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $far
    }
    set column [expr {[llength $edge_buffers] % 2}]
    set offset [expr {$halo + $column * ($edge_width + $halo)}]
    set x [expr {$east_pins ? $edge_x + $offset : $edge_x - $offset - $edge_width}]
    set y [expr {($pin_y - [$core yMin]) / $row_step * $row_step + [$core yMin]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend edge_buffers $buffer
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_far]
  }
}
global_connect
set edge_columns [expr {2 * ($edge_width + $halo)}]
puts "place: [llength $edge_buffers] edge buffers of the far banks"

# Bank buses
# The fill, command and return nets run up to 450 um between the middle
# region and the far banks, over the near bank where only the upper layers
# are free. They are estimated and routed on those layers, and the buffers
# that repair puts on them keep the same layers. A near bank's own nets end
# at the middle region's edge, and with bus_layers_far_only they keep all
# layers, so that their short wires in the middle do not climb to M6.
set bus_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $bank_master} continue
  if {$bus_layers_far_only && [$inst getName] ni $far_banks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $bank_clock_pin} continue
    dict set bus_nets [$net getName] 1
  }
}
foreach net $pocket_nets {
  dict set bus_nets $net 1
}
set net_layer_nets [dict keys $bus_nets]
set net_layer_range $bus_layers
source $::env(NET_LAYERS_HOOK)
puts "place: [dict size $bus_nets] bank nets on $bus_layers"

# Fill registers at their pins
# Each side's fill register drives the same bit of its near and far bank,
# whose pins share a height. Left to the placer, the registers gather next
# to the request queue at the south of the middle region, and every fill
# net then turns north at the region's edge. Each register therefore
# starts at its near bank's pin, in two columns beyond the edge buffers,
# and stays there through global placement.
set fill_registers {}
foreach inst $bank_insts {
  if {[$inst getName] in $far_banks} continue
  set east_pins [expr {[$inst getOrient] ne "MY"}]
  foreach iterm [$inst getITerms] {
    if {![string match fill_data* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # the scan flop has only QN, so an inverter may stand between it and the pin
    set chain {}
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [$driver isFixed]} break
      set master [[$driver getMaster] getName]
      if {[regexp {DFF|^SDF} $master]} {
        set chain [linsert $chain 0 $driver]
        break
      }
      if {![regexp {^(INV|BUF)} $master]} break
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0 || ![regexp {DFF|^SDF} [[[lindex $chain 0] getMaster] getName]]} continue

    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {($pin_y - [$core yMin]) / $row_step * $row_step + [$core yMin]}]
    set length 0
    foreach cell $chain { incr length [[$cell getMaster] getWidth] }
    set column [expr {[llength $fill_registers] % 2}]
    set offset [expr {$edge_columns + $halo + $column * ($length + $halo)}]
    foreach cell [lreverse $chain] {
      set width [[$cell getMaster] getWidth]
      set x [expr {$east_pins ? $pin_x + $offset : $pin_x - $offset - $width}]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr offset $width
    }
    lappend fill_registers {*}$chain
  }
}
puts "place: [llength $fill_registers] fill registers and their inverters at their pins"

global_placement -timing_driven -density $place_density

foreach inst [concat $fill_registers $edge_buffers] {
  $inst setPlacementStatus PLACED
}
