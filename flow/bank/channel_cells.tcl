# Repair cells of a pair's macro pins go to that pair's channel mouth

# Repair puts a buffer on an SRAM pin beside that pin, up in the channel,
# where no row is, and legalizing takes the nearest row at that height: in
# the strip east of the check column. The net then crosses the band twice
# on its way back to the channel. A cell above the band whose buffers lead
# to the macros of a single pair therefore goes to that pair's channel
# mouth, just south of the pair's slice: the fence keeps other cells out,
# and the mouth itself holds the SRAM clock buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the pair whose macros a cell's output reaches through buffers, or ""
proc macro_pair {inst} {
  set pairs {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
  }
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {g_pair\[(\d+)\]\.u_half} [plain_name $load] -> pair] && [[$load getMaster] isBlock]} {
          lappend pairs $pair
        } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          return ""
        }
      }
    }
    set front $next
  }
  set pairs [lsort -unique $pairs]
  expr {[llength $pairs] == 1 ? [lindex $pairs 0] : ""}
}

# channel centre of each pair and the lowest macro edge
set centres {}
set macro_bottom ""
foreach entry [find_macros fakeram_256x128 {g_pair\[(\d+)\]\.u_half(\d)\.}] {
  lassign $entry inst pair half
  set box [$inst getBBox]
  dict set edges $pair $half [expr {$half ? [$box xMin] : [$box xMax]}]
  if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} { set macro_bottom [$box yMin] }
}
dict for {pair halves} $edges {
  dict set centres $pair [expr {([dict get $halves 0] + [dict get $halves 1]) / 2}]
}
set band_top [expr {$macro_bottom - int($macro_halo * $dbu)}]
set below {}
dict for {pair centre} $centres {
  set bottom $band_top
  set group [$block findGroup slice_$pair]
  if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      set bottom [expr {min($bottom, [$box yMin])}]
    }
  }
  dict set below $pair [expr {$bottom - int($row_height * $dbu)}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y + [$master getHeight] <= $band_top} continue
  set pair [macro_pair $inst]
  if {$pair eq ""} continue
  $inst setLocation [dict get $centres $pair] [dict get $below $pair]
  incr moved
}
puts "channel cells: $moved moved from above the band to their pair's mouth"
