# Flat port timing of the routed block at one corner, to hold its Liberty
# model to

foreach file $::env(LIBS) {
    read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The constraints that the model was written from
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

proc on_macro {pin} {
    global macro_masters
    set inst [$pin instance]
    expr {$inst ne "NULL" && $inst ne "" && [get_property $inst ref_name] in $macro_masters}
}

proc launch_edge {clock_name} {
    set clock [get_clocks $clock_name]
    if {![llength $clock]} {
        error "path group $clock_name is no clock"
    }
    sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]
}

set report [open $::env(REPORT) w]
puts $report [join {slew port direction clock figure edge ps check pin macro} \t]
set rows 0

# Each input transition in turn, on data and clock ports alike
foreach slew $::env(SLEWS) {
    if {$slew > 0} {
        set_input_transition $slew [all_inputs]
    }

    # Inputs: setup and hold as a model states them, from the port's own
    # arrival, so that the input delay drops out. A path under set_max_delay
    # (check 0) is kept apart, since its bound is no setup against the clock.
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ne "input" || $name in $clock_ports} {
            continue
        }
        foreach {delay figure} {max setup min hold} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1]
                foreach end $ends {
                    set start [lindex [get_property $end points] 0]
                    if {[get_full_name [get_property $start pin]] ne $name} {
                        error "$name: path starts at [get_full_name [get_property $start pin]]"
                    }
                    set through [expr {[get_property $end arrival] - [get_property $start arrival]}]
                    set margin [expr {[$end margin] * 1e12}]
                    set latency [expr {[$end target_clk_delay] * 1e12}]
                    if {$figure eq "setup"} {
                        set value [expr {$through + $margin - $latency}]
                    } else {
                        set value [expr {$latency + $margin - $through}]
                    }
                    set endpoint [get_property $end endpoint]
                    puts $report [join [list $slew $name input [$end path_group_name] $figure $edge [format %.3f $value] \
                        [$end is_check] [get_full_name $endpoint] [on_macro $endpoint]] \t]
                    incr rows
                }
            }
        }
    }

    # Outputs: latest and earliest arrival after the launching clock edge
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "output"} {
            continue
        }
        foreach {delay figure} {max late min early} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
                    set clock_name [$end path_group_name]
                    set value [expr {[get_property $end arrival] - [launch_edge $clock_name]}]
                    set startpoint [get_property $end startpoint]
                    puts $report [join [list $slew $name output $clock_name $figure $edge [format %.3f $value] \
                        [$end is_check] [get_full_name $startpoint] [on_macro $startpoint]] \t]
                    incr rows
                }
            }
        }
    }
}
close $report
puts "flat port timing: $rows paths"
