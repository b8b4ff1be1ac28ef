# ==============================================================================
# hold_buffers.tcl                          hold buffers by endpoint class
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Pins that a net reaches through buffers and inverters
proc endpoints {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend found port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found sram
            } elseif {[is_buffer $inst]} {
                lappend nets [output_net $inst]
            } else {
                lappend found [[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# Whether a net is driven from an input port through buffers and inverters
proc from_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
    return 0
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set pins [lsort -unique [endpoints [output_net $inst]]]
    set input [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    if {$pins eq "SI"} {
        set class "SI"
    } elseif {$pins eq "D"} {
        set class [expr {[from_port $input] ? "D from a port" : "D internal"}]
    } elseif {$pins eq "sram"} {
        set class "SRAM input"
    } elseif {$pins eq "port"} {
        set class "output port"
    } elseif {![llength $pins]} {
        error "hold_buffers: [$inst getName] reaches no pin"
    } else {
        set class "shared with logic"
    }
    dict incr counts $class
}
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr instances
    }
}
foreach class [lsort [dict keys $counts]] {
    puts [format "hold_buffers: %-20s %6d" $class [dict get $counts $class]]
}
puts [format "hold_buffers: %-20s %6d of %d placed instances" total $total $instances]
