# ==============================================================================
# eco.tcl                                   timing repair on the routed block
# ==============================================================================

set flow_input $::env(FLOW_BUILD)/5_route.odb
set clock_tree_built 1
source flow/setup.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is used where a sign-off run has left it, so that
# the repair sees the slack that sign-off reports.
set spef_dir $::env(ECO_PARASITICS)
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    set spef_files [list slow $spef_dir/SS.spef fast $spef_dir/FF.spef]
    puts "ECO: parasitics of $spef_dir"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_eco_before.spef
    set spef_files [list {} $build/6_eco_before.spef]
    puts "ECO: parasitics extracted here"
}

proc read_parasitics {files} {
    foreach {corner file} $files {
        if {$corner eq ""} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
    }
}

# The port budgets name the register nearest the mean arrival, which moves
# with the wires. As in sign-off, the constraints are read again on the
# routed parasitics, and these once more behind them.
read_parasitics $spef_files
read_sdc $::env(SDC_FILE)
read_parasitics $spef_files

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# Functional timing holds scan_en at 0, which leaves the nets behind it
# without a slew, so the limits are judged and repaired with it free. Sign-off
# found an INVx1 there driving 29 fF at 430 ps that the flow had not seen.
proc limit_violations {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports scan_en]
    regexp -all -line {\(VIOLATED\)} $text
}

proc shift_hold_slack {} {
    unset_case_analysis [get_ports scan_en]
    set slack [worst_slack -min -corner fast]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

# Routed hold is held to 4 ps, because sign-off's extraction read up to
# 3.3 ps less hold at FF than this one on the release 2.1 layouts (runs 35
# and 36).
set eco_hold_margin 4.0

proc violations {} {
    set setup [worst_slack -max -corner slow]
    set hold  [worst_slack -min -corner fast]
    set scan  [shift_hold_slack]
    set limits [limit_violations]
    puts [format "ECO: setup %.1f ps, hold %.1f ps, scan hold %.1f ps, %d limit violations" $setup $hold $scan $limits]
    expr {$setup < 0 || $hold < $::eco_hold_margin || $scan < $::eco_hold_margin || $limits > 0}
}

set block [ord::get_db_block]
if {![violations]} {
    puts "ECO: nothing to repair, the routed database passes through"
    write_db $build/6_final.odb
    write_def $build/6_final.def
    exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only cells that the repair adds or resizes may move, so the rest of the
# routing stays as it is. The fill goes first, to leave room for them.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
hold_repair_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_case_analysis 0 [get_ports scan_en]

foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set drc_report $build/6_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $build/6_final.odb
write_def $build/6_final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set remaining [violations]
flow_report 6_final

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "ECO: $markers router violations"
if {$markers > 0 || $remaining} {
    error "eco: $markers router violations, timing or limits still violated"
}
