# ==============================================================================
# clocks.sdc                                functional clocks
# ==============================================================================

# Core clock, 800 MHz
create_clock -name core_clk -period 1250 [get_ports core_clk]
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
