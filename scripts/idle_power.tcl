# Idle against full-load standard-cell power on the routed netlist

package require json

proc fail {message} {
    puts "IDLE POWER FAIL: $message"
    exit 1
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
    return $path
}

# Window of a run from the testbench's FIGURE lines. The full run must pass,
# and the dump run must have opened and stopped its dump on the same edges.
proc run_window {window run_log dump_log} {
    set stream [open [require_file $run_log] r]
    set text [read $stream]
    close $stream
    if {![regexp -line {^BENCH PASS$} $text]} {
        fail "$run_log has no BENCH PASS"
    }
    foreach edge {begin end} {
        if {![regexp -line "^FIGURE ${window}_${edge}_ns (\\d+)\$" $text -> figure($edge)]} {
            fail "$run_log gives no ${window}_${edge}_ns"
        }
    }

    set stream [open [require_file $dump_log] r]
    set text [read $stream]
    close $stream
    foreach edge {begin end} {
        if {![regexp -line "^ACTIVITY $edge (\\d+) ns\$" $text -> dumped]} {
            fail "$dump_log does not say where its dump ${edge}s"
        }
        if {$dumped != $figure($edge)} {
            fail "$dump_log has its dump $edge at $dumped ns, the window's at $figure($edge) ns"
        }
    }
    if {$figure(end) <= $figure(begin)} {
        fail "empty $window window in $run_log"
    }
    return [list $figure(begin) $figure(end)]
}

# Copy of the design's part of a SAIF file, with the window as its duration.
# The dump counts toggles and high time from its opening, but its duration
# and low times from time zero, which would dilute every activity by the
# time before the window. The scope is also cut out because the file holds
# the testbench's packages, whose array names the reader rejects.
proc window_activity {saif scope begin_ns end_ns copy} {
    set input [open [require_file $saif] r]
    set output [open $copy w]
    set path {}
    set copying 0
    set found 0
    set scale ""
    while {[gets $input line] >= 0} {
        set text [string trim $line]
        if {$found == 0 && [regexp {^\(TIMESCALE\s*(\d+)\s*(fs|ps|ns)\)$} $text -> count unit]} {
            set scale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
        } elseif {$found == 0 && [regexp {^\(DURATION\s+(\d+)\)$} $text -> duration]} {
            if {$scale eq ""} {
                fail "$saif gives no time scale before its duration"
            }
            set dump_end [expr {$duration * $scale}]
            if {abs($dump_end - $end_ns) > 0.001} {
                fail "$saif ends at $dump_end ns, the window at $end_ns ns"
            }
            set window [expr {round(($end_ns - $begin_ns) / $scale)}]
            set before [expr {round($begin_ns / $scale)}]
            puts $output "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
            puts $output "(TIMESCALE $count$unit)\n(DURATION $window)"
        } elseif {[string match "(INSTANCE *" $text] || $text eq "(NET"} {
            lappend path [string trim [string range $text [string length "(INSTANCE"] end]]
            if {$path eq $scope} {
                set copying 1
                incr found
            }
        } elseif {$text eq ")"} {
            if {$copying && $path eq $scope} {
                puts $output $line
                set copying 0
            }
            set path [lrange $path 0 end-1]
        }
        if {$copying} {
            if {[regexp {^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) (.*) \(TC (\d+)\)\)$} $line -> name low high rest toggles]} {
                set low [expr {$low - $before}]
                if {$low < 0} {
                    fail "$saif counts time before the window on $name"
                }
                # A net that is high when the dump opens counts one toggle,
                # which would be the only activity of a net held high
                if {$toggles == 1 && $high == $window} {
                    set toggles 0
                }
                set line "$name (T0 $low) (T1 $high) $rest (TC $toggles))"
            }
            puts $output $line
        }
    }
    close $input
    puts $output ")"
    close $output
    if {![info exists window]} {
        fail "$saif has no duration"
    }
    if {$found != 1} {
        fail "$saif holds the scope [join $scope /] $found times"
    }
    if {$copying || [llength $path] != 0} {
        fail "$saif is cut short"
    }
}

# Pins, functions and leakage groups of every cell in the Liberty files
proc read_leakage_states {libraries} {
    set cells [dict create]
    foreach library $libraries {
        set stream [open [require_file $library] r]
        if {[string match *.gz $library]} {
            zlib push gunzip $stream
        }
        set scale 1e-12
        set name ""
        while {[gets $stream line] >= 0} {
            set text [string trim $line]
            if {[regexp {^cell \("?([^")]+)"?\) \{} $text -> next]} {
                if {$name ne ""} {
                    dict set cells $name $cell
                }
                set name $next
                set cell [dict create scale $scale inputs {} outputs {} functions {} power_pins {} groups {} cell_leakage {}]
                set pin ""
                set supply_pin ""
                set group ""
            } elseif {[regexp {^leakage_power_unit : "?1(pW|nW|uW|mW)"?;} $text -> unit]} {
                set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]
            } elseif {$name eq ""} {
                continue
            } elseif {$group ne ""} {
                if {[regexp {^value : ([-0-9.eE+]+);} $text -> value]} {
                    dict set group value $value
                } elseif {[regexp {^when : "([^"]*)";} $text -> when]} {
                    dict set group when $when
                } elseif {[regexp {^related_pg_pin : "?(\w+)"?;} $text -> supply]} {
                    dict set group supply $supply
                } elseif {$text eq "\}"} {
                    dict lappend cell groups $group
                    set group ""
                }
            } elseif {$text eq "leakage_power () \{"} {
                set group [dict create value 0 when "" supply ""]
            } elseif {[regexp {^pg_pin \("?(\w+)"?\)} $text -> supply_pin]} {
                set pin ""
            } elseif {$supply_pin ne "" && $text eq "pg_type : primary_power;"} {
                dict lappend cell power_pins $supply_pin
            } elseif {[regexp {^pin \("?(\w+)"?\)} $text -> pin]} {
                set supply_pin ""
            } elseif {$pin ne "" && [regexp {^direction : (\w+);} $text -> direction]} {
                if {$direction eq "input"} {
                    dict lappend cell inputs $pin
                } else {
                    dict lappend cell outputs $pin
                }
            } elseif {$pin ne "" && [regexp {^function : "([^"]*)";} $text -> function]} {
                dict set cell functions $pin $function
            } elseif {[regexp {^cell_leakage_power : ([-0-9.eE+]+);} $text -> value]} {
                dict set cell cell_leakage $value
            }
        }
        if {$name ne ""} {
            dict set cells $name $cell
        }
        close $stream
    }
    return $cells
}

# Tcl form of a Liberty expression over the array state
proc state_expression {expression} {
    regsub -all {[A-Za-z_]\w*} [string map {* & + |} $expression] {$state(&)} result
    return $result
}

# Leakage of each combination of the free pins, bit i of the index giving
# pin i. Outputs with a function of the inputs follow them, outputs of a
# stored state are free pins of their own.
proc state_table {cell} {
    set inputs [dict get $cell inputs]
    set computed {}
    foreach output [dict get $cell outputs] {
        if {[dict exists $cell functions $output]} {
            set function [dict get $cell functions $output]
            set names [regexp -all -inline {[A-Za-z_]\w*} $function]
            if {[llength [lmap name $names {if {$name in $inputs} continue; set name}]] == 0} {
                lappend computed $output [state_expression $function]
            }
        }
    }
    set free $inputs
    set conditions {}
    set unconditional {}
    foreach group [dict get $cell groups] {
        set supply [dict get $group supply]
        if {$supply ne "" && $supply ni [dict get $cell power_pins]} {
            continue
        }
        set when [dict get $group when]
        if {$when eq ""} {
            lappend unconditional [dict get $group value]
            continue
        }
        foreach name [regexp -all -inline {[A-Za-z_]\w*} $when] {
            if {$name ni $free && ![dict exists $computed $name]} {
                lappend free $name
            }
        }
        lappend conditions [state_expression $when] [dict get $group value]
    }
    if {[llength $unconditional] > 0} {
        set default [tcl::mathop::+ {*}$unconditional]
    } elseif {[dict get $cell cell_leakage] ne ""} {
        set default [dict get $cell cell_leakage]
    } else {
        set default 0.0
    }

    set scale [dict get $cell scale]
    set table {}
    for {set index 0} {$index < (1 << [llength $free])} {incr index} {
        set bit 0
        foreach name $free {
            set state($name) [expr {($index >> $bit) & 1}]
            incr bit
        }
        foreach {output function} $computed {
            set state($output) [expr $function]
        }
        set leakage 0.0
        set matched 0
        foreach {condition value} $conditions {
            if {[expr $condition]} {
                set leakage [expr {$leakage + $value}]
                set matched 1
            }
        }
        if {!$matched} {
            set leakage $default
        }
        lappend table [expr {$leakage * $scale}]
    }
    return [list $free $table]
}

# Mean of a table over independent pins with the given duties, last pin first
proc mean_leakage {table duties} {
    foreach duty [lreverse $duties] {
        set half [expr {[llength $table] / 2}]
        set next {}
        foreach low [lrange $table 0 [expr {$half - 1}]] high [lrange $table $half end] {
            lappend next [expr {$low + $duty * ($high - $low)}]
        }
        set table $next
    }
    return [lindex $table 0]
}

# Activity of both windows
set build [require_env POWER_REPORT_DIR]
file mkdir $build
set scope [split [require_env POWER_SCOPE] /]
foreach run {FULL IDLE} {
    set window [require_env POWER_${run}_WINDOW]
    lassign [run_window $window [require_env POWER_${run}_RUN_LOG] [require_env POWER_${run}_DUMP_LOG]] begin end
    set activity($run) [file join $build [string tolower $run].saif]
    window_activity [require_env POWER_${run}_SAIF] $scope $begin $end $activity($run)
    set power($run,window) "$begin to $end ns"
}

# Design at the chosen corner
foreach library [require_env POWER_LIBS] {
    read_liberty [require_file $library]
}
read_verilog [require_file [require_env POWER_NETLIST]]
link_design [require_env POWER_TOP]
read_sdc [require_file [require_env POWER_SDC]]
# The layout's constraints leave the test inputs free, the bench holds them low
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef [require_file [require_env POWER_SPEF]]

set standard_cells [get_cells -filter "is_memory != 1 && is_macro != 1" *]
set signal_pins [get_pins -of_objects $standard_cells -filter "direction != internal"]
set all_pins [get_pins *]
if {[llength $signal_pins] == 0} {
    fail "no standard-cell pins in the netlist"
}

# Leakage states of the standard cells and the pins that select them
set leakage_states [read_leakage_states [require_env POWER_LIBS]]
set leakage_cells {}
foreach cell $standard_cells {
    set master [get_property $cell ref_name]
    if {![info exists state_tables($master)]} {
        if {![dict exists $leakage_states $master]} {
            fail "no leakage states for $master"
        }
        set state_tables($master) [state_table [dict get $leakage_states $master]]
    }
    foreach pin [get_pins -of_objects $cell] {
        set cell_pins([get_property $pin lib_pin_name]) $pin
    }
    set pins {}
    foreach name [lindex $state_tables($master) 0] {
        if {![info exists cell_pins($name)]} {
            fail "[get_full_name $cell] has no pin $name"
        }
        lappend pins $cell_pins($name)
    }
    array unset cell_pins
    lappend leakage_cells $master $pins
}

# Power of both runs
foreach run {FULL IDLE} {
    # Chunks of pins, since one long list takes the command quadratic time
    for {set first 0} {$first < [llength $all_pins]} {incr first 10000} {
        unset_power_activity -pins [lrange $all_pins $first [expr {$first + 9999}]]
    }
    read_saif -scope [lindex $scope end] $activity($run)
    set report [file join $build [string tolower $run]_power.json]
    report_power -format json -digits 6 > $report
    set stream [open $report r]
    set groups [json::json2dict [read $stream]]
    close $stream
    report_power -digits 4 > [file join $build [string tolower $run]_power.rpt]

    # Pins that took their activity from the dump
    set origins [dict create]
    foreach pin $signal_pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
    puts "$run activity origins of standard-cell pins: $origins"

    foreach part {internal switching leakage total} {
        set cells [expr {[dict get $groups Total $part] - [dict get $groups Macro $part]}]
        if {![string is double -strict $cells] || $cells < 0} {
            fail "$run $part power is $cells"
        }
        set power($run,$part) $cells
    }

    # Leakage from the input duties, each output following its function. The
    # engine weighs a leakage state by the product of the duties of all pins
    # in its condition, outputs included, which under load drops much of the
    # state space (a full adder whose states leak 93 to 155 nW got 35 nW).
    set leakage 0.0
    foreach {master pins} $leakage_cells {
        set duties [lmap pin $pins {lindex [get_property $pin activity] 1}]
        set leakage [expr {$leakage + [mean_leakage [lindex $state_tables($master) 1] $duties]}]
    }
    set power($run,engine_leakage) $power($run,leakage)
    set power($run,total) [expr {$power($run,total) - $power($run,leakage) + $leakage}]
    set power($run,leakage) $leakage

    set power($run,clock) [dict get $groups Clock total]
    set power($run,pins) $annotated
    set power($run,coverage) [expr {double($annotated) / [llength $signal_pins]}]
}

# Ratio against the limit
set limit [require_env POWER_IDLE_LIMIT]
set minimum_coverage [require_env POWER_MIN_COVERAGE]
if {$power(FULL,total) <= 0} {
    fail "full-load standard-cell power is $power(FULL,total) W"
}
set ratio [expr {$power(IDLE,total) / $power(FULL,total)}]

set labels {internal "internal power" switching "switching power" leakage "leakage power" \
    total "total power" clock "of which clock network" engine_leakage "leakage as the engine gives it"}
set lines {}
lappend lines [format "%-32s %14s %14s" "standard cells" "full load" "idle"]
lappend lines [format "%-32s %14s %14s" "window" $power(FULL,window) $power(IDLE,window)]
foreach part {internal switching leakage total clock engine_leakage} {
    lappend lines [format "%-32s %11.4f mW %11.4f mW" [dict get $labels $part] \
        [expr {$power(FULL,$part) * 1e3}] [expr {$power(IDLE,$part) * 1e3}]]
}
lappend lines [format "%-32s %14d %14d" "pins with dumped activity" $power(FULL,pins) $power(IDLE,pins)]
lappend lines [format "%-32s %13.2f%% %13.2f%%" "share of [llength $signal_pins] signal pins" \
    [expr {100.0 * $power(FULL,coverage)}] [expr {100.0 * $power(IDLE,coverage)}]]
lappend lines [format "idle ratio %.2f%%, limit %.2f%%" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
set summary [join $lines \n]
puts $summary
set stream [open [file join $build idle_power.txt] w]
puts $stream $summary
close $stream

foreach run {FULL IDLE} {
    if {$power($run,coverage) < $minimum_coverage} {
        fail "only [format %.1f [expr {100.0 * $power($run,coverage)}]]% of the pins have activity in the $run run"
    }
}
if {$ratio > $limit} {
    fail [format "idle standard-cell power is %.2f%% of full load, above %.2f%%" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
}
puts "IDLE POWER PASS"
