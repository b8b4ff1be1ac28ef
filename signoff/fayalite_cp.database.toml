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
# writes them (build/flow/power_sources.toml)
[power]
sources.VDD = [["M9", 30.160, 17.800], ["M9", 30.160, 19.600], ["M9", 30.160, 21.400], ["M9", 30.160, 23.200], ["M9", 30.160, 25.000], ["M9", 30.160, 26.800], ["M9", 30.160, 28.600], ["M9", 30.160, 30.400], ["M9", 30.160, 32.200], ["M9", 24.160, 17.800], ["M9", 24.160, 19.600], ["M9", 24.160, 21.400], ["M9", 24.160, 23.200], ["M9", 24.160, 25.000], ["M9", 24.160, 26.800], ["M9", 24.160, 28.600], ["M9", 24.160, 30.400], ["M9", 24.160, 32.200], ["M9", 18.160, 17.800], ["M9", 18.160, 19.600], ["M9", 18.160, 21.400], ["M9", 18.160, 23.200], ["M9", 18.160, 25.000], ["M9", 18.160, 26.800], ["M9", 18.160, 28.600], ["M9", 18.160, 30.400], ["M9", 18.160, 32.200], ["M9", 78.160, 67.800], ["M9", 78.160, 69.600], ["M9", 78.160, 71.400], ["M9", 78.160, 73.200], ["M9", 78.160, 75.000], ["M9", 78.160, 76.800], ["M9", 78.160, 78.600], ["M9", 78.160, 80.400], ["M9", 78.160, 82.200], ["M9", 72.160, 67.800], ["M9", 72.160, 69.600], ["M9", 72.160, 71.400], ["M9", 72.160, 73.200], ["M9", 72.160, 75.000], ["M9", 72.160, 76.800], ["M9", 72.160, 78.600], ["M9", 72.160, 80.400], ["M9", 72.160, 82.200], ["M9", 126.160, 17.800], ["M9", 126.160, 19.600], ["M9", 126.160, 21.400], ["M9", 126.160, 23.200], ["M9", 126.160, 25.000], ["M9", 126.160, 26.800], ["M9", 126.160, 28.600], ["M9", 126.160, 30.400], ["M9", 126.160, 32.200], ["M9", 120.160, 17.800], ["M9", 120.160, 19.600], ["M9", 120.160, 21.400], ["M9", 120.160, 23.200], ["M9", 120.160, 25.000], ["M9", 120.160, 26.800], ["M9", 120.160, 28.600], ["M9", 120.160, 30.400], ["M9", 120.160, 32.200], ["M9", 180.160, 67.800], ["M9", 180.160, 69.600], ["M9", 180.160, 71.400], ["M9", 180.160, 73.200], ["M9", 180.160, 75.000], ["M9", 180.160, 76.800], ["M9", 180.160, 78.600], ["M9", 180.160, 80.400], ["M9", 180.160, 82.200], ["M9", 174.160, 67.800], ["M9", 174.160, 69.600], ["M9", 174.160, 71.400], ["M9", 174.160, 73.200], ["M9", 174.160, 75.000], ["M9", 174.160, 76.800], ["M9", 174.160, 78.600], ["M9", 174.160, 80.400], ["M9", 174.160, 82.200], ["M9", 168.160, 67.800], ["M9", 168.160, 69.600], ["M9", 168.160, 71.400], ["M9", 168.160, 73.200], ["M9", 168.160, 75.000], ["M9", 168.160, 76.800], ["M9", 168.160, 78.600], ["M9", 168.160, 80.400], ["M9", 168.160, 82.200], ["M9", 228.160, 17.800], ["M9", 228.160, 19.600], ["M9", 228.160, 21.400], ["M9", 228.160, 23.200], ["M9", 228.160, 25.000], ["M9", 228.160, 26.800], ["M9", 228.160, 28.600], ["M9", 228.160, 30.400], ["M9", 228.160, 32.200], ["M9", 222.160, 17.800], ["M9", 222.160, 19.600], ["M9", 222.160, 21.400], ["M9", 222.160, 23.200], ["M9", 222.160, 25.000], ["M9", 222.160, 26.800], ["M9", 222.160, 28.600], ["M9", 222.160, 30.400], ["M9", 222.160, 32.200]]
sources.VSS = [["M9", 27.160, 67.800], ["M9", 27.160, 69.600], ["M9", 27.160, 71.400], ["M9", 27.160, 73.200], ["M9", 27.160, 75.000], ["M9", 27.160, 76.800], ["M9", 27.160, 78.600], ["M9", 27.160, 80.400], ["M9", 27.160, 82.200], ["M9", 21.160, 67.800], ["M9", 21.160, 69.600], ["M9", 21.160, 71.400], ["M9", 21.160, 73.200], ["M9", 21.160, 75.000], ["M9", 21.160, 76.800], ["M9", 21.160, 78.600], ["M9", 21.160, 80.400], ["M9", 21.160, 82.200], ["M9", 81.160, 17.800], ["M9", 81.160, 19.600], ["M9", 81.160, 21.400], ["M9", 81.160, 23.200], ["M9", 81.160, 25.000], ["M9", 81.160, 26.800], ["M9", 81.160, 28.600], ["M9", 81.160, 30.400], ["M9", 81.160, 32.200], ["M9", 75.160, 17.800], ["M9", 75.160, 19.600], ["M9", 75.160, 21.400], ["M9", 75.160, 23.200], ["M9", 75.160, 25.000], ["M9", 75.160, 26.800], ["M9", 75.160, 28.600], ["M9", 75.160, 30.400], ["M9", 75.160, 32.200], ["M9", 69.160, 17.800], ["M9", 69.160, 19.600], ["M9", 69.160, 21.400], ["M9", 69.160, 23.200], ["M9", 69.160, 25.000], ["M9", 69.160, 26.800], ["M9", 69.160, 28.600], ["M9", 69.160, 30.400], ["M9", 69.160, 32.200], ["M9", 129.160, 67.800], ["M9", 129.160, 69.600], ["M9", 129.160, 71.400], ["M9", 129.160, 73.200], ["M9", 129.160, 75.000], ["M9", 129.160, 76.800], ["M9", 129.160, 78.600], ["M9", 129.160, 80.400], ["M9", 129.160, 82.200], ["M9", 123.160, 67.800], ["M9", 123.160, 69.600], ["M9", 123.160, 71.400], ["M9", 123.160, 73.200], ["M9", 123.160, 75.000], ["M9", 123.160, 76.800], ["M9", 123.160, 78.600], ["M9", 123.160, 80.400], ["M9", 123.160, 82.200], ["M9", 177.160, 17.800], ["M9", 177.160, 19.600], ["M9", 177.160, 21.400], ["M9", 177.160, 23.200], ["M9", 177.160, 25.000], ["M9", 177.160, 26.800], ["M9", 177.160, 28.600], ["M9", 177.160, 30.400], ["M9", 177.160, 32.200], ["M9", 171.160, 17.800], ["M9", 171.160, 19.600], ["M9", 171.160, 21.400], ["M9", 171.160, 23.200], ["M9", 171.160, 25.000], ["M9", 171.160, 26.800], ["M9", 171.160, 28.600], ["M9", 171.160, 30.400], ["M9", 171.160, 32.200], ["M9", 231.160, 67.800], ["M9", 231.160, 69.600], ["M9", 231.160, 71.400], ["M9", 231.160, 73.200], ["M9", 231.160, 75.000], ["M9", 231.160, 76.800], ["M9", 231.160, 78.600], ["M9", 231.160, 80.400], ["M9", 231.160, 82.200], ["M9", 225.160, 67.800], ["M9", 225.160, 69.600], ["M9", 225.160, 71.400], ["M9", 225.160, 73.200], ["M9", 225.160, 75.000], ["M9", 225.160, 76.800], ["M9", 225.160, 78.600], ["M9", 225.160, 80.400], ["M9", 225.160, 82.200], ["M9", 219.160, 67.800], ["M9", 219.160, 69.600], ["M9", 219.160, 71.400], ["M9", 219.160, 73.200], ["M9", 219.160, 75.000], ["M9", 219.160, 76.800], ["M9", 219.160, 78.600], ["M9", 219.160, 80.400], ["M9", 219.160, 82.200]]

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

# Response queue admission of credit errors, and the ring's banks at an
# odd size
[[fault]]
patch = "tests/faults/credit_admission.patch"
fails = "bench:run/test=errors,credit_order,credit_load"

[[fault]]
patch = "tests/faults/odd_ring_wrap.patch"
fails = "bench:run/test=latency,odd_ring,full_ring"

# Throughput at other window depths
[[fault]]
name    = "deep_window_rate"
patch   = "tests/faults/deep_window_rate.patch"
command = "scripts/depth_throughput.sh 48"
says    = "below"
