# ==============================================================================
# scan.tcl                                  scan flops, chains and enable tree
# ==============================================================================

proc scan_is_flop {inst} {
    regexp {^SDFH} [[$inst getMaster] getName]
}

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    $bterm getNet
}

proc scan_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Each plain flop is replaced by its SDFH twin under the same name, since the
# database swaps only masters with equal pin counts. D, CLK and QN keep their
# nets and the scan enable joins scan_en.
proc scan_swap {} {
    set block   [ord::get_db_block]
    set enable  [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [plan_scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "Scan: $swapped flops swapped to SDFH"
    return $swapped
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# Flops clocked from a clock port, through clock gates, buffers and inverters.
proc scan_clock_flops {port} {
    set found {}
    set nets [list [scan_port_net $port]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[scan_is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
                continue
            }
            set output [scan_output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Flops whose D pin a port reaches through buffers and inverters alone, or
# that reach a port so.
proc scan_port_flops {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set found {}
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[scan_is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[scan_output_iterm $inst] getNet]
                }
            }
        }
        return $found
    }
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[scan_is_flop $driver]} {
            return [list $driver]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Order flops along horizontal stripes, west to east and back, and cut the
# order into count chains whose lengths differ by one flop at most.
proc scan_order {flops count stripe} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($stripe * $units))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    set total [llength $sorted]
    set chains {}
    set start 0
    for {set c 0} {$c < $count} {incr c} {
        set length [expr {$total / $count + ($c < $total % $count ? 1 : 0)}]
        lappend chains [lmap entry [lrange $sorted $start [expr {$start + $length - 1}]] { lindex $entry 3 }]
        incr start $length
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, so such a flop trades
# places with the one before it.
proc scan_clear_end {chain firsts} {
    for {set back 1} {$back < [llength $chain]} {incr back} {
        set last [lindex $chain end]
        if {[lsearch -exact $firsts $last] < 0} {
            return $chain
        }
        set other [expr {[llength $chain] - 1 - $back}]
        set earlier [lindex $chain $other]
        set chain [lreplace $chain $other $other $last]
        set chain [lreplace $chain end end $earlier]
    }
    error "scan: chain holds only synchronizer first stages"
}

proc scan_stitch {number chain {start ""}} {
    set block [ord::get_db_block]
    set previous $start
    if {$previous eq ""} {
        set previous [scan_port_net "scan_in\[$number\]"]
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${number}_[$inst getName]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low through a buffer; that buffer now takes the
    # end of the chain and the tie goes when nothing else reads it.
    set out_net [scan_port_net "scan_out\[$number\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$number"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        [$driver findITerm Y] connect $out_net
    }
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}

# ------------------------------------------------------------------------------
# Enable tree
# ------------------------------------------------------------------------------

# Split points {x y item} by the median of the wider side until each group
# holds no more than limit.
proc scan_clusters {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $wide $points]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [scan_clusters [lrange $sorted $half end] $limit]
}

proc scan_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Buffers scan_en by location, leaves first, until one root buffer drives
# the tree from the port.
proc scan_enable_tree {leaf_limit branch_limit} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set port  [scan_port_net scan_en]
    set points [lmap iterm [$port getITerms] { scan_point $iterm }]
    set level 0
    set limit $leaf_limit
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    while {1} {
        set master [$db findMaster [lindex $sizes [expr {min($level, 2)}]]]
        set next {}
        set index 0
        foreach group [scan_clusters $points $limit] {
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $port
            lappend next [scan_point [$buffer findITerm A]]
            incr index
        }
        puts "Scan: enable tree level $level has $index buffers"
        if {$index == 1} {
            break
        }
        set points $next
        set limit $branch_limit
        incr level
    }
}

# ------------------------------------------------------------------------------
# Chains by clock tree
# ------------------------------------------------------------------------------

proc scan_location {inst} {
    $inst getLocation
}

proc scan_nearest {items position} {
    lassign $position x y
    set best ""
    set best_distance ""
    foreach item $items {
        lassign [lindex $item 0] item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

# Walks a clock net depth first: its own flops nearest first, then the
# branches below its buffers and gates, nearest driver first. Chain
# neighbours then share a leaf, or the deepest branch that two leaves share,
# so the common clock path leaves them little skew and derate to cover.
proc scan_walk {net order_name position_name} {
    upvar $order_name order $position_name position
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[scan_is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [list [scan_location $inst] $inst]
            }
            continue
        }
        set output [scan_output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend branches [list [scan_location $inst] [$output getNet]]
        }
    }
    while {[llength $flops]} {
        set next [scan_nearest $flops $position]
        set flops [lsearch -all -inline -not -exact $flops $next]
        lappend order [lindex $next 1]
        set position [lindex $next 0]
    }
    while {[llength $branches]} {
        set next [scan_nearest $branches $position]
        set branches [lsearch -all -inline -not -exact $branches $next]
        scan_walk [lindex $next 1] order position
    }
}

proc scan_tree_order {port} {
    set order {}
    set position [scan_location [lindex [lmap iterm [[scan_port_net $port] getITerms] { $iterm getInst }] 0]]
    scan_walk [scan_port_net $port] order position
    return $order
}

# Cuts an order into count chains whose lengths differ by one flop at most.
proc scan_cut {order count} {
    set total [llength $order]
    set chains {}
    set start 0
    for {set c 0} {$c < $count} {incr c} {
        set length [expr {$total / $count + ($c < $total % $count ? 1 : 0)}]
        lappend chains [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $chains
}

# Takes every SI pin and scan output off its net, then removes the buffers
# and chain nets that served the old order alone. Port buffers stay.
proc scan_unstitch {count} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} {
            continue
        }
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            lappend touched [[$pin getNet] getName]
            $pin disconnect
        }
    }
    for {set c 0} {$c < $count} {incr c} {
        set driver [scan_port_driver "scan_out\[$c\]"]
        set pin [$driver findITerm A]
        if {[$pin getNet] ne "NULL"} {
            lappend touched [[$pin getNet] getName]
            $pin disconnect
        }
    }
    set removed 0
    while {[llength $touched]} {
        set touched [lassign $touched name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL" && [llength [$input getBTerms]]} {
                continue
            }
            if {$input ne "NULL"} {
                lappend touched [$input getName]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    puts "Scan: old chains taken off, $removed buffers removed"
}

proc scan_port_driver {name} {
    foreach iterm [[scan_port_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "scan: nothing drives $name"
}

# The chain starts behind the port's input buffer where there is one.
proc scan_chain_start {number} {
    set net [scan_port_net "scan_in\[$number\]"]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                return $output
            }
        }
    }
    return $net
}
