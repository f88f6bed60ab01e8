# SPEED GRADE
# Core period in ps. The 1 GHz grade is timed unless CORE_PERIOD gives 1250, the 800 MHz
# grade (plan, Speed grades). Each divided period, setup uncertainty and port budget keeps
# its share of the core period, so the figures below follow from it.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]
if {$core_period != 1000 && $core_period != 1250} {
    error "CORE_PERIOD $core_period is not a speed grade (1000 or 1250)"
}

# Setup uncertainty is 3% of each period, rounded up to a whole ps.
set core_setup_uncertainty [expr {(3 * $core_period + 99) / 100}]
set flit_setup_uncertainty [expr {(6 * $core_period + 99) / 100}]
set sb_setup_uncertainty [expr {(12 * $core_period + 99) / 100}]

# Port budgets: ring 44.8% of the core period, flit 50% in and 44% out of the flit period,
# sideband 45% of the sideband period.
set ring_budget [expr {448 * $core_period / 1000}]
set flit_input_budget [expr {$core_period}]
set flit_output_budget [expr {880 * $core_period / 1000}]
set sb_budget [expr {1800 * $core_period / 1000}]
