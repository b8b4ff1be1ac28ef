# ==============================================================================
# fayalite_cp_planned_grid.toml    IR under the planned grid, 800 MHz
# ==============================================================================

# Run with --only ir on the final netlist and placement, with the grid rebuilt
# as planned (flow/grid_planned.tcl), for the map before the grid changes.
include = "signoff/fayalite_cp.limits.toml"
name    = "fayalite_cp_planned_grid"
design  = "design.json"

[files]
synth = "build/flow/synth/fayalite_cp.v"
def   = "build/ir_before/6_final.def"
gds   = "build/flow/6_final.gds"

# Feed points under the supply bumps, three along each M9 strap that a pad
# covers, as planned
# Activity counts over the virus window alone, not its set-up and drain
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
sources.VDD = [["M9", 27.460, 19.000], ["M9", 27.460, 25.000], ["M9", 27.460, 31.000], ["M9", 22.060, 19.000], ["M9", 22.060, 25.000], ["M9", 22.060, 31.000], ["M9", 81.460, 69.000], ["M9", 81.460, 75.000], ["M9", 81.460, 81.000], ["M9", 76.060, 69.000], ["M9", 76.060, 75.000], ["M9", 76.060, 81.000], ["M9", 70.660, 69.000], ["M9", 70.660, 75.000], ["M9", 70.660, 81.000], ["M9", 130.060, 19.000], ["M9", 130.060, 25.000], ["M9", 130.060, 31.000], ["M9", 124.660, 19.000], ["M9", 124.660, 25.000], ["M9", 124.660, 31.000], ["M9", 119.260, 19.000], ["M9", 119.260, 25.000], ["M9", 119.260, 31.000], ["M9", 178.660, 69.000], ["M9", 178.660, 75.000], ["M9", 178.660, 81.000], ["M9", 173.260, 69.000], ["M9", 173.260, 75.000], ["M9", 173.260, 81.000], ["M9", 167.860, 69.000], ["M9", 167.860, 75.000], ["M9", 167.860, 81.000], ["M9", 227.260, 19.000], ["M9", 227.260, 25.000], ["M9", 227.260, 31.000], ["M9", 221.860, 19.000], ["M9", 221.860, 25.000], ["M9", 221.860, 31.000]]
sources.VSS = [["M9", 30.160, 69.000], ["M9", 30.160, 75.000], ["M9", 30.160, 81.000], ["M9", 24.760, 69.000], ["M9", 24.760, 75.000], ["M9", 24.760, 81.000], ["M9", 19.360, 69.000], ["M9", 19.360, 75.000], ["M9", 19.360, 81.000], ["M9", 78.760, 19.000], ["M9", 78.760, 25.000], ["M9", 78.760, 31.000], ["M9", 73.360, 19.000], ["M9", 73.360, 25.000], ["M9", 73.360, 31.000], ["M9", 67.960, 19.000], ["M9", 67.960, 25.000], ["M9", 67.960, 31.000], ["M9", 127.360, 69.000], ["M9", 127.360, 75.000], ["M9", 127.360, 81.000], ["M9", 121.960, 69.000], ["M9", 121.960, 75.000], ["M9", 121.960, 81.000], ["M9", 181.360, 19.000], ["M9", 181.360, 25.000], ["M9", 181.360, 31.000], ["M9", 175.960, 19.000], ["M9", 175.960, 25.000], ["M9", 175.960, 31.000], ["M9", 170.560, 19.000], ["M9", 170.560, 25.000], ["M9", 170.560, 31.000], ["M9", 229.960, 69.000], ["M9", 229.960, 75.000], ["M9", 229.960, 81.000], ["M9", 224.560, 69.000], ["M9", 224.560, 75.000], ["M9", 224.560, 81.000], ["M9", 219.160, 69.000], ["M9", 219.160, 75.000], ["M9", 219.160, 81.000]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core period in ps from CORE_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1250" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan and resets
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"
