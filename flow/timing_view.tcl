# Timing view of one corner, on the built tree

# Extracted wires where the level is routed, else those of a global route.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

file mkdir $::env(LEVEL_DIR)/views
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(LEVEL_DIR)/views/$::env(DESIGN)_$::env(VIEW_CORNER).lib
