# Bank macros by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set macro_y [expr {$die_top - $macro_height}]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Four facing pairs flush with the north edge, then the check column at the
# pin end with its pins towards the pin strip.
# data pairs: half 0 mirrored with its pins east, half 1 upright with its pins west
set core [$block getCoreArea]
set x [expr {double([$core xMin]) / $dbu}]
set halves {}
foreach entry $data_macros {
  dict set halves [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]
}
foreach pair [lsort -integer [dict keys $halves]] {
  place_fixed [dict get $halves $pair 0] $x $macro_y MY
  set x [snap_up [expr {$x + $macro_width + $channel_width}] $macro_grid_x]
  place_fixed [dict get $halves $pair 1] $x $macro_y R0
  set x [snap_up [expr {$x + $macro_width}] $macro_grid_x]
}

# check column: word 0 below word 1, pins east
set check_height [expr {double([$check_master getHeight]) / $dbu}]
foreach entry $check_macros {
  set y [expr {$die_top - ([lindex $entry 1] == 0 ? 2 : 1) * $check_height}]
  place_fixed [lindex $entry 0] $x $y MY
}

foreach entry [concat $data_macros $check_macros] {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  puts [format "macro %-45s %-4s %8.3f %8.3f" [plain_name $inst] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Nets from the band's corner to the strip may climb on M5 over the check
# column's pin edge and then have to turn east on M4, which the macro
# blocks. M5 is kept free of signal wires there, so they climb in the strip.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach entry $check_macros {
  set box [[lindex $entry 0] getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMax] - int($macro_halo * $dbu)}] [$box yMin] \
    [$box xMax] [$box yMax]
}
