# Repair on the propagated clock

# The port budgets count from the tree's mean arrival once it is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# a level may order its chains by the leaves of the tree
if {[info exists scan_order_script]} {
  source $scan_order_script
}

estimate_parasitics -placement
if {$repair_design_late} {
  source $::env(REPAIR_DESIGN_HOOK)
}
repair_timing -setup -setup_margin $setup_margin
# A level may keep more hold margin behind the tree than on the global
# routes, so that the route stage adds few cells.
repair_timing -hold -hold_margin [expr {[info exists tree_hold_margin] ? $tree_hold_margin : $hold_margin}]
# a level may move repair cells before their wires are repaired
if {[info exists channel_cells_script]} {
  source $channel_cells_script
}
# hold buffers can leave long wires behind them too weak
if {$repair_design_late} {
  source $::env(REPAIR_DESIGN_HOOK)
}
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
