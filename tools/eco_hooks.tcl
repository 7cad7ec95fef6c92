# ============================================================================
#  eco_hooks.tcl                   Layout tool commands of the change orders
# ============================================================================

# Holds nets to a range of routing layers, in the routers and the repairs.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
