# ==============================================================================
# fayalite_cp_1ghz.toml            sign-off of the 1.0 GHz grade
# ==============================================================================

include = ["signoff/fayalite_cp_1ghz.limits.toml", "signoff/fayalite_cp.database.toml"]
design  = "design_1ghz.json"

# Activity counts over the virus window alone, not its set-up and drain
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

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
