# ==============================================================================
# fayalite_cp_1ghz.limits.toml    limits of the 1.0 GHz speed grade
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 48,000-instance estimate, because synthesis settings
# alone move the count by half.
cells = 96000

# ------------------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------------------

# Static IR limit is 3% of 0.7 V per rail at 1.25 times power-virus power.
# Static drop is linear in current, so the bar at the virus power is 3 / 1.25.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power-virus activity, with the SRAM power estimates (each macro accessed
# every cycle) added to each instance. The estimates are given at 800 MHz.
# The energy of an access stays, so they scale by 1.25 at 1.0 GHz.
[power]
workload                       = "test=virus"
macro_mw.fakeram_256x128       = 3.75
macro_mw.fakeregfile_128x64    = 2.5
macro_mw.fakeregfile_64x64     = 1.875

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock of the speed grade
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.00
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func"]
period_ns      = 1.00
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Host stream and response
[[timing.port]]
name      = ["host_*", "resp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Matrix links, adjacent
[[timing.port]]
name      = ["mtx*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# DMA and vector links
[[timing.port]]
name      = ["dma*", "vec*"]
modes     = ["func"]
input_ns  = [0.0, 0.620]
output_ns = [0.0, 0.620]

# Pass-through, each side
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan ports in the functional mode
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Every port in scan shift, against the 100 MHz tester clock
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One task a cycle on the sustained workload, over its steady-state window
[[goal]]
figure = "bench_sustained_tasks_per_cycle"
min    = 0.99

# Outline fixed at RTL freeze: 248.4 x 124.2 um, 2:1 east-west, from 52%
# starting utilization of the scan-inserted cell area
[[goal]]
figure = "die_area_um2"
min    = 30850.8
max    = 30851.8
