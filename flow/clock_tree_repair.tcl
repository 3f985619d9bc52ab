# After the clock tree: SRAMs on the register tree, port budgets again, repair

set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each SRAM gets its own clock buffer beside its pin, one level above the leaf
# buffer of the nearest register that shared its clock net before the tree.
# An SRAM clock pin loads a buffer like 40 register clock pins, so the SRAM
# buffer skips a level of the tree and is the strongest cell that the tree
# uses at its leaves. Hung on the leaf net itself, the lane store came 160 ps
# after its registers at SS, and on a copy of the leaf buffer 40 ps after.
set strongest {}
set strongest_area 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set drives_registers 0
    foreach net_term [$net getITerms] {
        if {[$net_term isOutputSignal]} {
            set driver [$net_term getInst]
        } elseif {!$drives_registers} {
            set sink [get_pins -quiet [[$net_term getInst] getName]/[[$net_term getMTerm] getName]]
            set drives_registers [expr {[llength $sink] && [get_property $sink is_register_clock]}]
        }
    }
    if {$driver eq "" || !$drives_registers} {
        continue
    }
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
        set area [get_property [lindex $cell 0] area]
        if {$area > $strongest_area} {
            set strongest [$driver getMaster]
            set strongest_area $area
        }
    }
}
if {$strongest eq ""} {
    error "Clock tree: no buffer found at the leaves of the tree"
}

# Single-input driver of a net, or nothing for a port, a gate or logic
proc tree_buffer {net} {
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
        return {}
    }
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    if {[llength $inputs] != 1} {
        return {}
    }
    list $driver [[lindex $inputs 0] getNet]
}

set index 0
dict for {name entry} $::sram_clocks {
    lassign $entry mterm net_name registers
    set inst [$block findInst $name]
    set term [$inst findITerm [$mterm getName]]
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set leaf_net [$block findNet $net_name]
    set nearest {}
    foreach register $registers {
        lassign $register register_name clock_pin
        set register_inst [$block findInst $register_name]
        lassign [$register_inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set leaf_net [[$register_inst findITerm $clock_pin] getNet]
        }
    }
    if {$leaf_net eq "NULL"} {
        error "Clock tree: no net left to clock $name"
    }

    # Two levels of tree buffers above the register, where the tree has them
    set feed $leaf_net
    set skipped {}
    foreach level {1 2} {
        set above [tree_buffer $feed]
        if {![llength $above]} {
            break
        }
        lassign $above buffer feed
        lappend skipped [$buffer getName]
    }
    if {![llength $skipped]} {
        $term connect $leaf_net
        puts "Clock tree: $name on [$leaf_net getName]"
        continue
    }

    set copy [odb::dbInst_create $block $strongest "sram_clock_buffer_$index"]
    set copy_net [odb::dbNet_create $block "sram_clock_$index"]
    $copy_net setSigType CLOCK
    foreach copy_term [$copy getITerms] {
        if {[$copy_term isInputSignal]} {
            $copy_term connect $feed
        } elseif {[$copy_term isOutputSignal]} {
            $copy_term connect $copy_net
        }
    }
    $term connect $copy_net
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s fed from %s, above %s, %.1f um from its register" \
        $name [$strongest getName] [$feed getName] [join $skipped ", "] [expr {double($nearest) / [$block getDefUnits]}]]
    incr index
}
global_connect

# Port budgets against the built tree
# The SDC places port delays at the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
