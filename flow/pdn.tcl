# ==============================================================================
# pdn.tcl                                   power grid and supply bumps
# ==============================================================================

# The planned grid, without the changes that the IR maps called for, is
# built on the final database for the map before them.
if {![info exists flow_input]} {
    set flow_input $::env(FLOW_BUILD)/2_2_pins.odb
}
if {![info exists grid_variant]} {
    set grid_variant final
}
set planned [expr {$grid_variant eq "planned"}]
source flow/setup.tcl
source flow/plan.tcl

set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Straps of one net repeat every pitch, the other net half a pitch on. On M8
# and M9 the straps are 2 um wide, the deck's widest, with its 1 um spacing
# between wide straps, and the 6 um pitch puts two or three straps of each
# net under every 16 um bump.
#
# The drop at 1.0 GHz comes from the current that crosses 60 to 75 um of
# grid from the nearest VDD bumps to the north-west scoreboard rows. Every
# layer carries part of it, so M7 straps repeat every 2.7 um, and VDD straps
# on M6 as well west of the ring banks (below).
set wide      [expr {$planned ? 1.6 : 2.0}]
set top_pitch [expr {$planned ? 5.4 : 6.0}]
set m6_pitch  5.4
set m7_pitch  [expr {$planned ? 10.8 : 2.7}]
proc strap_spacing {pitch width} {
    format %.3f [expr {$pitch / 2 - $width}]
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [strap_spacing $m6_pitch 0.288] -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [strap_spacing $m7_pitch 0.544] -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $wide -spacing [strap_spacing $top_pitch $wide] -pitch $top_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $wide -spacing [strap_spacing $top_pitch $wide] -pitch $top_pitch -offset 1.0

# Cut pitches above M6 keep the via arrays apart by the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The register-file banks draw their current through thin M4 supply stripes,
# so M5 straps over them stand four times as dense as in the core. Without
# them a scoreboard bank's point of current lay 7 mV below its other pins,
# and with them over the scoreboard banks alone a payload bank became the
# worst point of VSS. The ring banks keep the core's M5, whose tracks the
# pass-through bus needs. The core's M7 straps cross the banks at the same
# 2.7 um as the macro grid's once did. Both on one die, they stood out of
# step at the banks' halos, where a core via on M7 met a bank's strap of the
# other net (3 router shorts at scoreboard bank 3).
if {!$planned} {
    define_pdn_grid -name register_banks -voltage_domains CORE -macro \
        -cells {fakeregfile_128x64 fakeregfile_64x64} \
        -orient {R0 MY MX R180} -halo [list $plan(halo) $plan(halo) $plan(halo) $plan(halo)]
    add_pdn_stripe -grid register_banks -layer M5 -width 0.12  -spacing 0.555 -pitch 1.35 -offset 0.3
    add_pdn_connect -grid register_banks -layers {M4 M5}
    add_pdn_connect -grid register_banks -layers {M5 M6}
    add_pdn_connect -grid register_banks -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid register_banks -layers {M7 M8} -cut_pitch {0.078 0.078}
}

# Every other macro's supply pins run on M4 and join the M5 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo [list $plan(halo) $plan(halo) $plan(halo) $plan(halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# West M6 straps
# ------------------------------------------------------------------------------

# West of the ring banks every VDD strap on M6 gets a twin 1.35 um to the
# south, with twins of its vias to M5 and M7, so that VDD straps there repeat
# every 2.7 um. M6 is the only horizontal layer beside M8 that carries the
# current west to the scoreboard, and it does more for the drop than M7. VSS
# stays within the bar without twins, and twins of both nets left 99 router
# faults over the scoreboard banks, where M6 reaches the banks' pins. Over
# the ring banks M6 is the only horizontal signal layer, so the twins stop
# 2 um short of the westmost ring bank.
if {!$planned} {
    set units [$block getDbUnitsPerMicron]
    set shift [expr {round(1.35 * $units)}]
    set west_limit [[$block getBBox] xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set west_limit [expr {min($west_limit, [[$inst getBBox] xMin] - 2 * $units)}]
        }
    }
    set core_ly [[$block getCoreArea] yMin]
    set twins 0
    foreach swire [[$block findNet VDD] getSWires] {
        set rows {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
                if {$pair in {{M5 M6} {M6 M7}} && [$box xMax] <= $west_limit} {
                    lappend vias [list $via {*}[$box getViaXY]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY] && [$box xMin] < $west_limit
                      && [$box yMin] - $shift >= $core_ly} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $shift}] \
                    [expr {min([$box xMax], $west_limit)}] [expr {[$box yMax] - $shift}] STRIPE
                dict set rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
                incr twins
            }
        }
        foreach entry $vias {
            lassign $entry via x y
            if {[dict exists $rows $y]} {
                odb::dbSBox_create $swire $via $x [expr {$y - $shift}] STRIPE
            }
        }
    }
    puts [format "Grid: %d VDD twin straps on M6 west of x %.1f um" $twins [expr {$west_limit / double($units)}]]
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# A 50 um array of 16 um pads from the die's lower-left corner, VDD where the
# sum of the indexes is even, each wholly inside the die. The grid is fed
# where a pad covers an M9 strap of its own net, at points 1.8 um apart along
# the whole overlap, as the pad joins the strap over its full length; the
# thin M9 spreads a single point's current poorly.
set die    [$block getDieArea]
set die_ux [plan_microns [$die xMax]]
set die_uy [plan_microns [$die yMax]]
set pad    16.0

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $name [list \
                [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [plan_microns [$box yMin]] [plan_microns [$box yMax]]]
        }
    }
}

set bumps [open $build/bumps.csv w]
set sources [open $build/power_sources.toml w]
puts $bumps "net,x_um,y_um,pad_um"
set points {VDD {} VSS {}}
for {set i 0} {25.0 + 50.0 * $i + $pad / 2 <= $die_ux} {incr i} {
    for {set j 0} {25.0 + 50.0 * $j + $pad / 2 <= $die_uy} {incr j} {
        set x [expr {25.0 + 50.0 * $i}]
        set y [expr {25.0 + 50.0 * $j}]
        set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        puts $bumps [format "%s,%.3f,%.3f,%.1f" $name $x $y $pad]
        set covered 0
        foreach strap [dict get $straps $name] {
            lassign $strap strap_x strap_ly strap_uy
            if {abs($strap_x - $x) > ($pad - $wide) / 2 || $strap_ly > $y - $pad / 2 || $strap_uy < $y + $pad / 2} {
                continue
            }
            set offsets [expr {$planned ? {-6.0 0.0 6.0} : {-7.2 -5.4 -3.6 -1.8 0.0 1.8 3.6 5.4 7.2}}]
            foreach dy $offsets {
                dict lappend points $name [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
            }
            incr covered
        }
        if {!$covered} {
            error "pdn: bump at $x $y covers no $name strap"
        }
    }
}
close $bumps
dict for {name list} $points {
    puts $sources "sources.$name = \[[join $list {, }]\]"
}
close $sources

if {[info exists grid_output]} {
    write_def $grid_output
} else {
    flow_save 2_3_pdn
}
