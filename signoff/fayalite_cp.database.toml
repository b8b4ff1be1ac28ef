# ==============================================================================
# fayalite_cp.database.toml        database of both speed grades
# ==============================================================================

# Each speed grade's configuration includes this file beside its own limits,
# so that both grades judge one netlist, layout and power grid.
[files]
synth = "build/flow/synth/fayalite_cp.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Feed points under the supply bumps of the 248.4 x 124.2 um die, 1.8 um
# apart along each M9 strap that a 16 um pad covers, as the grid script
# writes them
[power]
sources.VDD = [["M9", 27.460, 17.800], ["M9", 27.460, 19.600], ["M9", 27.460, 21.400], ["M9", 27.460, 23.200], ["M9", 27.460, 25.000], ["M9", 27.460, 26.800], ["M9", 27.460, 28.600], ["M9", 27.460, 30.400], ["M9", 27.460, 32.200], ["M9", 22.060, 17.800], ["M9", 22.060, 19.600], ["M9", 22.060, 21.400], ["M9", 22.060, 23.200], ["M9", 22.060, 25.000], ["M9", 22.060, 26.800], ["M9", 22.060, 28.600], ["M9", 22.060, 30.400], ["M9", 22.060, 32.200], ["M9", 81.460, 67.800], ["M9", 81.460, 69.600], ["M9", 81.460, 71.400], ["M9", 81.460, 73.200], ["M9", 81.460, 75.000], ["M9", 81.460, 76.800], ["M9", 81.460, 78.600], ["M9", 81.460, 80.400], ["M9", 81.460, 82.200], ["M9", 76.060, 67.800], ["M9", 76.060, 69.600], ["M9", 76.060, 71.400], ["M9", 76.060, 73.200], ["M9", 76.060, 75.000], ["M9", 76.060, 76.800], ["M9", 76.060, 78.600], ["M9", 76.060, 80.400], ["M9", 76.060, 82.200], ["M9", 70.660, 67.800], ["M9", 70.660, 69.600], ["M9", 70.660, 71.400], ["M9", 70.660, 73.200], ["M9", 70.660, 75.000], ["M9", 70.660, 76.800], ["M9", 70.660, 78.600], ["M9", 70.660, 80.400], ["M9", 70.660, 82.200], ["M9", 130.060, 17.800], ["M9", 130.060, 19.600], ["M9", 130.060, 21.400], ["M9", 130.060, 23.200], ["M9", 130.060, 25.000], ["M9", 130.060, 26.800], ["M9", 130.060, 28.600], ["M9", 130.060, 30.400], ["M9", 130.060, 32.200], ["M9", 124.660, 17.800], ["M9", 124.660, 19.600], ["M9", 124.660, 21.400], ["M9", 124.660, 23.200], ["M9", 124.660, 25.000], ["M9", 124.660, 26.800], ["M9", 124.660, 28.600], ["M9", 124.660, 30.400], ["M9", 124.660, 32.200], ["M9", 119.260, 17.800], ["M9", 119.260, 19.600], ["M9", 119.260, 21.400], ["M9", 119.260, 23.200], ["M9", 119.260, 25.000], ["M9", 119.260, 26.800], ["M9", 119.260, 28.600], ["M9", 119.260, 30.400], ["M9", 119.260, 32.200], ["M9", 178.660, 67.800], ["M9", 178.660, 69.600], ["M9", 178.660, 71.400], ["M9", 178.660, 73.200], ["M9", 178.660, 75.000], ["M9", 178.660, 76.800], ["M9", 178.660, 78.600], ["M9", 178.660, 80.400], ["M9", 178.660, 82.200], ["M9", 173.260, 67.800], ["M9", 173.260, 69.600], ["M9", 173.260, 71.400], ["M9", 173.260, 73.200], ["M9", 173.260, 75.000], ["M9", 173.260, 76.800], ["M9", 173.260, 78.600], ["M9", 173.260, 80.400], ["M9", 173.260, 82.200], ["M9", 167.860, 67.800], ["M9", 167.860, 69.600], ["M9", 167.860, 71.400], ["M9", 167.860, 73.200], ["M9", 167.860, 75.000], ["M9", 167.860, 76.800], ["M9", 167.860, 78.600], ["M9", 167.860, 80.400], ["M9", 167.860, 82.200], ["M9", 227.260, 17.800], ["M9", 227.260, 19.600], ["M9", 227.260, 21.400], ["M9", 227.260, 23.200], ["M9", 227.260, 25.000], ["M9", 227.260, 26.800], ["M9", 227.260, 28.600], ["M9", 227.260, 30.400], ["M9", 227.260, 32.200], ["M9", 221.860, 17.800], ["M9", 221.860, 19.600], ["M9", 221.860, 21.400], ["M9", 221.860, 23.200], ["M9", 221.860, 25.000], ["M9", 221.860, 26.800], ["M9", 221.860, 28.600], ["M9", 221.860, 30.400], ["M9", 221.860, 32.200]]
sources.VSS = [["M9", 30.160, 67.800], ["M9", 30.160, 69.600], ["M9", 30.160, 71.400], ["M9", 30.160, 73.200], ["M9", 30.160, 75.000], ["M9", 30.160, 76.800], ["M9", 30.160, 78.600], ["M9", 30.160, 80.400], ["M9", 30.160, 82.200], ["M9", 24.760, 67.800], ["M9", 24.760, 69.600], ["M9", 24.760, 71.400], ["M9", 24.760, 73.200], ["M9", 24.760, 75.000], ["M9", 24.760, 76.800], ["M9", 24.760, 78.600], ["M9", 24.760, 80.400], ["M9", 24.760, 82.200], ["M9", 19.360, 67.800], ["M9", 19.360, 69.600], ["M9", 19.360, 71.400], ["M9", 19.360, 73.200], ["M9", 19.360, 75.000], ["M9", 19.360, 76.800], ["M9", 19.360, 78.600], ["M9", 19.360, 80.400], ["M9", 19.360, 82.200], ["M9", 78.760, 17.800], ["M9", 78.760, 19.600], ["M9", 78.760, 21.400], ["M9", 78.760, 23.200], ["M9", 78.760, 25.000], ["M9", 78.760, 26.800], ["M9", 78.760, 28.600], ["M9", 78.760, 30.400], ["M9", 78.760, 32.200], ["M9", 73.360, 17.800], ["M9", 73.360, 19.600], ["M9", 73.360, 21.400], ["M9", 73.360, 23.200], ["M9", 73.360, 25.000], ["M9", 73.360, 26.800], ["M9", 73.360, 28.600], ["M9", 73.360, 30.400], ["M9", 73.360, 32.200], ["M9", 67.960, 17.800], ["M9", 67.960, 19.600], ["M9", 67.960, 21.400], ["M9", 67.960, 23.200], ["M9", 67.960, 25.000], ["M9", 67.960, 26.800], ["M9", 67.960, 28.600], ["M9", 67.960, 30.400], ["M9", 67.960, 32.200], ["M9", 127.360, 67.800], ["M9", 127.360, 69.600], ["M9", 127.360, 71.400], ["M9", 127.360, 73.200], ["M9", 127.360, 75.000], ["M9", 127.360, 76.800], ["M9", 127.360, 78.600], ["M9", 127.360, 80.400], ["M9", 127.360, 82.200], ["M9", 121.960, 67.800], ["M9", 121.960, 69.600], ["M9", 121.960, 71.400], ["M9", 121.960, 73.200], ["M9", 121.960, 75.000], ["M9", 121.960, 76.800], ["M9", 121.960, 78.600], ["M9", 121.960, 80.400], ["M9", 121.960, 82.200], ["M9", 181.360, 17.800], ["M9", 181.360, 19.600], ["M9", 181.360, 21.400], ["M9", 181.360, 23.200], ["M9", 181.360, 25.000], ["M9", 181.360, 26.800], ["M9", 181.360, 28.600], ["M9", 181.360, 30.400], ["M9", 181.360, 32.200], ["M9", 175.960, 17.800], ["M9", 175.960, 19.600], ["M9", 175.960, 21.400], ["M9", 175.960, 23.200], ["M9", 175.960, 25.000], ["M9", 175.960, 26.800], ["M9", 175.960, 28.600], ["M9", 175.960, 30.400], ["M9", 175.960, 32.200], ["M9", 170.560, 17.800], ["M9", 170.560, 19.600], ["M9", 170.560, 21.400], ["M9", 170.560, 23.200], ["M9", 170.560, 25.000], ["M9", 170.560, 26.800], ["M9", 170.560, 28.600], ["M9", 170.560, 30.400], ["M9", 170.560, 32.200], ["M9", 229.960, 67.800], ["M9", 229.960, 69.600], ["M9", 229.960, 71.400], ["M9", 229.960, 73.200], ["M9", 229.960, 75.000], ["M9", 229.960, 76.800], ["M9", 229.960, 78.600], ["M9", 229.960, 80.400], ["M9", 229.960, 82.200], ["M9", 224.560, 67.800], ["M9", 224.560, 69.600], ["M9", 224.560, 71.400], ["M9", 224.560, 73.200], ["M9", 224.560, 75.000], ["M9", 224.560, 76.800], ["M9", 224.560, 78.600], ["M9", 224.560, 80.400], ["M9", 224.560, 82.200], ["M9", 219.160, 67.800], ["M9", 219.160, 69.600], ["M9", 219.160, 71.400], ["M9", 219.160, 73.200], ["M9", 219.160, 75.000], ["M9", 219.160, 76.800], ["M9", 219.160, 78.600], ["M9", 219.160, 80.400], ["M9", 219.160, 82.200]]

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

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Age order of the select
[[fault]]
patch = "tests/faults/age_swap.patch"
fails = "bench"

[[fault]]
name    = "age_swap_proof"
patch   = "tests/faults/age_swap.patch"
command = "sby -f -d build/formal/age_swap tb/age_order.sby grant"
says    = "DONE (FAIL"

# Update pool room
[[fault]]
patch = "tests/faults/pool_room.patch"
fails = "bench:run/test=hotbank"

[[fault]]
name    = "pool_room_proof"
patch   = "tests/faults/pool_room.patch"
command = "sby -f -d build/formal/pool_room tb/pool_room.sby scoreboard"
says    = "DONE (FAIL"

[[fault]]
name    = "stale_lane_proof"
patch   = "tests/faults/stale_lane.patch"
command = "sby -f -d build/formal/stale_lane tb/pool_room.sby whole"
says    = "DONE (FAIL"

# Reserved bits of a configuration packet
[[fault]]
patch = "tests/faults/reserved_gaps.patch"
fails = "bench:run/test=config"
