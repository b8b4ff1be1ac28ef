# ==============================================================================
# grid_planned.tcl                          final database with planned grid
# ==============================================================================

# The IR map before the grid changes reads the final netlist and placement
# under the grid as planned. The signal wires stay, so the DEF serves the
# drop analysis alone.
set flow_input   $::env(GRID_DB)
set grid_output  $::env(FLOW_BUILD)/6_final.def
set grid_variant planned
source flow/pdn.tcl
