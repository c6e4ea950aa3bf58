# REPAIR
# The core has room, so a picosecond of period is priced at more area than laypnr's default, and
# the ends within reach are closed even while a few others still miss.
# ECO ROUTE
# The router reads the global route's layers as a hint only; laypnr's own net setting holds the
# ECO's nets to its layers.
proc layout_hook {step} {
    switch $step {
        repair {
            set_opt_config -area_per_period 10 -close_reachable 1
        }
        eco_route {
            set_net_routing -layers $::eco_layers [get_nets $::eco_route_nets]
        }
    }
}
