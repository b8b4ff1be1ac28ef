# ==============================================================================
# setup.tcl                                 libraries, design and constraints
# ==============================================================================

set top      $::env(DESIGN_TOP)
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set macros   $::env(MACROS)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one. The SRAMs have
# one typical view, which serves both.
define_corners slow fast
set nldm $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT RVT} {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$issue.lib.gz
        }
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $nldm/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists flow_netlist]} {
    read_verilog $flow_netlist
    link_design $top
} else {
    read_db $flow_input
}

read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Cells, layers and wires
# ------------------------------------------------------------------------------

# RVT serves the port buffers alone, so repairs use LVT and SLVT.
# Weak and skinny cells crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Hold repair may take the kit's delay cells, which the rule above keeps out
# of every other repair: one gives the delay of three or four buffers.
proc hold_repair_cells {} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
}

# Signals stay on M7 and below, M8 and M9 carry power only.
proc flow_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {![info exists flow_netlist]} {
    flow_layers
}

# Clock wires are estimated on M5, where the trees are built.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc flow_save {name} {
    write_db $::build/$name.odb
}

# Worst setup paths of each clock at the slow corner, with a summary line.
proc flow_report {name} {
    foreach clock {core_clk fab_clk} {
        set file $::build/${name}_$clock.rpt
        report_checks -path_delay max -path_group $clock -corner slow -group_path_count 20 \
            -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $file
        set paths [find_timing_paths -path_delay max -path_group $clock -corner slow -group_path_count 1]
        if {[llength $paths]} {
            set slack [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        } else {
            set slack none
        }
        puts "Timing: $clock worst setup slack $slack ps at the slow corner"
    }
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
        > $::build/${name}_hold.rpt
    report_tns
    report_design_area

    # Instance count and threshold mix, without fill, decap and tap cells;
    # SLVT may be at most 35% of the cells.
    set counts {L 0 SL 0 R 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    puts [format "Cells: %d placed instances, LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" $total \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts SL] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}]]
}
