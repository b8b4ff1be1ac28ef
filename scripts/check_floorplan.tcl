# ==============================================================================
# check_floorplan.tcl                       floorplan and scan targets
# ==============================================================================

set stage    $::env(CHECK_STAGE)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_db $::env(CHECK_DB)
source flow/plan.tcl
plan_regions

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set misses 0

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { plan_microns $value }
}

proc is_tap {master} {
    string match TAPCELL* [$master getName]
}

# ------------------------------------------------------------------------------
# Outline and layers
# ------------------------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
verdict [expr {abs($ratio - 2.0) < 0.001}] [format "outline %.2f x %.2f um, ratio %.4f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $ratio]

set tech [ord::get_db_tech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_signal eq "M7"}] "signal routing ends on $top_signal"

# Signal wire segments by layer, read from each routed net's wire
set segments {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict incr segments [$layer getName]
        }
    }
}

foreach layer {M8 M9} {
    set signal [expr {[dict exists $segments $layer] ? [dict get $segments $layer] : 0}]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    incr signal
                }
            }
        }
    }
    set power 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    incr power
                }
            }
        }
    }
    verdict [expr {$signal == 0 && $power > 0}] "$layer holds $power supply straps and $signal signal shapes"
}

# ------------------------------------------------------------------------------
# Macros: place, orientation, halo
# ------------------------------------------------------------------------------

proc macro_boxes {name} {
    lmap inst [plan_macros $name] { list [$inst getName] [$inst getOrient] {*}[box_um [$inst getBBox]] }
}

set core_box [box_um [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    lassign $core_box clx cly cux cuy
    verdict [expr {[$inst isFixed] && $lx >= $clx && $ly >= $cly && $ux <= $cux && $uy <= $cuy}] \
        "macro [$inst getName] fixed inside the core"
}

# Scoreboard banks: each mirrored bank has an R0 bank one channel east of it
# at the same height, so the two pin edges face each other.
set pairs 0
set banks [macro_boxes fakeregfile_128x64]
foreach west $banks {
    lassign $west name orient lx ly ux uy
    if {$orient ne "MY"} {
        continue
    }
    foreach east $banks {
        lassign $east other other_orient olx oly
        if {$other_orient eq "R0" && abs($olx - $ux - $plan(channel)) < 0.1 && abs($oly - $ly) < 0.1} {
            incr pairs
        }
    }
}
verdict [expr {[llength $banks] == 8 && $pairs == 4}] "scoreboard banks form $pairs facing pairs with $plan(channel) um channels"
set bank_ys [lsort -unique -real [lmap bank $banks { format %.3f [lindex $bank 3] }]]
verdict [expr {[llength $bank_ys] == 2}] "scoreboard banks stand in [llength $bank_ys] rows"

set rings [lsort -real -index 2 [macro_boxes fakeram_256x128]]
lassign [lindex $rings 0] - west_orient - - west_ux
lassign [lindex $rings 1] - east_orient east_lx
verdict [expr {$west_orient eq "R0" && $east_orient eq "MY" && abs($east_lx - $west_ux) < 0.01}] \
    "ring banks back to back, west $west_orient and east $east_orient"
set ring_x [expr {($west_ux + $east_lx) / 2.0}]
verdict [expr {$ring_x > $plan(corridor_lx) && $ring_x < $plan(corridor_ux)}] [format "ring banks in the corridor at x %.2f" $ring_x]

foreach payload [macro_boxes fakeregfile_64x64] {
    lassign $payload name orient lx ly ux uy
    verdict [expr {$orient eq "R0" && $lx >= $plan(window_lx) && $ux <= $plan(window_ux)}] \
        "payload bank $name in the window region with pins west ($orient)"
}

# No standard cell and no row within a macro's halo.
set halo_hits 0
set row_hits 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set keep [list [expr {$lx - $plan(halo) + 0.01}] [expr {$ly - $plan(halo) + 0.01}] \
                   [expr {$ux + $plan(halo) - 0.01}] [expr {$uy + $plan(halo) - 0.01}]]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        lassign [box_um [$other getBBox]] olx oly oux ouy
        if {$olx < [lindex $keep 2] && $oux > [lindex $keep 0] && $oly < [lindex $keep 3] && $ouy > [lindex $keep 1]} {
            incr halo_hits
        }
    }
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] olx oly oux ouy
        if {$olx < [lindex $keep 2] && $oux > [lindex $keep 0] && $oly < [lindex $keep 3] && $ouy > [lindex $keep 1]} {
            incr row_hits
        }
    }
}
verdict [expr {$halo_hits == 0 && $row_hits == 0}] "macro halos of $plan(halo) um hold $halo_hits cells and $row_hits rows"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [box_um $box] lx ly ux uy
    list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] [[$box getTechLayer] getName]
}

proc pin_edge {x y} {
    global die_lx die_ly die_ux die_uy
    if {$y > $die_uy - 0.5} { return north }
    if {$y < $die_ly + 0.5} { return south }
    if {$x > $die_ux - 0.5} { return east }
    if {$x < $die_lx + 0.5} { return west }
    return inside
}

set sides {
    north {host_* resp_* fab_in_* core_clk core_rst_n fab_clk fab_rst_n}
    south {fab_out_* scan_*}
    east  {mtx*}
    west  {dma* vec*}
}
set layers {north {M5} south {M5} east {M4 M6} west {M4 M6}}
set wrong 0
set counted 0
set x_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr counted
    lassign [pin_place $bterm] x y layer
    dict set x_of $name $x
    set edge [pin_edge $x $y]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$edge ne $expected || [lsearch [dict get $layers $expected] $layer] < 0} {
        puts "      $name on $edge $layer, planned $expected"
        incr wrong
    }
}
verdict [expr {$counted == 2571 && $wrong == 0}] "$counted signal pins, $wrong off their planned edge or layer"

set through {fab_in_valid fab_out_valid}
for {set i 0} {$i < 512} {incr i} {
    lappend through "fab_in_data\[$i\]" "fab_out_data\[$i\]"
}
set apart 0
foreach {in out} $through {
    set offset [expr {[dict get $x_of $out] - [dict get $x_of $in]}]
    if {abs($offset) > 0.001} {
        puts [format "      %s is %.3f um east of %s" $out $offset $in]
        incr apart
    }
}
verdict [expr {$apart == 0}] "fab_in and fab_out pins share each x ([expr {[llength $through] / 2}] pairs, $apart apart)"

set scan_in_corridor 0
foreach name [dict keys $x_of scan_*] {
    set x [dict get $x_of $name]
    if {$x > $plan(corridor_lx) && $x < $plan(corridor_ux)} {
        incr scan_in_corridor
    }
}
verdict [expr {$scan_in_corridor == 0}] "scan pins outside the corridor ($scan_in_corridor inside)"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Free area follows the plan's definition of utilization: the core, or a
# region's stretch of it, less the macros. A cell counts in the region that
# holds its centre.
lassign $core_box core_lx core_ly core_ux core_uy
set free {}
foreach {name lx ux} $plan(regions) {
    dict set free $name [expr {($ux - $lx) * ($core_uy - $core_ly)}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] mlx mly mux muy
    foreach {name lx ux} $plan(regions) {
        set overlap [expr {min($mux, $ux) - max($mlx, $lx)}]
        if {$overlap > 0} {
            dict set free $name [expr {[dict get $free $name] - $overlap * ($muy - $mly)}]
        }
    }
}
set free_total [tcl::mathop::+ {*}[dict values $free]]

if {$stage eq "floorplan"} {
    # Starting utilization: the synthesized cells, each flop as its scan twin,
    # over the core less the macros.
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [plan_area $master]}]
        } elseif {![is_tap $master]} {
            set twin [plan_scan_twin $master]
            set cell_area [expr {$cell_area + [plan_area [expr {$twin ne "" ? $twin : $master}]]}]
        }
    }
    lassign $core_box clx cly cux cuy
    set start [expr {$cell_area / (($cux - $clx) * ($cuy - $cly) - $macro_area)}]
    verdict [expr {abs($start - $::env(CORE_UTILIZATION)) <= 0.01}] \
        [format "starting utilization %.1f%% (cells %.1f um2, macros %.1f um2)" [expr {100 * $start}] $cell_area $macro_area]
} elseif {$stage eq "place"} {
    set used {}
    foreach {name lx ux} $plan(regions) {
        dict set used $name 0.0
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set x [expr {($lx + $ux) / 2}]
        foreach {name rlx rux} $plan(regions) {
            if {$x >= $rlx && $x < $rux} {
                dict set used $name [expr {[dict get $used $name] + ($ux - $lx) * ($uy - $ly)}]
            }
        }
    }
    verdict [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
    set used_total [tcl::mathop::+ {*}[dict values $used]]
    set total [expr {$used_total / $free_total}]
    verdict [expr {$total >= $plan(region_low) && $total <= $plan(region_high)}] \
        [format "placed utilization %.1f%% of %.0f um2 free" [expr {100 * $total}] $free_total]
    # The corridor is sparse by plan, so only its upper bound holds.
    foreach {name lx ux} $plan(regions) {
        set share [expr {[dict get $used $name] / [dict get $free $name]}]
        set low [expr {[info exists plan(${name}_low)] ? $plan(${name}_low) : $plan(region_low)}]
        verdict [expr {$share >= $low && $share <= $plan(region_high)}] \
            [format "region %-10s x %6.1f to %6.1f, %.1f%% of %.0f um2 free" $name $lx $ux [expr {100 * $share}] [dict get $free $name]]
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The SI pins and scan outputs that a net reaches through buffers and
# inverters, which repair puts on scan paths as pairs. Repair also uses the
# kit's clock inverters (CKINVDC) there.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

if {$stage ne "floorplan"} {
    source flow/scan.tcl
    set fabric [scan_clock_flops fab_clk]
    set firsts {}
    foreach port {core_rst_n fab_rst_n} {
        lappend firsts {*}[scan_port_flops $port]
    }
    set flops [lmap inst [$block getInsts] { if {[scan_is_flop $inst]} { set inst } else continue }]
    set in_chain {}
    set lengths {core {} fabric {}}
    set broken 0
    set chains [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_FABRIC_CHAINS)}]
    for {set c 0} {$c < $chains} {incr c} {
        set group [expr {$c < $::env(SCAN_CORE_CHAINS) ? "core" : "fabric"}]
        set net [[$block findBTerm "scan_in\[$c\]"] getNet]
        set length 0
        set last ""
        set mixed 0
        while {1} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                puts "      chain $c splits or stops after $length flops"
                incr broken
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$c\]"} {
                    incr broken
                }
                break
            }
            if {[dict exists $in_chain [$item getName]]} {
                puts "      chain $c meets [$item getName] a second time"
                incr broken
                break
            }
            dict set in_chain [$item getName] $c
            set is_fabric [expr {[lsearch -exact $fabric $item] >= 0}]
            if {$is_fabric != ($group eq "fabric")} {
                incr mixed
            }
            incr length
            set last $item
            set net [[$item findITerm QN] getNet]
        }
        dict lappend lengths $group $length
        verdict [expr {$mixed == 0}] "chain $c ($group) holds $length flops, $mixed of the other clock"
        verdict [expr {$last ne "" && [lsearch -exact $firsts $last] < 0}] "chain $c does not end on a synchronizer's first stage"
    }
    verdict [expr {$broken == 0}] "$chains chains run from scan_in to scan_out ($broken broken)"
    verdict [expr {[dict size $in_chain] == [llength $flops]}] "[dict size $in_chain] of [llength $flops] flops on a chain"
    dict for {group list} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
        verdict [expr {$spread <= 1}] "$group chains balanced within $spread flop"
    }

    # The longest chain sets the shift time, so both domains share it.
    set all [concat {*}[dict values $lengths]]
    set longest [tcl::mathfunc::max {*}$all]
    set shortest [tcl::mathfunc::min {*}$all]
    verdict [expr {$shortest > 0 && $longest <= $plan(scan_balance) * $shortest}] \
        [format "longest chain %d flops, shortest %d (%.2f, at most %.2f)" $longest $shortest \
            [expr {$shortest > 0 ? double($longest) / $shortest : 0}] $plan(scan_balance)]

    # scan_en reaches its loads through a tree, not as one net.
    set widest 0
    foreach net [$block getNets] {
        if {[string match scan_en* [$net getName]]} {
            set widest [expr {max($widest, [llength [$net getITerms]])}]
        }
    }
    if {$stage eq "place"} {
        verdict [expr {$widest > 0 && $widest <= 32}] "scan_en tree, widest net $widest pins"
    } else {
        # Repair after the trees resizes and merges the tree's buffers against
        # slew and load, which sign-off judges; the port itself must still
        # drive buffers alone.
        set flops 0
        foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
            if {[scan_is_flop [$iterm getInst]]} {
                incr flops
            }
        }
        verdict [expr {$widest > 0 && $flops == 0}] "scan_en tree, widest net $widest pins, $flops flops on the port net"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
