# REPAIR
# The core has room, so a picosecond of period is priced at more area than laypnr's default, and
# the ends within reach are closed even while a few others still miss.
proc layout_hook {step} {
    switch $step {
        repair {
            set_opt_config -area_per_period 10 -close_reachable 1
        }
    }
}
