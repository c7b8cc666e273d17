# Taps and row cuts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows north of the banks
# The few rows between the banks and the north edge ran the whole length,
# and the placer strung the bank buses' gates and buffers along them, up to
# 125 um off their straight way over the near bank. Those rows now stop at
# the middle region, and a short piece stays over the north end of each
# channel for the buffers of the far bank's corner pins.
set bank_top 0
set bank_edges {}
foreach entry $banks {
  set box [[lindex $entry 0] getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  lappend bank_edges [$box xMin] [$box xMax]
}
set bank_edges [lsort -integer $bank_edges]
set keep [list [list [expr {int(round($middle_left * $dbu))}] [expr {int(round($middle_right * $dbu))}]]]
foreach {west east} [list [lindex $bank_edges 1] [lindex $bank_edges 2] [lindex $bank_edges 5] [lindex $bank_edges 6]] {
  set centre [expr {($west + $east) / 2}]
  set half [expr {int(round($channel_pocket_width * $dbu / 2))}]
  lappend keep [list [expr {$centre - $half}] [expr {$centre + $half}]]
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $bank_top} continue
  set site [$row getSite]
  set site_step [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $keep {
    lassign $span left right
    set first [expr {$origin_x + int(ceil(double($left - $origin_x) / $site_step)) * $site_step}]
    set sites [expr {($right - $first) / $site_step}]
    odb::dbRow_create $block ${name}_$piece $site $first $origin_y $orient HORIZONTAL $sites $site_step
    incr piece
  }
  incr cut
}
puts "taps: $cut rows north of the banks kept to the middle region and the channel ends"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# The channels between the banks of a side are too narrow for rows.
set bank_boxes [lsort -real -index 0 [lmap entry $banks {
  set box [[lindex $entry 0] getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}]]
foreach {west east} [list [lindex $bank_boxes 0] [lindex $bank_boxes 1] [lindex $bank_boxes 2] [lindex $bank_boxes 3]] {
  create_blockage -region [list [lindex $west 2] [expr {[lindex $west 1] - $macro_halo}] \
    [lindex $east 0] [expr {[lindex $west 3] + $macro_halo}]]
}
puts "taps: bank channels blocked"
