# ============================================================================
# route_layers.tcl : routing layers and capacities of the top
# ============================================================================

# The top routes on M1 to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 keeps room for pin access and the rails in the rows. From M3 up the
# spine holds no cell pins, and the grid's own straps are already counted
# as obstructions, so only a small margin is held back there.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.25
set_global_routing_layer_adjustment M4-M7 0.15
