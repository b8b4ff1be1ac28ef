# ==============================================================================
# clocks.sdc                                functional clocks
# ==============================================================================

# Core clock at the speed grade's period in ps: 1000 for 1.0 GHz, 1250 for
# 800 MHz. One database is timed at both, so the period comes from the
# sign-off mode or the flow's environment and has no default.
if {![info exists ::env(CORE_PERIOD)]} {
    error "clocks.sdc: CORE_PERIOD (core clock period in ps) is not set"
}
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# Fabric clock, 1 GHz
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold  10 [get_clocks fab_clk]

# The clocks are asynchronous, and no path runs between them: the fabric
# stages are a pass-through with no core control, each reset is synchronized
# in its own domain and no scan chain holds flops of both. Sign-off rejects
# an exception that matches no path, so the clock groups stand only in the
# integration views (common/integration.sdc).
