# Clock insertion delay and skew by clock and gated branch, at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set limit [expr {double($::env(LIMIT_PS))}]
set async_ports [expr {[info exists ::env(ASYNC_PORTS)] ? $::env(ASYNC_PORTS) : {}}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

# Views and layout
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db $::env(ODB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(DEF)
}

# Parasitics and the functional constraints
# Port delays do not move clock arrivals, so the SDC is read as before the
# tree, which spares the mean-arrival search for every register.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Clock gates above a net, from the clock port down
proc gates_above {net} {
    global gate_memo
    set key [$net getName]
    if {[info exists gate_memo($key)]} {
        return $gate_memo($key)
    }
    set gates {}
    if {![llength [$net getBTerms]]} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver ne ""} {
            set inst [$driver getInst]
            set clock_input {}
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend inputs $term
                    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                        set clock_input $term
                    }
                }
            }
            if {$clock_input ne ""} {
                set gates [concat [gates_above [$clock_input getNet]] [list [$inst getName]]]
            } elseif {[llength $inputs] == 1} {
                set gates [gates_above [[lindex $inputs 0] getNet]]
            } else {
                set gates [list "logic:[$inst getName]"]
            }
        }
    }
    set gate_memo($key) $gates
    return $gates
}

# Midway between early and late, as the port budgets count arrivals
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
}

proc stats {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $mean $high
}

# Branch of a register: the gates above it, less the leaf gates that drive
# only registers
proc branch_of {gates parents} {
    set kept {}
    foreach gate $gates {
        if {[dict exists $parents $gate]} {
            lappend kept [string map {\\ {}} [regsub {\.u_icg$} $gate {}]]
        }
    }
    expr {[llength $kept] ? [join $kept " / "] : "(ungated)"}
}

set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Registers and macros of each clock
set failures 0
set measured 0
say "Clock arrivals at the $corner corner (ps, midway between early and late)"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    set branches {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set time [arrival $pin]
        set term [sta::sta_to_db_pin $pin]
        set gates [gates_above [$term getNet]]
        if {[get_property $inst ref_name] in $macro_masters} {
            dict set macros [get_full_name $inst] [list $time $gates]
            continue
        }
        dict set arrivals [get_full_name $inst] $time
        dict set branches [get_full_name $inst] $gates
    }
    if {![dict size $arrivals]} {
        say "$clock_name: no registers found"
        incr failures
        continue
    }
    incr measured

    # Gates that have other gates below them; the rest are leaf gates
    set parents {}
    dict for {name gates} $branches {
        foreach gate [lrange $gates 0 end-1] {
            dict set parents $gate 1
        }
    }

    lassign [stats [dict values $arrivals]] count low mean high
    say ""
    say [format "%s: %d registers, insertion %.1f to %.1f, mean %.1f, skew %.1f" \
        $clock_name $count $low $high $mean [expr {$high - $low}]]

    # Branches
    set by_branch {}
    dict for {name gates} $branches {
        dict lappend by_branch [branch_of $gates $parents] [dict get $arrivals $name]
    }
    say [format "  %-62s %7s %8s %8s %8s %9s" branch registers min mean max "mean-all"]
    foreach branch [lsort [dict keys $by_branch]] {
        lassign [stats [dict get $by_branch $branch]] branch_count branch_low branch_mean branch_high
        say [format "  %-62s %7d %8.1f %8.1f %8.1f %+9.1f" $branch $branch_count $branch_low \
            $branch_mean $branch_high [expr {$branch_mean - $mean}]]
    }

    # Macros
    dict for {name entry} $macros {
        lassign $entry time gates
        say [format "  macro %-56s %8.1f, %+.1f from the mean, branch %s" $name $time \
            [expr {$time - $mean}] [branch_of $gates $parents]]
    }

    # Port registers: the first register after each input, the last before each output
    set port_registers {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports || $port_name in $async_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $arrivals $name]} {
                dict lappend port_registers $name $port_name
            }
        }
    }
    if {![dict size $port_registers]} {
        say "  port registers: none on $clock_name"
        continue
    }
    set worst 0.0
    set worst_name ""
    set beyond {}
    dict for {name ports} $port_registers {
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {abs($offset) > abs($worst) || $worst_name eq ""} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) > $limit} {
            lappend beyond [list $offset $name [lindex $ports 0]]
        }
    }
    lassign [stats [lmap name [dict keys $port_registers] {dict get $arrivals $name}]] port_count port_low port_mean port_high
    say [format "  port registers: %d, arrival %.1f to %.1f, worst %+.1f from the mean (%s), limit %.0f" \
        $port_count $port_low $port_high $worst $worst_name $limit]
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap item $beyond {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 19] {
        lassign $entry size offset name port
        say [format "    beyond the limit: %s (%s) %+.1f" $name $port $offset]
    }
    if {[llength $beyond]} {
        say "  $clock_name: [llength $beyond] port registers more than [format %g $limit] ps from the mean"
        incr failures
    }
}

# A corner where nothing was measured fails as well
if {!$measured} {
    incr failures
}
say ""
say [expr {$failures ? "clock skew: FAIL" : "clock skew: PASS"}]
if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
}
exit [expr {$failures ? 1 : 0}]
