# ==============================================================================
# plan.tcl                                  floorplan settings and regions
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

array set plan {
    row_height      0.27
    halo            2.0
    channel         10.0
    track_period    0.144
    link_width      12.0
    corridor_strip  2.3
    band_width      80.0
    band_depth      5.0
    band_fill       0.55
    select_width    8.0
    select_height   40.0
    clock_padding   4
    scan_stripe     5.0
    scan_balance    1.10
    link_fill       0.46
    window_fill     0.54
    channel_fill    0.50
    back_fill       0.50
    region_low      0.50
    region_high     0.60
    corridor_low    0.0
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc plan_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plan_width {master} {
    plan_microns [$master getWidth]
}

proc plan_height {master} {
    plan_microns [$master getHeight]
}

proc plan_area {master} {
    expr {[plan_width $master] * [plan_height $master]}
}

# The SDFH flop that replaces a plain DFFHQN flop, or nothing.
proc plan_scan_twin {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return ""
    }
    [ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt
}

# Instances of one macro, in the order of their names.
proc plan_macros {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "plan: no instance of $name"
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc plan_place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Region edges from west to east, from the core box and the macro sizes.
proc plan_regions {} {
    global plan
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set plan(core_lx) [plan_microns [$core xMin]]
    set plan(core_ly) [plan_microns [$core yMin]]
    set plan(core_ux) [plan_microns [$core xMax]]
    set plan(core_uy) [plan_microns [$core yMax]]

    set bank [plan_width [$db findMaster fakeregfile_128x64]]
    set ring [plan_width [$db findMaster fakeram_256x128]]

    set plan(west_ux)       [expr {$plan(core_lx) + $plan(link_width)}]
    set plan(scoreboard_lx) $plan(west_ux)
    set plan(scoreboard_ux) [expr {$plan(scoreboard_lx) + 4 * $bank + 3 * $plan(channel) + 2 * $plan(halo)}]
    set plan(corridor_lx)   $plan(scoreboard_ux)
    set plan(corridor_ux)   [expr {$plan(corridor_lx) + 2 * ($ring + $plan(halo) + $plan(corridor_strip))}]
    set plan(corridor_x)    [expr {($plan(corridor_lx) + $plan(corridor_ux)) / 2.0}]
    set plan(east_lx)       [expr {$plan(core_ux) - $plan(link_width)}]
    set plan(window_lx)     $plan(corridor_ux)
    set plan(window_ux)     $plan(east_lx)

    set plan(band_lx) [expr {$plan(corridor_x) - $plan(band_width) / 2.0}]
    set plan(band_ux) [expr {$plan(corridor_x) + $plan(band_width) / 2.0}]

    set plan(regions) [list \
        west       $plan(core_lx)       $plan(west_ux) \
        scoreboard $plan(scoreboard_lx) $plan(scoreboard_ux) \
        corridor   $plan(corridor_lx)   $plan(corridor_ux) \
        window     $plan(window_lx)     $plan(window_ux) \
        east       $plan(east_lx)       $plan(core_ux)]
}
