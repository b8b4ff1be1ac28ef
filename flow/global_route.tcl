# ==============================================================================
# global_route.tcl                          global routes and repair
# ==============================================================================

set flow_input $::env(FLOW_BUILD)/4_cts.odb
set clock_tree_built 1
source flow/setup.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The lower layers keep a fifth of their tracks for pin access and vias.
# M5 to M7 carry long routes and, over the macros, M6 is the only horizontal
# layer left, with no pin access, so they keep less. At a quarter on every
# layer the route overflowed on M6 over the ring banks, and at 15% still on
# the edges of the banks and the rows south of them. With a quarter on M2 to
# M4, two to four gcell edges at the scoreboard banks' pin edges, where no
# cell pins need access, stayed one track over.
#
# M6 keeps no reserve. A gcell holds eight M6 tracks, or three where a power
# strap crosses it, and a reserve of 5% or 10% takes one track of either. Over
# a macro that left the strap rows two tracks, and the route ended one track
# over at such rows at the pin edges of scoreboard bank 2 and ring bank 1,
# on nets that cross the banks; the detailed router has all three tracks.
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M5-M7 $::env(ROUTE_ADJUSTMENT_HIGH)
set_global_routing_layer_adjustment M6 0.0

set congestion $build/5_1_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Overflow leaves its markers in the congestion report, which stays empty
# or unwritten on a clean route.
proc overflow_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

estimate_parasitics -global_routing
flow_report 5_1_grt_before_repair

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_repair_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Scan shift paths, as after the tree.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect

estimate_parasitics -global_routing
flow_report 5_1_grt

set markers [overflow_markers $congestion]
puts "Route: $markers overflow markers in [file tail $congestion]"

# A route with more overflow than allowed is kept for a look, under another
# name, and stops the flow.
if {$markers > $::env(ROUTE_OVERFLOW_ALLOWED)} {
    flow_save 5_1_grt_overflow
    error "global route: $markers overflow markers, see $congestion"
}
flow_save 5_1_grt
