# ==============================================================================
# resets.sdc                                asynchronous reset inputs
# ==============================================================================

# core_rst_n is asynchronous at its pin and goes only into the first stage of
# its two-flop synchronizer. The bound keeps the pin-to-flop wire short within
# one core period, and hold has no meaning for an asynchronous input.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input into a synchronizer, so no hold relation exists.
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous at its pin and goes only into the first stage of
# its own synchronizer on fab_clk, bounded within one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
# Asynchronous input into a synchronizer, so no hold relation exists.
set_false_path -hold -from [get_ports fab_rst_n]
