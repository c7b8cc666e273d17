# Repair and legal placement after stitching

estimate_parasitics -placement
source $::env(REPAIR_DESIGN_HOOK)
repair_timing -setup
# The setup repair sizes every cell down where it can, which leaves slew
# limits broken on long wires, so the limits are repaired once more.
source $::env(REPAIR_DESIGN_HOOK)
detailed_placement

# A level with macros across its long wires repairs setup again once the
# buffers stand where the legal placement put them, since the first repair
# sees them where it made them, over the macros.
if {[info exists legal_repair_rounds]} {
  for {set round 0} {$round < $legal_repair_rounds} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup
    source $::env(REPAIR_DESIGN_HOOK)
    detailed_placement
  }
}
check_placement
estimate_parasitics -placement
