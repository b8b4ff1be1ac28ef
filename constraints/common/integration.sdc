# ==============================================================================
# integration.sdc                           clock relation for the chip views
# ==============================================================================

# Read after a mode's constraints when the hand-off SDC views are written, so
# that the chip's timing keeps the two clocks apart. Inside the block no path
# crosses between them.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks fab_clk]
