# -----------------------------------------------------------------------------
# route_layers.tcl
# Routing layers and their global route capacity
# -----------------------------------------------------------------------------

# ---- Layers -----------------------------------------------------------------
# Signals stay on met1 to met4, the clock on met3 and met4. met5 carries only
# the supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# ---- Capacity ---------------------------------------------------------------
# The lower layers lose more of their tracks to pin access and the met1
# rails. The floorplan reads the same reductions as global route, so that
# routability-driven placement plans against the capacity that the router
# will see.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.20
