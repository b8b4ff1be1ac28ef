# ==============================================================================
# critical_paths.tcl                        worst paths of a sign-off run
# ==============================================================================

set run [file normalize $::env(PATHS_RUN)]
set script [file normalize [info script]]
set setup_corner SS
set hold_corner FF
set clocks {core_clk fab_clk}
set path_count 10
set group_count 5

# Architecture loops of the functional mode: name, then {from to} pairs of
# register name patterns, or ports in the place of the registers at the end.
# The credit counters inside u_select are left out of the select loop.
set loops {
    select     {{u_window.*} {u_window.*} {u_window.*} {u_select.*} {u_select.*} {u_window.*}}
    wake       {{u_completion.*} {u_window.*}}
    scoreboard {{u_scoreboard.*} {u_scoreboard.*}}
    payload    {{u_dispatch.g_payload*} {u_dispatch.*} {u_dispatch.*} {port:*_task_data*}}
}
set loop_titles {
    select     "one-cycle select loop (u_select and u_window)"
    wake       "wake match of the 96 comparators (u_completion to u_window)"
    scoreboard "read-modify-write of the scoreboard banks (u_scoreboard)"
    payload    "payload read to the links (u_dispatch payload banks to the task_data ports)"
}

proc fail {text} {
    puts "critical_paths: FAIL, $text"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} { fail "missing file $path" }
    return $path
}

# Top-level instance of a register or macro pin, and ports by their kind
proc unit {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name $pin]
    if {[string first . $name] < 0} { return top }
    return [lindex [split $name .] 0]
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# One record a line, each a Tcl list, so the driver can read it back
proc record {args} {
    puts $::part $args
    flush $::part
}

# Data path cells, the launching register left out
proc describe {table end} {
    set levels 0
    set buffers 0
    set inverters 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        incr levels
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL"} continue
        if {[$cell is_buffer]} { incr buffers }
        if {[$cell is_inverter]} { incr inverters }
    }
    set start [get_property $end startpoint]
    set clock [$end target_clk]
    record path $table [get_full_name $start] [get_full_name [$end pin]] [ps [$end slack]] \
        $levels $buffers $inverters [unit $start] [unit [$end pin]] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
}

# The sign-off timer's endpoint list: 'slack SIDE ROLE PORT NS END START'
# and 'worst SIDE NS', closed by 'end'.
proc read_facts {path} {
    set facts {slack {} worst {}}
    set handle [open [need $path]]
    set line_number 0
    set closed 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - side role port slack end start
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                    fail "$path:$line_number: cannot read '$line'"
                }
                dict lappend facts slack [list $side $end $slack]
            }
            worst {
                lassign $fields - side slack
                if {[llength $fields] != 3 || $side ni {max min} || ![string is double -strict $slack]} {
                    fail "$path:$line_number: cannot read '$line'"
                }
                dict set facts worst $side $slack
            }
            end { set closed 1 }
        }
    }
    close $handle
    if {!$closed} { fail "$path ends early" }
    if {![llength [dict get $facts slack]] || [dict size [dict get $facts worst]] != 2} {
        fail "$path holds no slack or worst lines"
    }
    return $facts
}

# ------------------------------------------------------------------------------
# Session: one mode at one corner
# ------------------------------------------------------------------------------

if {[info exists ::env(PATHS_SESSION)]} {
    if {[catch {
        lassign [split $::env(PATHS_SESSION) /] mode corner
        set started [clock seconds]
        set ::part [open $::env(PATHS_PART) w]
        set folder $run/timing/$mode/$corner

        # Inputs as the run's own timer script names them
        set reader [interp create -safe]
        $reader eval {namespace eval ::so {}}
        set handle [open [need $folder/sta.tcl]]
        foreach line [split [read $handle] \n] {
            if {[string match {set ::so::*} $line]} { $reader eval $line }
        }
        close $handle
        foreach key {libs odb spef sdc vars root helper} {
            if {![$reader eval [list info exists ::so::$key]]} { fail "$folder/sta.tcl names no $key" }
            set input($key) [$reader eval [list set ::so::$key]]
        }
        interp delete $reader
        foreach path [concat $input(libs) $input(odb) $input(spef) $input(sdc) $input(helper)] { need $path }

        # Endpoint lists first, so that a bad one stops the session at once.
        # Corners without a session of their own go with the setup corner's.
        set corners [list $corner]
        if {$corner eq $setup_corner} {
            foreach path [glob -nocomplain -type d $run/timing/$mode/*] {
                set other [file tail $path]
                if {$other ni [list $setup_corner $hold_corner]} { lappend corners $other }
            }
        }
        foreach other $corners { set facts($other) [read_facts $run/timing/$mode/$other/sta.tsv] }

        # Design, parasitics and constraints, in the run's order
        suppress_message STA 1212
        foreach lib $input(libs) { read_liberty $lib }
        read_db $input(odb)
        set divider [lindex [exec grep -m1 DIVIDER $input(spef)] 1]
        sta::set_path_divider $divider
        read_spef $input(spef)
        sta::set_path_divider /

        source $input(helper)
        set ::clock_tree_built 1
        foreach {name value} $input(vars) {
            set ::$name $value
            set ::env($name) $value
        }
        set here [pwd]
        cd $input(root)
        foreach file $input(sdc) { uplevel #0 [list source $file] }
        cd $here
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1

        # The SDC asks for clock arrivals, after which the timer keeps each
        # net's reduced model. Reading the parasitics again brings in the
        # loads that the SDC set, as the run does.
        sta::set_path_divider $divider
        read_spef $input(spef)
        sta::set_path_divider /
        puts "critical_paths: $mode/$corner loaded in [expr {[clock seconds] - $started}] s"

        # Every endpoint's worst path, by capture clock
        foreach side {max min} {
            set captured($side) {}
            set worst($side) {}
            set listed {}
            foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
                             -endpoint_path_count 1 -sort_by_slack] {
                set clock [$end target_clk]
                if {$clock eq "NULL"} { fail "$mode/$corner: [get_full_name [$end pin]] has no capture clock" }
                set clock [get_name $clock]
                set name [get_full_name [$end pin]]
                if {[dict exists $captured($side) $name] && [dict get $captured($side) $name] ne $clock} {
                    fail "$mode/$corner: $name is captured by more than one clock"
                }
                dict set captured($side) $name $clock
                if {![dict exists $worst($side) $clock]} { dict set worst($side) $clock [$end slack] }

                if {$side eq "max" && $corner eq $setup_corner} {
                    dict incr listed $clock
                    if {[dict get $listed $clock] <= $path_count} { describe "setup $mode $clock" $end }
                }
                if {$side eq "min" && $corner eq $hold_corner} {
                    dict incr listed all
                    if {[dict get $listed all] <= $path_count} { describe "hold $mode" $end }
                }
            }
        }
        puts "critical_paths: $mode/$corner timed in [expr {[clock seconds] - $started}] s"

        # The run's own endpoint lists, by the clocks found here
        foreach other $corners {
            set by_clock {}
            foreach fact [dict get $facts($other) slack] {
                lassign $fact side end slack
                if {![dict exists $captured($side) $end]} { fail "$mode/$other: endpoint $end is not timed here" }
                set key [list $side [dict get $captured($side) $end]]
                if {![dict exists $by_clock $key] || $slack < [dict get $by_clock $key]} { dict set by_clock $key $slack }
            }
            dict for {key slack} $by_clock { record clock $mode $other {*}$key $slack }

            # The session must time its own corner exactly as the run did
            if {$other eq $corner} {
                foreach side {max min} {
                    set own [lsort -real [lmap {clock slack} $worst($side) { format %.6f [expr {$slack * 1e9}] }]]
                    set run_worst [format %.6f [dict get $facts($corner) worst $side]]
                    if {[lindex $own 0] ne $run_worst} {
                        fail "$mode/$corner $side: worst slack [lindex $own 0] ns here, $run_worst ns in the run"
                    }
                    dict for {clock slack} $worst($side) {
                        set theirs [dict get $by_clock [list $side $clock]]
                        if {[format %.6f [expr {$slack * 1e9}]] ne [format %.6f $theirs]} {
                            fail "$mode/$corner $side $clock: worst slack [expr {$slack * 1e9}] ns here, $theirs ns in the run"
                        }
                    }
                }
            }
        }

        # Loops of the functional mode at the setup corner
        if {$mode eq "func" && $corner eq $setup_corner} {
            foreach {loop pairs} $loops {
                foreach {starts ends} $pairs {
                    set from {}
                    foreach pin [all_registers -clock_pins] {
                        set name [get_full_name $pin]
                        foreach pattern $starts { if {[string match $pattern $name]} { lappend from $pin; break } }
                    }
                    set to {}
                    foreach pattern $ends {
                        if {[string match port:* $pattern]} {
                            set to [concat $to [get_ports [string range $pattern 5 end]]]
                        }
                    }
                    foreach pin [all_registers -data_pins] {
                        set name [get_full_name $pin]
                        foreach pattern $ends { if {[string match $pattern $name]} { lappend to $pin; break } }
                    }
                    if {![llength $from] || ![llength $to]} { fail "loop $loop: no register matches $starts or $ends" }
                    set found [sta::find_timing_paths -from $from -to $to -path_delay max \
                                   -group_path_count $group_count -endpoint_path_count 1 -sort_by_slack]
                    if {![llength $found]} { fail "loop $loop: no path from $starts to $ends" }
                    foreach end [lrange $found 0 $group_count-1] { describe "loop $loop" $end }
                }
            }
            puts "critical_paths: $mode/$corner loops in [expr {[clock seconds] - $started}] s"
        }

        record seconds $mode $corner [expr {[clock seconds] - $started}]
        record done
        close $::part
    } message]} {
        fail "$::env(PATHS_SESSION): $message"
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Sessions, four at a time
# ------------------------------------------------------------------------------

set out [file normalize $::env(PATHS_OUT)]
set work [file normalize [expr {[info exists ::env(PATHS_WORK)] ? $::env(PATHS_WORK) : "[file rootname $out].sessions"}]]
set jobs [expr {[info exists ::env(PATHS_JOBS)] ? $::env(PATHS_JOBS) : 4}]
set label [expr {[info exists ::env(PATHS_LABEL)] ? $::env(PATHS_LABEL) : [file tail $run]}]
file mkdir $work

set sessions {}
set modes {}
foreach path [lsort [glob -nocomplain -type d $run/timing/*]] {
    set mode [file tail $path]
    lappend modes $mode
    foreach corner [list $setup_corner $hold_corner] {
        need $path/$corner/sta.tcl
        need $path/$corner/sta.tsv
        lappend sessions $mode/$corner
    }
}
if {![llength $sessions]} { fail "no timing folders in $run/timing" }

set started [clock seconds]
set waiting $sessions
set running {}
set failed {}

# A session's output goes to its log. Closing the pipe at its end gives the
# exit status.
proc heard {session channel log} {
    global running failed
    puts -nonewline $log [read $channel]
    if {![eof $channel]} return
    close $log
    fconfigure $channel -blocking 1
    if {[catch { close $channel }]} { lappend failed $session }
    dict unset running $session
    set ::changed 1
}

# After a failure no further session starts, and those running finish.
while {[dict size $running] || ([llength $waiting] && ![llength $failed])} {
    while {[llength $waiting] && ![llength $failed] && [dict size $running] < $jobs} {
        set waiting [lassign $waiting session]
        set name [string map {/ _} $session]
        set ::env(PATHS_SESSION) $session
        set ::env(PATHS_PART) $work/$name.part
        file delete $work/$name.part
        set log [open $work/$name.log w]
        set channel [open "|[list openroad -no_splash -no_init -threads 1 -exit $script 2>@1]" r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list heard $session $channel $log]
        dict set running $session $channel
        puts "critical_paths: started $session"
    }
    vwait ::changed
}
unset ::env(PATHS_SESSION) ::env(PATHS_PART)
foreach session $failed { puts "critical_paths: $session failed, see $work/[string map {/ _} $session].log" }
if {[llength $failed]} { fail "[llength $failed] of [llength $sessions] sessions failed, [llength $waiting] not started" }
set elapsed [expr {[clock seconds] - $started}]

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set rows {}
set slacks {}
set seconds {}
foreach session $sessions {
    set path $work/[string map {/ _} $session].part
    set handle [open [need $path]]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "done"} { fail "$path is incomplete" }
    foreach line [lrange $lines 0 end-1] {
        switch -- [lindex $line 0] {
            path    { dict lappend rows [lindex $line 1] [lrange $line 2 end] }
            clock   { lassign $line - mode corner side clock slack; dict set slacks $mode $corner $side $clock $slack }
            seconds { dict set seconds [lindex $line 1]/[lindex $line 2] [lindex $line 3] }
            default { fail "$path: cannot read '$line'" }
        }
    }
}

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule ""
    return [join $lines \n]
}

proc path_rows {rows key {with_clock 0}} {
    if {![dict exists $rows $key]} { fail "no paths for $key" }
    set lines {}
    foreach path [dict get $rows $key] {
        lassign $path start end slack levels buffers inverters start_unit end_unit clock
        set line [list "``$start``" "``$end``" $slack $levels $buffers $inverters $start_unit $end_unit]
        if {$with_clock} { lappend line $clock }
        lappend lines $line
    }
    return $lines
}

set path_header {start end "slack (ps)" cells buffers inverters "start unit" "end unit"}
set text {}

lappend text "The worst slack of each clock below is read from the endpoint lists of\
the sign-off run ($label), in ps. Setup includes the output\
ports and hold the output holds, each port going with the clock of its\
output delay." ""
set lines {}
foreach mode $modes {
    foreach corner [lsort [dict keys [dict get $slacks $mode]]] {
        set line [list $mode $corner]
        foreach side {max min} {
            foreach clock $clocks {
                if {![dict exists $slacks $mode $corner $side $clock]} { fail "no $side slack for $clock in $mode/$corner" }
                lappend line [format %.1f [expr {[dict get $slacks $mode $corner $side $clock] * 1000}]]
            }
        }
        lappend lines $line
    }
}
lappend text [table [list mode corner {*}[lmap clock $clocks { string cat "setup " $clock }] \
                         {*}[lmap clock $clocks { string cat "hold " $clock }]] $lines]

foreach mode $modes {
    foreach clock $clocks {
        lappend text "The $path_count worst setup paths of $clock in $mode mode at $setup_corner\
are listed below. Cells count every cell on the data path after the\
launching register, buffers and inverters among them." ""
        lappend text [table $path_header [path_rows $rows "setup $mode $clock"]]
    }
}

foreach {loop pairs} $loops {
    lappend text "The worst setup paths of the [dict get $loop_titles $loop] in func mode\
at $setup_corner are listed below, the $group_count worst from each group of\
start registers to each group of ends." ""
    lappend text [table $path_header [lsort -real -index 2 [path_rows $rows "loop $loop"]]]
}

foreach mode $modes {
    lappend text "The $path_count worst hold paths in $mode mode at $hold_corner are listed below." ""
    lappend text [table [concat $path_header clock] [path_rows $rows "hold $mode" 1]]
}

set handle [open $out w]
puts -nonewline $handle [join $text \n]
close $handle

foreach mode $modes {
    foreach corner [lsort [dict keys [dict get $slacks $mode]]] {
        set line "critical_paths: $mode/$corner worst"
        foreach side {max min} {
            set least [tcl::mathfunc::min {*}[dict values [dict get $slacks $mode $corner $side]]]
            append line " $side $least ns"
        }
        puts $line
    }
}
dict for {session time} $seconds { puts "critical_paths: $session took $time s" }
puts "critical_paths: $out written in $elapsed s"
