# ==============================================================================
# cts.tcl                                   clock trees and timing repair
# ==============================================================================

set flow_input $::env(FLOW_BUILD)/3_place.odb
source flow/setup.tcl
source flow/plan.tcl
source flow/scan.tcl
plan_regions

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc location_um {iterm} {
    set box [$iterm getBBox]
    list [plan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [plan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets behind the clock gates that a net reaches, as one list for each depth
# of gating, the nets right behind the first gates first.
proc gated_levels {net} {
    set levels {}
    set nets [list $net]
    while {1} {
        set level {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_clock_gate $inst]} {
                    continue
                }
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL"} {
                    lappend level $gated
                }
            }
        }
        if {![llength $level]} {
            return $levels
        }
        lappend levels $level
        set nets $level
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops around them. Each macro clock pin sits behind a clock gate of its
# wrapper, so those gates leave the clock here and join the register tree
# once it is built.
proc is_sram_gate {inst} {
    if {![is_clock_gate $inst]} {
        return 0
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return 0
    }
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

set sram_gates {}
foreach iterm [[port_net core_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        error "cts: [[$iterm getInst] getName] is clocked without its gate"
    }
    if {[$iterm isInputSignal] && [is_sram_gate [$iterm getInst]]} {
        lappend sram_gates $iterm
    }
}
foreach iterm $sram_gates {
    $iterm disconnect
}
puts "Clock: [llength $sram_gates] SRAM clock gates held off the tree"

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------

# The port sits on the north edge beside the corridor, west of the middle. An
# entry buffer under it feeds the tap buffer at the centre of the west half
# directly, and the tap at the centre of the east half through a repeater at
# the middle of the die. The west half holds the scoreboard's deeper gating,
# and through the middle its arm doubled back and came out up to 25 ps later
# than the east, which then got delay buffers and a latest flop at 366 ps.
proc trunk_buffer {master name x y input loads} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell   BUFx12f_ASAP7_75t_L

set middle_x [expr {($plan(core_lx) + $plan(core_ux)) / 2.0}]
set middle_y [expr {($plan(core_ly) + $plan(core_uy)) / 2.0}]
set west_x   [expr {($plan(core_lx) + $middle_x) / 2.0}]
set east_x   [expr {($middle_x + $plan(core_ux)) / 2.0}]
lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] pin_box
set port_x [plan_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set sinks [loads [port_net core_clk]]
set trunk [trunk_buffer $trunk_cell core_clk_entry $port_x [expr {$plan(core_uy) - 1.0}] [port_net core_clk] $sinks]
set arms  [trunk_buffer $trunk_cell core_clk_split $middle_x $middle_y $trunk [loads $trunk]]

set west_sinks {}
set east_sinks {}
foreach iterm [loads $arms] {
    if {[lindex [location_um $iterm] 0] < $middle_x} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
set taps [list \
    [trunk_buffer $tap_cell core_clk_west $west_x $middle_y $trunk $west_sinks] \
    [trunk_buffer $tap_cell core_clk_east $east_x $middle_y $arms $east_sinks]]
puts [format "Clock: trunk from x %.1f, taps at x %.1f and %.1f, y %.1f um, with %d and %d sinks" \
    $port_x $west_x $east_x $middle_y [llength $west_sinks] [llength $east_sinks]]

# The trunk buffers go to legal sites before the trees are built from them.
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each net behind a clock gate gets its own tree, or its gate would drive all
# its flops. The trees are built from the deepest gates up, so that every
# level sees the latency behind the gates it feeds and balances against it;
# built in one call, the gated branches came out about 120 ps late. The
# trees behind the gates span a few rows and take no wider rule: their root
# nets with one took two tracks each across the in-flight rows, and left a
# gcell edge there two tracks over after timing repair.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc build_trees {clock roots arguments} {
    global buffers
    set levels {}
    foreach root $roots {
        set index 0
        foreach level [gated_levels $root] {
            dict lappend levels $index {*}$level
            incr index
        }
    }
    foreach index [lsort -integer -decreasing [dict keys $levels]] {
        set nets [dict get $levels $index]
        puts "Clock: $clock gate level [expr {$index + 1}], [llength $nets] nets"
        clock_tree_synthesis -clk_nets [lmap net $nets { $net getName }] \
            -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none {*}$arguments
    }
    puts "Clock: $clock roots, [llength $roots] nets"
    clock_tree_synthesis -clk_nets [lmap net $roots { $net getName }] \
        -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L {*}$arguments
}

build_trees fab_clk [list [port_net fab_clk]] $::env(CTS_ARGS_FABRIC)
build_trees core_clk $taps $::env(CTS_ARGS_CORE)

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaf nets that the taps reach through buffers alone, with the flops on them.
set ungated {}
set nets $taps
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            lappend ungated [list {*}[location_um $iterm] $net]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend nets $out
            }
        }
    }
}

# An SRAM clock pin loads a net like some fifty flops, so its gate drives a
# twin of the leaf buffer of the nearest ungated flop, placed at the pin. The
# gate takes its clock one level above that leaf buffer, so that gate and
# buffer together come about where the leaf buffer does.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set index 0
foreach gate_pin $sram_gates {
    set gate [$gate_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    lassign [location_um [lindex $pins 0]] x y
    set best_distance 1e9
    foreach flop $ungated {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set leaf $net
        }
    }
    set leaf_driver [driver_of $leaf]
    set parent [[$leaf_driver findITerm A] getNet]
    set source $parent
    set parent_driver [driver_of $parent]
    if {$parent_driver ne "" && [regexp {^(BUF|INV)} [[$parent_driver getMaster] getName]]} {
        set source [[$parent_driver findITerm A] getNet]
    }
    $gate_pin connect $source
    trunk_buffer [[$leaf_driver getMaster] getName] sram_clock_$index $x $y $gated $pins
    puts [format "Clock: %s on %s, beside %s" [$gate getName] [$source getName] [$leaf getName]]
    incr index
}
detailed_placement

# ------------------------------------------------------------------------------
# Balance of the halves
# ------------------------------------------------------------------------------

# Mean latency at the slow corner of the flops behind each tap, midway between
# early and late arrival.
proc half_latency {side} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set x [plan_microns [lindex [$inst getLocation] 0]]
        if {($side eq "west") == ($x < $::middle_x)} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    expr {$sum / $count}
}

# The halves differ in sinks, gating depth and arm length, so the early arm
# gets delay buffers until the means are within half a buffer. A
# BUFx6f on an arm adds about 15 ps here; a tighter bound made the loop add
# buffers to both arms in turn and raise the insertion delay by 30 ps.
estimate_parasitics -placement
set west [half_latency west]
set east [half_latency east]
puts [format "Clock: mean latency west %.1f ps, east %.1f ps" $west $east]
set index 0
while {abs($east - $west) > 8.0 && $index < 4} {
    set early_side [expr {$east > $west ? "west" : "east"}]
    set tap [lindex $taps [expr {$early_side eq "west" ? 0 : 1}]]
    set tap_driver [lindex [lmap other [$tap getITerms] { if {[$other isOutputSignal]} { $other getInst } else continue }] 0]
    set arm_input [$tap_driver findITerm A]
    lassign [location_um $arm_input] x y
    trunk_buffer BUFx6f_ASAP7_75t_L core_clk_${early_side}_delay_$index $x [expr {$y + 1.0}] [$arm_input getNet] [list $arm_input]
    detailed_placement
    estimate_parasitics -placement
    set west [half_latency west]
    set east [half_latency east]
    puts [format "Clock: delay buffer on the %s arm, mean latency west %.1f ps, east %.1f ps" $early_side $west $east]
    incr index
}

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

# The tree builder keeps the same number of levels on every branch, so a leaf
# of a few flops at the end of a short branch can hang behind a buffer that
# drives that leaf buffer alone. On a trial layout four flops came 8 ps later
# than any other for that reason. Such a buffer is taken out where it feeds
# the latest flop, while the core skew is over 38 ps, 2 ps inside the target.
proc core_latencies {} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
            lappend found [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        }
    }
    lsort -real -index 0 $found
}

set index 0
while {$index < 4} {
    set times [core_latencies]
    set skew [expr {[lindex $times end 0] - [lindex $times 0 0]}]
    if {$skew <= 38.0} {
        break
    }
    set name [string range [lindex $times end 1] 0 end-4]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        puts "Clock: core skew $skew ps, latest flop $name not found"
        break
    }
    set latest [$inst findITerm CLK]
    set leaf_driver [driver_of [$latest getNet]]
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
        break
    }
    set feeder [driver_of [[$leaf_driver findITerm A] getNet]]
    if {$feeder eq "" || ![string match BUF* [[$feeder getMaster] getName]]} {
        break
    }
    set fed [[$feeder findITerm Y] getNet]
    if {[llength [lmap iterm [$fed getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] != 1} {
        break
    }
    set upstream [[$feeder findITerm A] getNet]
    [$leaf_driver findITerm A] disconnect
    [$leaf_driver findITerm A] connect $upstream
    puts [format "Clock: core skew %.1f ps, %s taken out ahead of %s" $skew [$feeder getName] [$leaf_driver getName]]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $fed
    estimate_parasitics -placement
    incr index
}

# ------------------------------------------------------------------------------
# Early branches
# ------------------------------------------------------------------------------

# The tree builder balances each gated tree on its own and the tree above
# against the gates' clock pins, so a gate whose tree is shallow (a scoreboard
# queue entry: one gate, two levels, some twenty flops) brings all its flops
# in up to 20 ps ahead of the rest. Such a branch gets one delay buffer at its
# input, a twin of the branch's first buffer or a small buffer ahead of a
# gate: the branch nearest the tap whose flops all come before the window and
# whose latest flop stays inside it with a buffer's delay to spare. A branch
# that still ends after the window with its buffer loses it again. The
# window is 34 ps, 6 ps inside the plan's 40, for the moves of the repair and
# legalization that follow. Its upper edge is the latest flop as the tree
# stands, so no flop comes later than before.
proc tree_pin {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc flop_of {pin} {
    set name [string range $pin 0 end-4]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Earliest and latest flop behind each tree cell below the taps, by cell name.
proc branch_spans {times tap_names} {
    set spans {}
    foreach entry $times {
        lassign $entry time pin
        set inst [flop_of $pin]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && [lsearch -exact $tap_names [$net getName]] < 0} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set name [$driver getName]
            if {[dict exists $spans $name]} {
                lassign [dict get $spans $name] first last
                dict set spans $name [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
            } else {
                dict set spans $name [list $time $time]
            }
            set input [tree_pin $driver {A CLK}]
            if {$input eq "" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return $spans
}

# Input pins of the branches below a net that take a delay buffer.
proc early_branches {net spans low high delay} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![dict exists $spans [$inst getName]]} {
            continue
        }
        lassign [dict get $spans [$inst getName]] first last
        if {$first >= $low} {
            continue
        }
        if {$last + $delay <= $high && [lsearch -exact $::trim_refused [$inst getName]] < 0} {
            lappend found $iterm
            continue
        }
        set output [tree_pin $inst {Y GCLK}]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[early_branches [$output getNet] $spans $low $high $delay]
        }
    }
    return $found
}

set trim_window 34.0
set trim_delay  16.0
set tap_names [lmap net $taps { $net getName }]
set times [core_latencies]
set high [lindex $times end 0]
set trimmed 0
set trim_refused {}
for {set round 0} {$round < 3} {incr round} {
    set skew [expr {[lindex $times end 0] - [lindex $times 0 0]}]
    if {$skew <= $trim_window} {
        break
    }
    set low [expr {$high - $trim_window}]
    set spans [branch_spans $times $tap_names]
    set pins {}
    foreach tap $taps {
        lappend pins {*}[early_branches $tap $spans $low $high $trim_delay]
    }
    if {![llength $pins]} {
        break
    }
    set added {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        set master [expr {[is_clock_gate $inst] ? "BUFx4_ASAP7_75t_L" : [[$inst getMaster] getName]}]
        lassign [$inst getLocation] x y
        set net [trunk_buffer $master core_clk_trim_$trimmed [plan_microns $x] [plan_microns $y] [$iterm getNet] [list $iterm]]
        lappend added [list [$inst getName] $net $iterm]
        incr trimmed
    }
    detailed_placement
    estimate_parasitics -placement
    set times [core_latencies]

    # A delay buffer whose branch now ends after the window is taken out.
    set spans [branch_spans $times $tap_names]
    set removed 0
    foreach entry $added {
        lassign $entry name net iterm
        if {[lindex [dict get $spans $name] 1] <= $high + 0.5} {
            continue
        }
        set buffer [driver_of $net]
        set upstream [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend trim_refused $name
        incr removed
    }
    if {$removed} {
        estimate_parasitics -placement
        set times [core_latencies]
    }
    puts [format "Clock: %d early branches delayed, %d of them taken back, core latency %.1f to %.1f ps, skew %.1f ps" \
        [llength $pins] $removed [lindex $times 0 0] [lindex $times end 0] [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
}

# ------------------------------------------------------------------------------
# Clock buffer spacing
# ------------------------------------------------------------------------------

# Clock buffers switch every cycle and the tree builder packs a cluster's
# buffers side by side, which made a west leaf buffer the worst point of VDD
# in the virus run. Each clock buffer keeps a few free sites on both sides.
set clock_buffers [lmap inst [$block getInsts] {
    if {[regexp {^(clkbuf_|core_clk_|sram_clock_)} [$inst getName]]} { $inst getName } else continue
}]
lappend clock_buffers {*}[lmap iterm $sram_gates { [$iterm getInst] getName }]
set_placement_padding -instances [get_cells $clock_buffers] -left $plan(clock_padding) -right $plan(clock_padding)
detailed_placement
puts "Clock: [llength $clock_buffers] clock buffers spaced by $plan(clock_padding) sites"

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# Stitched by location before the tree, chain neighbours sat on different
# gated branches and some 2,000 SI pins needed hold buffers. The chains are
# stitched again in the order of a walk through each tree, and cut into
# chains of equal length in each domain.
set chain_count [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_FABRIC_CHAINS)}]
scan_unstitch $chain_count
set firsts {}
foreach port {core_rst_n fab_rst_n} {
    lappend firsts {*}[scan_port_flops $port]
}
set number 0
foreach {port count} [list core_clk $::env(SCAN_CORE_CHAINS) fab_clk $::env(SCAN_FABRIC_CHAINS)] {
    foreach chain [scan_cut [scan_tree_order $port] $count] {
        scan_stitch $number [scan_clear_end $chain $firsts] [scan_chain_start $number]
        puts "Scan: chain $number holds [llength $chain] flops"
        incr number
    }
}

flow_save 4_1_cts_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
flow_report 4_cts_before_repair

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_repair_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Scan shift paths are masked by the functional case analysis on scan_en.
# Freed, the chains' SI pins get their hold repair against the same tree.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_report 4_cts

flow_save 4_cts
