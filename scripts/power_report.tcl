# Power of every instance of the routed netlist at one corner, at full load and idle

package require json

# Windowing and leakage procedures of the idle power script, without its own
# measurement, so that both reports weigh the dumps in the same way
set stream [open [file join [file dirname [info script]] idle_power.tcl] r]
set command ""
foreach line [split [read $stream] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^proc } $command]} {
            eval $command
        }
        set command ""
    }
}
close $stream

proc fail {message} {
    puts "POWER REPORT FAIL: $message"
    exit 1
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
    set window_text($run) "$begin $end"
}

# Design at the chosen corner
set corner [require_env POWER_CORNER]
foreach library [require_env POWER_LIBS] {
    read_liberty [require_file $library]
}
read_verilog [require_file [require_env POWER_NETLIST]]
link_design [require_env POWER_TOP]
read_sdc [require_file [require_env POWER_SDC]]
# The layout's constraints leave the test inputs free, the bench holds them low
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef [require_file [require_env POWER_SPEF]]

set cells [get_cells *]
set macros [get_cells -filter "is_memory == 1 || is_macro == 1" *]
set standard_cells [get_cells -filter "is_memory != 1 && is_macro != 1" *]
set signal_pins [get_pins -of_objects $standard_cells -filter "direction != internal"]
set all_pins [get_pins *]
if {[llength $standard_cells] == 0 || [llength $signal_pins] == 0} {
    fail "no standard cells in the netlist"
}

# Leakage states of the standard cells and the pins that select them
set leakage_states [read_leakage_states [require_env POWER_LIBS]]
set leakage_pins [dict create]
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
    dict set leakage_pins [get_full_name $cell] $pins
}

set scene [sta::cmd_scene]
foreach run {FULL IDLE} {
    for {set first 0} {$first < [llength $all_pins]} {incr first 10000} {
        unset_power_activity -pins [lrange $all_pins $first [expr {$first + 9999}]]
    }
    read_saif -scope [lindex $scope end] $activity($run)
    set name [string tolower $run]
    report_power -format json -digits 6 > [file join $build ${name}_power.json]
    report_power -digits 4 > [file join $build ${name}_power.rpt]

    # Clock tree as the engine counts its clock group, every output on a clock net
    if {![info exists clock_tree]} {
        foreach cell $standard_cells {
            set outputs [get_pins -of_objects $cell -filter "direction == output || direction == tristate || direction == bidirect"]
            set clock_tree([get_full_name $cell]) [expr {[llength $outputs] > 0}]
            foreach pin $outputs {
                if {![sta::is_clock $pin]} {
                    set clock_tree([get_full_name $cell]) 0
                    break
                }
            }
        }
    }

    set origins [dict create]
    foreach pin $signal_pins {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
    puts "$run activity origins of standard-cell pins: $origins"

    # One line an instance: kind, unit key, power by kind in watts. Leakage
    # is weighed by the input duties as in the idle power check, and the
    # engine's own leakage follows for the check of the sums.
    set stream [open [file join $build ${name}_instances.tsv] w]
    puts $stream "# corner $corner window_ns $window_text($run) annotated_pins $annotated signal_pins [llength $signal_pins]"
    foreach cell $macros {
        puts $stream "[get_full_name $cell]\tmacro\t[get_property $cell ref_name]\t0\t0\t0\t0"
    }
    foreach cell $standard_cells {
        set instance [get_full_name $cell]
        set master [get_property $cell ref_name]
        lassign [sta::instance_power $cell $scene] internal switching engine_leakage
        set duties [lmap pin [dict get $leakage_pins $instance] {lindex [get_property $pin activity] 1}]
        set leakage [mean_leakage [lindex $state_tables($master) 1] $duties]
        set kind [expr {$clock_tree($instance) ? "clock" : "cell"}]
        puts $stream "$instance\t$kind\t$master\t$internal\t$switching\t$leakage\t$engine_leakage"
    }
    close $stream
}
puts "POWER MEASURED at $corner"
