# ==============================================================================
# fayalite_cp_1ghz_sustained.toml  sustained power, 1.0 GHz grade
# ==============================================================================

# Run with --only power beside the grade's own configuration, on the same
# final database, to set the virus power against the normal workload's.
include = "signoff/fayalite_cp.database.toml"
kind    = "block"
kit     = "asap7"
design  = "design_1ghz.json"

# The SRAM estimates of the grade's virus run, so that the two runs differ
# in the workload alone
# Activity counts over the window of the throughput figure
[power]
from_ns                        = "sustained_start_ns"
to_ns                          = "sustained_end_ns"
workload                       = "test=sustained"
macro_mw.fakeram_256x128       = 3.75
macro_mw.fakeregfile_128x64    = 2.5
macro_mw.fakeregfile_64x64     = 1.875

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core period in ps from CORE_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
