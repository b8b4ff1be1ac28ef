# ==============================================================================
# place.tcl                                 scan insertion and placement
# ==============================================================================

set flow_input $::env(FLOW_BUILD)/2_3_pdn.odb
source flow/setup.tcl
source flow/plan.tcl
source flow/scan.tcl
plan_regions

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap
global_connect

set fabric_flops [scan_clock_flops fab_clk]
set core_flops   [scan_clock_flops core_clk]
set clocked [expr {[llength $fabric_flops] + [llength $core_flops]}]
set all_flops [llength [lmap inst [$block getInsts] { if {[scan_is_flop $inst]} { set inst } else continue }]]
if {$clocked != $all_flops} {
    error "place: $all_flops flops, but $clocked reached from the two clocks"
}

# ------------------------------------------------------------------------------
# Fabric bands
# ------------------------------------------------------------------------------

# Stage 1 takes a band along the north edge and stage 2 one along the south
# edge, centred on the corridor, each deep enough for its flops at band_fill.
proc fabric_stage {ports} {
    set flops {}
    foreach port $ports {
        lappend flops {*}[scan_port_flops $port]
    }
    lsort -unique $flops
}

set ports_in  [lmap b [$block getBTerms] { if {[string match fab_in_* [$b getName]]} { $b getName } else continue }]
set ports_out [lmap b [$block getBTerms] { if {[string match fab_out_* [$b getName]]} { $b getName } else continue }]
set bands [list \
    fabric_north [fabric_stage $ports_in] north \
    fabric_south [fabric_stage $ports_out] south]

foreach {name members edge} $bands {
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [plan_area [$inst getMaster]]}]
    }
    set depth [expr {max($plan(band_depth), $area / ($plan(band_fill) * $plan(band_width)))}]
    set depth [expr {ceil($depth / $plan(row_height)) * $plan(row_height)}]
    if {$edge eq "north"} {
        set box [list $plan(band_lx) [expr {$plan(core_uy) - $depth}] $plan(band_ux) $plan(core_uy)]
    } else {
        set box [list $plan(band_lx) $plan(core_ly) $plan(band_ux) [expr {$plan(core_ly) + $depth}]]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $units)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Place: %s holds %d flops, %.1f um2, in %.1f x %.2f um" \
        $name [llength $members] $area $plan(band_width) $depth]
}

# ------------------------------------------------------------------------------
# Ring read select
# ------------------------------------------------------------------------------

# The cells that take both ring banks' read data sit east of the ring pair,
# at mid height. Left to the placer they gathered under the south-east corner
# of the east bank, and the west bank's 128 read nets wrapped round both
# south corners of the pair, which stayed one track over in global routing.
# From mid height the crossing nets go over the banks on M6.
set ring_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst getBBox } else continue
}]
set ring_ux [plan_microns [tcl::mathfunc::max {*}[lmap box $ring_boxes { $box xMax }]]]
set ring_ly [plan_microns [tcl::mathfunc::min {*}[lmap box $ring_boxes { $box yMin }]]]
set ring_uy [plan_microns [tcl::mathfunc::max {*}[lmap box $ring_boxes { $box yMax }]]]
set readers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend readers [$load getInst]
            }
        }
    }
}
set readers [lsort -unique $readers]
set middle [expr {($ring_ly + $ring_uy) / 2.0}]
set box [list [expr {$ring_ux + $plan(halo)}] [expr {$middle - $plan(select_height) / 2.0}] \
    [expr {$ring_ux + $plan(halo) + $plan(select_width)}] [expr {$middle + $plan(select_height) / 2.0}]]
set region [odb::dbRegion_create $block ring_select]
odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $units)} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region ring_select]
foreach inst $readers {
    $group addInst $inst
}
puts [format "Place: ring_select holds %d cells in %.1f x %.1f um east of the ring banks" \
    [llength $readers] $plan(select_width) $plan(select_height)]

# ------------------------------------------------------------------------------
# Region density
# ------------------------------------------------------------------------------

# Even spreading fills every row alike, so the link and window regions, which
# lose little to macros and halos, end well above the macro regions in the
# plan's measure (cells over the region less its macros). A density cap
# reserves part of their rows, so that they fill to their target and the rest
# goes to the scoreboard and corridor rows, whose density follows from the
# cell area. The caps serve global placement alone: the legalizer would take
# the taps under them for blocked cells.
proc row_area {lx ux} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set overlap [expr {min([plan_microns [$box xMax]], $ux) - max([plan_microns [$box xMin]], $lx)}]
        if {$overlap > 0} {
            set area [expr {$area + $overlap * [plan_microns [expr {[$box yMax] - [$box yMin]}]]}]
        }
    }
    return $area
}

set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [plan_area [$inst getMaster]]}]
    }
}
# The port buffers and repair add about 12 points to the link regions after
# global placement, so their cap sits lower than the window's.
set capped [list \
    $plan(core_lx)   $plan(west_ux)   $plan(link_fill) \
    $plan(east_lx)   $plan(core_ux)   $plan(link_fill) \
    $plan(window_lx) $plan(window_ux) $plan(window_fill)]
set open_rows [row_area $plan(scoreboard_lx) $plan(corridor_ux)]
set open_cells $cell_area
foreach {lx ux fill} $capped {
    set open_cells [expr {$open_cells - $fill * [row_area $lx $ux]}]
}
set open_density [expr {$open_cells / $open_rows}]
puts [format "Place: scoreboard and corridor rows to %.1f%%" [expr {100 * $open_density}]]

set caps {}
foreach {lx ux fill} $capped {
    set cap [expr {min(100.0, 100.0 * $fill / $open_density)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($lx * $units)}] [expr {round($plan(core_ly) * $units)}] \
        [expr {round($ux * $units)}] [expr {round($plan(core_uy) * $units)}]]
    $blockage setMaxDensity $cap
    lappend caps $blockage
    puts [format "Place: density cap %.1f%% on x %.1f to %.1f" $cap $lx $ux]
}

# Nets between the scoreboard and window regions pass the ring banks through
# the rows above and below them, where the fabric bands lie. The bands and
# their hold buffers had packed those rows to about 66%, and the global route
# stayed one track over on five to nine gcell edges between x 74 and 140 um.
# Lighter density in the channels, over the width of the bands, leaves those
# tracks to the passing nets.
set rings [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst getBBox } else continue
}]
set ring_ly [plan_microns [tcl::mathfunc::min {*}[lmap box $rings { $box yMin }]]]
set ring_uy [plan_microns [tcl::mathfunc::max {*}[lmap box $rings { $box yMax }]]]
foreach {ly uy} [list $plan(core_ly) $ring_ly $ring_uy $plan(core_uy)] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($plan(band_lx) * $units)}] [expr {round($ly * $units)}] \
        [expr {round($plan(band_ux) * $units)}] [expr {round($uy * $units)}]]
    $blockage setMaxDensity [expr {100.0 * $plan(channel_fill)}]
    lappend caps $blockage
}
puts [format "Place: density cap %.0f%% in the channels north and south of the ring banks" \
    [expr {100.0 * $plan(channel_fill)}]]

# Logic between the backs of two scoreboard banks reaches the pins only over
# the banks, where M6 is the one horizontal layer left, and the global route
# ran a track over at the banks' edges. A lighter density between the backs
# moves that logic to the rows around the banks.
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { set inst } else continue
}]
foreach west $banks {
    if {[$west getOrient] ne "R0"} {
        continue
    }
    set west_box [$west getBBox]
    foreach east $banks {
        set east_box [$east getBBox]
        if {[$east getOrient] eq "R0" || [$east_box yMin] != [$west_box yMin] || [$east_box xMin] <= [$west_box xMax]} {
            continue
        }
        if {[$east_box xMin] - [$west_box xMax] > round(2 * $plan(channel) * $units)} {
            continue
        }
        set blockage [odb::dbBlockage_create $block \
            [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
        $blockage setMaxDensity [expr {100.0 * $plan(back_fill)}]
        lappend caps $blockage
        puts [format "Place: density cap %.0f%% between the backs of %s and %s" \
            [expr {100.0 * $plan(back_fill)}] [$west getName] [$east getName]]
    }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer's own repair would buffer scan_en before its loads have places,
# so the net is held until its tree is built by location.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Scan chains and enable tree
# ------------------------------------------------------------------------------

set firsts {}
foreach port {core_rst_n fab_rst_n} {
    lappend firsts {*}[scan_port_flops $port]
}

set number 0
foreach {flops count} [list $core_flops $::env(SCAN_CORE_CHAINS) $fabric_flops $::env(SCAN_FABRIC_CHAINS)] {
    foreach chain [scan_order $flops $count $plan(scan_stripe)] {
        scan_stitch $number [scan_clear_end $chain $firsts]
        puts "Scan: chain $number holds [llength $chain] flops"
        incr number
    }
}

foreach cap $caps {
    odb::dbBlockage_destroy $cap
}

unset_dont_touch [get_nets scan_en]
scan_enable_tree 24 12

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The port buffers are RVT rather than the fastest small buffer (SLVT), so
# that a port path brings more of its own hold at FF: with the derates an
# input path needs about 35 ps, and the SLVT buffer gave 12.
unset_dont_use [get_lib_cells BUFx4_ASAP7_75t_R]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
set_dont_use [get_lib_cells BUFx4_ASAP7_75t_R]
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_report 3_place

flow_save 3_place
write_def $build/3_place.def
