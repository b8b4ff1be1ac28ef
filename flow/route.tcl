# ==============================================================================
# route.tcl                                 fill, detailed route and DEF
# ==============================================================================

set flow_input $::env(FLOW_BUILD)/5_1_grt.odb
set clock_tree_built 1
source flow/setup.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Rows are filled before routing, so that the router sees the decap shapes
# and no spacing to them is broken afterwards.
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc router_faults {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# A call that stops with faults left is followed by another, which goes on
# from its wires, while the count falls. Over the scoreboard banks one call
# left 99 faults and a second 46.
set drc_report $build/5_2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set markers [router_faults $drc_report]
for {set call 2} {$markers > 0 && $call <= 4} {incr call} {
    puts "Route: $markers router violations after call [expr {$call - 1}]"
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set last $markers
    set markers [router_faults $drc_report]
    if {$markers >= $last} {
        break
    }
}

# Write the database and DEF before extraction, which drops the router's
# patches.
flow_save 5_route
write_def $build/5_route.def
puts "Route: $markers router violations"
if {$markers > 0} {
    error "detailed route: $markers violations, see $drc_report"
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
flow_report 5_route
