# ==============================================================================
# fayalite_cp_sustained.toml       sustained power, 800 MHz grade
# ==============================================================================

# Run with --only power beside the grade's own configuration, on the same
# final database, to set the virus power against the normal workload's.
include = "signoff/fayalite_cp.database.toml"
kind    = "block"
kit     = "asap7"
design  = "design.json"

# The SRAM estimates of the grade's virus run, so that the two runs differ
# in the workload alone
# Activity counts over the window of the throughput figure
[power]
from_ns                        = "sustained_start_ns"
to_ns                          = "sustained_end_ns"
workload                       = "test=sustained"
macro_mw.fakeram_256x128       = 3.0
macro_mw.fakeregfile_128x64    = 2.0
macro_mw.fakeregfile_64x64     = 1.5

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
