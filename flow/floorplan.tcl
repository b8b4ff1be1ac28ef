# ==============================================================================
# floorplan.tcl                             die, rows, macros and taps
# ==============================================================================

set flow_netlist $::env(SYNTH_NETLIST)
source flow/setup.tcl
source flow/plan.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die from the scan-inserted cell area
# ------------------------------------------------------------------------------

# Every flop becomes its SDFH twin after the floorplan, so the starting
# utilization counts the scan flop's area in its place.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [plan_area $master]}]
        continue
    }
    set scan [plan_scan_twin $master]
    if {$scan ne ""} {
        set master $scan
    }
    set cell_area [expr {$cell_area + [plan_area $master]}]
}

# The core is the cell area at the starting utilization plus the macros. The
# die is twice as wide as tall, so its height H solves
# (2H - 2m)(H - 2m) = core area for a core margin m. The corridor must still
# hold a ring macro with a fabric band above and below it.
set utilization $::env(CORE_UTILIZATION)
set margin      $::env(CORE_MARGIN)
set core_needed [expr {$cell_area / $utilization + $macro_area}]
set height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_needed))) / 4.0}]

set ring_master [[ord::get_db] findMaster fakeram_256x128]
set ring_height [plan_height $ring_master]
set least_height [expr {$ring_height + 2.0 * ($plan(halo) + $plan(band_depth)) + 2.0 * $margin}]
if {$height < $least_height} {
    puts "Floorplan: die height raised from [format %.2f $height] to [format %.2f $least_height] um for the corridor"
    set height $least_height
}

# Height on whole pairs of rows, width on whole sites.
set row_pitch [expr {2 * $plan(row_height)}]
set height [expr {round($height / $row_pitch) * $row_pitch}]

# The outline was frozen at RTL freeze. A later synthesis moves the cell area
# by a fraction of a percent, which can move the height above by a pair of
# rows (the 1.0 GHz netlist gave 124.74 um), so the die takes the frozen
# height, and the starting utilization is reported against it.
if {abs($height - $::env(DIE_HEIGHT)) > 1e-6} {
    puts [format "Floorplan: the cell area gives a die height of %.2f um, the frozen outline's %.2f um is kept" \
        $height $::env(DIE_HEIGHT)]
}
set height $::env(DIE_HEIGHT)
set width  [expr {2.0 * $height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
flow_layers

set core_width  [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set free_area   [expr {$core_width * $core_height - $macro_area}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * $cell_area / $free_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

plan_regions

# Scoreboard banks: two rows of two facing pairs. In each pair the west bank is
# mirrored, so both banks' pins face the logic channel between them.
set banks [plan_macros fakeregfile_128x64]
set bank_width  [plan_width  [[lindex $banks 0] getMaster]]
set bank_height [plan_height [[lindex $banks 0] getMaster]]
set array_height [expr {2 * $bank_height + $plan(channel)}]
set row_y [list \
    [expr {$plan(core_ly) + ($core_height - $array_height) / 2.0}] \
    [expr {$plan(core_ly) + ($core_height + $plan(channel)) / 2.0}]]

# The R0 bank of each pair moves east by under one period of the M3 and M5
# tracks, so that its pins sit among the tracks as its mirrored partner's do.
# At the plain channel width the router could not reach the R0 banks' pins
# and left 1,150 spacing faults and shorts on M4, all at those pin edges.
set pin_term [[[lindex $banks 0] getMaster] findMTerm {raddr_in[0]}]
set pin_box  [lindex [[lindex [$pin_term getMPins] 0] getGeometry] 0]
set pin_width [plan_microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
set step [expr {round(1000 * $plan(track_period))}]
set shift [expr {((-round(1000 * ($pin_width + $plan(channel)))) % $step + $step) % $step / 1000.0}]
puts [format "Floorplan: R0 scoreboard banks %.3f um east of the plain channel" $shift]

set index 0
foreach y $row_y {
    foreach pair {0 1} {
        set x [expr {$plan(scoreboard_lx) + $plan(halo) + $pair * 2 * ($bank_width + $plan(channel))}]
        foreach {dx orient} [list 0 MY [expr {$bank_width + $plan(channel) + $shift}] R0] {
            plan_place [lindex $banks $index] [expr {$x + $dx}] $y $orient
            incr index
        }
    }
}

# Ring banks back to back in the corridor, pins facing out.
set rings [plan_macros fakeram_256x128]
set ring_width [plan_width $ring_master]
set ring_y [expr {$plan(core_ly) + ($core_height - $ring_height) / 2.0}]
plan_place [lindex $rings 0] [expr {$plan(corridor_x) - $ring_width}] $ring_y R0
plan_place [lindex $rings 1] $plan(corridor_x) $ring_y MY

# Payload banks at the east side of the window region, pins facing west into
# the window logic, clear of the ring's pin edge.
set payloads [plan_macros fakeregfile_64x64]
set payload_width  [plan_width  [[lindex $payloads 0] getMaster]]
set payload_height [plan_height [[lindex $payloads 0] getMaster]]
set payload_x [expr {$plan(window_ux) - $plan(halo) - $payload_width}]
set payload_y [expr {$plan(core_ly) + ($core_height - 2 * $payload_height - $plan(channel)) / 2.0}]
plan_place [lindex $payloads 0] $payload_x $payload_y R0
plan_place [lindex $payloads 1] $payload_x [expr {$payload_y + $payload_height + $plan(channel)}] R0

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows are cut around every macro with its halo before the grid is built, so
# the followpin rails end with the rows.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $plan(halo) -halo_width_y $plan(halo)

flow_save 2_1_floorplan
