# REPAIR
# The core has room, so a picosecond of period is priced at more area than laypnr's default, and
# the ends within reach are closed even while a few others still miss. A threshold voltage costs no
# area, so repair chose it freely: at 666.6 ps the tree repair turned 31,355 cells to another Vt and
# left 35.8% SLVT in the routed layout. No resize may now take a cell of over five times the
# leakage (each step from RVT to LVT to SLVT is about ten), which held the tree repair's SLVT share
# at 15% with every inner path within 1.3 ps of the 10 ps aim.
proc layout_hook {step} {
    switch $step {
        repair {
            set_opt_config -area_per_period 10 -close_reachable 1 -limit_sizing_leakage 5
        }
    }
}
