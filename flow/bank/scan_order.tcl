# Scan chains reordered by the leaves of the clock tree

# Two scan flops on one leaf share their whole clock path, so the timer's
# early and late derates cancel between them. Flops on different branches
# keep up to 18 ps of that pessimism at the fast corner, which the chain's
# bare QN-to-SI wires cannot cover, and hold repair then buffers most of
# the links. Each chain therefore keeps its flops and its first flop, and
# visits its leaves one after the other, nearest first.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port_master [[ord::get_db] findMaster $scan_port_buffer]

proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc behind_clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc flop_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# buffers left driving nothing once their scan input has moved
proc sweep_scan_buffers {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {$loads} return
  foreach inst $drivers {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} return
  }
  foreach inst $drivers {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} { sweep_scan_buffers $input }
  }
  odb::dbNet_destroy $net
}

# chains as stitched, from each scan input
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set members {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set flop [scan_successor $net]
    if {$flop eq "" || [llength $members] > 2 * $scan_max_flops} break
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $members] >= 3} {
    dict set chains $chain $members
  }
}

# The scan outputs keep 70% of the cycle outside, like every port. A chain
# in the middle of the band ends far from its pin, and its flops there sit
# on the gated branches of the buffer entries, which come out up to 80 ps
# late on routed wires. Each chain therefore ends on the ungated flop
# nearest its scan output, taken from whichever chain holds it.
set heads {}
dict for {chain members} $chains {
  lappend heads [lindex $members 0]
}
set tails {}
dict for {chain members} $chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [$scan_out getFirstPinLocation] found out_x out_y
  set tail ""
  dict for {other flops} $chains {
    foreach flop $flops {
      if {$flop in $heads || [dict exists $tails $flop] || [string match $scan_tail_exclude [plain_name $flop]] ||
          [behind_clock_gate $flop]} continue
      lassign [$flop getLocation] x y
      set distance [expr {double(abs($x - $out_x) + abs($y - $out_y)) / $dbu}]
      if {$tail eq "" || $distance < $tail_distance} {
        set tail $flop
        set tail_distance $distance
      }
    }
  }
  if {$tail eq ""} {
    set tail [lindex $members end]
  }
  dict set tails $tail $chain
  puts [format "scan order: chain %d ends on %s, %.0f um from its pin" $chain [plain_name $tail] $tail_distance]
}

set links_before 0
set links_after 0
set moved_nets {}
dict for {chain members} $chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set head [lindex $members 0]
  set tail ""
  dict for {flop owner} $tails {
    if {$owner == $chain} { set tail $flop }
  }
  set leaves {}
  foreach flop [lrange $members 1 end] {
    if {![dict exists $tails $flop]} {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[[[[lindex $members $index] findITerm CLK] getNet] getName] ne
        [[[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet] getName]} {
      incr links_before
    }
  }

  # Leaves are taken nearest to the last flop first, and so are the flops
  # of a leaf, which keeps the links short.
  set order [list $head]
  set last $head
  while {[dict size $leaves]} {
    set best ""
    dict for {leaf flops} $leaves {
      foreach flop $flops {
        set distance [flop_distance $last $flop]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set flops [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $flops]} {
      set nearest 0
      set nearest_distance [flop_distance $last [lindex $flops 0]]
      for {set index 1} {$index < [llength $flops]} {incr index} {
        set distance [flop_distance $last [lindex $flops $index]]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      set last [lindex $flops $nearest]
      lappend order $last
      set flops [lreplace $flops $nearest $nearest]
    }
  }
  lappend order $tail

  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    if {[[[$flop findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
      incr links_after
    }
    set si [$flop findITerm SI]
    set old [$si getNet]
    set new [[$previous findITerm QN] getNet]
    if {$old eq $new} continue
    $si disconnect
    $si connect $new
    lappend moved_nets [$old getName]
  }
  # The last flop's output may also feed logic, so each port gets a buffer
  # of its own at the core edge beside its pin.
  set new [[$tail findITerm QN] getNet]
  set old [$scan_out getNet]
  set buffer [odb::dbInst_create $block $scan_port_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $scan_out disconnect
  $scan_out connect $port_net
  [$buffer findITerm A] connect $new
  [$buffer findITerm Y] connect $port_net
  lassign [$scan_out getFirstPinLocation] found out_x out_y
  set die [$block getDieArea]
  set inset [expr {2 * $dbu}]
  $buffer setLocation [expr {min($out_x, [$die xMax] - $inset - [[$buffer getMaster] getWidth])}] \
    [expr {max([$die yMin] + $inset, min($out_y, [$die yMax] - $inset - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL" && $old ne $new} {
    lappend moved_nets [$old getName]
  }
}
foreach name [lsort -unique $moved_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_scan_buffers $net
  }
}
puts "scan order: $links_before links between leaves before, $links_after after"
