# ==============================================================================
# eco_functional.tcl                        functional ECO on the routed block
# ==============================================================================

set flow_input $::env(ECO_START)
set clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: cell $inst_name of the patch is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin drives no net"
    }
    return $net
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# Names of the patch's synthesis gates and nets can clash with those of the
# start database, which came from another synthesis run.
proc new_net {name} {
    set net [$::block findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$name]
        $net setSigType SIGNAL
    }
    return $net
}

global_route -start_incremental

set new_cells {}
foreach gate $eco_gates {
    lassign $gate name cell connections
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "eco: no master $cell"
    }
    set inst [odb::dbInst_create $block $master eco_$name]
    dict set new_cells $name $inst
}

# A new gate starts at the mean of what it connects to, found by relaxation
# over the new nets, so that it reads the nearest copy of a buffered net.
set places {}
set neighbours {}
set net_members {}
foreach gate $eco_gates {
    lassign $gate name cell connections
    foreach connection $connections {
        if {[lindex $connection 1] eq "new"} {
            dict lappend net_members [lindex $connection 2] [list gate $name]
        } else {
            dict lappend neighbours $name [location [$block findInst [lindex $connection 2]]]
        }
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin kind net_name
    if {$kind eq "new"} {
        dict lappend net_members $net_name [list fixed [location [$block findInst $inst_name]]]
    }
}
foreach gate $eco_gates {
    dict set places [lindex $gate 0] {124200 62100}
}
for {set round 0} {$round < 30} {incr round} {
    foreach gate $eco_gates {
        lassign $gate name cell connections
        set points {}
        if {[dict exists $neighbours $name]} {
            set points [dict get $neighbours $name]
        }
        foreach connection $connections {
            if {[lindex $connection 1] ne "new"} {
                continue
            }
            foreach member [dict get $net_members [lindex $connection 2]] {
                lassign $member kind what
                if {$kind eq "fixed"} {
                    lappend points $what
                } elseif {$what ne $name} {
                    lappend points [dict get $places $what]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}

# The copies of a net behind the layout's buffers carry the same value
proc nearest_copy {net point} {
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [location [$iterm getInst]] x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $best
}

set touched {}
foreach gate $eco_gates {
    lassign $gate name cell connections
    set inst [dict get $new_cells $name]
    foreach connection $connections {
        set pin [lindex $connection 0]
        if {[lindex $connection 1] eq "new"} {
            set net [new_net [lindex $connection 2]]
        } else {
            set net [nearest_copy [driver_net [lindex $connection 2] [lindex $connection 3]] [dict get $places $name]]
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lassign [dict get $places $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Registers onto their new cones
# ------------------------------------------------------------------------------

set released {}
foreach endpoint $eco_endpoints {
    set inst [$block findInst [lindex $endpoint 0]]
    set iterm [$inst findITerm [lindex $endpoint 1]]
    if {[lindex $endpoint 2] eq "new"} {
        set net [new_net [lindex $endpoint 3]]
    } else {
        set net [nearest_copy [driver_net [lindex $endpoint 3] [lindex $endpoint 4]] [location $inst]]
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        continue
    }
    $iterm disconnect
    $iterm connect $net
    lappend released [$old getName]
    dict set touched [$net getName] 1
    dict set touched [$old getName] 1
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# Gates, repair buffers and hold buffers whose outputs no longer reach a load
# go, back from the registers' old data nets. Registers, macros and ports stay.
set swept {}
set queue $released
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[net_loads [$iterm getNet]] > 0} {
                set live 1
            }
        } else {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$live} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    set inputs [lsort -unique $inputs]
    foreach input $inputs {
        dict set touched $input 1
        lappend queue $input
    }
}

set missing {}
foreach name $eco_swept {
    if {[lsearch -exact $swept $name] < 0} {
        lappend missing $name
    }
}
puts "ECO: [dict size $new_cells] cells added, [llength $swept] swept,\
    [llength $missing] of the patch's [llength $eco_swept] swept gates left in place"
if {[llength $missing]} {
    puts "ECO: left in place: [lrange $missing 0 9]"
}
set channel [open $build/6_eco_swept.txt w]
puts $channel [join $swept \n]
close $channel

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Fill and decap cells give way in a window around each new cell, and every
# start cell is locked, so only the new cells move.
set window_x 3000
set window_y 810
set windows {}
foreach {name inst} $new_cells {
    lassign [dict get $places $name] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
}
set cleared 0
foreach fill [$block getInsts] {
    if {![is_fill $fill]} {
        continue
    }
    set bbox [$fill getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set x1 [$bbox xMax]
    set y1 [$bbox yMax]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
            odb::dbInst_destroy $fill
            incr cleared
            break
        }
    }
}
puts "ECO: $cleared fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [string range [$inst getName] 4 end]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Every net whose pins changed is routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [dict size $touched] nets with changed pins, $rerouted of them had wires"

# The incremental route writes its overflow to the congestion report, which
# stays empty or unwritten on a clean route.
set congestion $build/6_eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set markers 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "Route: $markers overflow markers in [file tail $congestion]"
if {$markers > $::env(ROUTE_OVERFLOW_ALLOWED)} {
    error "eco: incremental global route left $markers overflow markers, see $congestion"
}

filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
flow_save 6_eco_placed

# Centres of the new cells, for the DRC windows that must be checked
set units [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $build/6_eco_cells.csv w]
puts $channel "cell,x_um,y_um"
foreach {name inst} $new_cells {
    lassign [location $inst] x y
    puts $channel [format "%s,%.3f,%.3f" [$inst getName] [expr {$x / $units}] [expr {$y / $units}]]
}
close $channel

set drc_report $build/6_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $build/6_final.odb
write_def $build/6_final.def

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
flow_report 6_final

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "ECO: $markers router violations"
if {$markers > 0} {
    error "eco: $markers router violations"
}
