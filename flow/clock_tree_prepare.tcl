# Before the clock tree: SRAM clock pins off the tree, clock wires on M5
#
# The tree builder gives SRAM clock pins a macro tree of their own, balanced
# apart from the registers that they exchange data with, and hold then costs
# buffers on every SRAM input. We take them off their nets here, keep the
# registers that shared each net, and hang every SRAM on the register tree
# once the tree is built.

set block [ord::get_db_block]

# Clock pins of the macros, found through their Liberty views
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} {
            continue
        }
        set term [$inst findITerm [get_property $port name]]
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }

        # Registers on the same net, which the tree will reach at the arrival
        # that the SRAM should share
        set registers {}
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock]} {
                continue
            }
            set sink_pin [get_pins [$sink_inst getName]/[[$sink getMTerm] getName]]
            if {[get_property $sink_pin is_register_clock]} {
                lappend registers [list [$sink_inst getName] [[$sink getMTerm] getName]]
            }
        }
        dict set ::sram_clocks [$inst getName] [list [$term getMTerm] [$net getName] $registers]
        $term disconnect
    }
}

dict for {name entry} $::sram_clocks {
    lassign $entry mterm net_name registers
    puts [format "Clock tree: %s off %s, %d registers on that net" $name $net_name [llength $registers]]
}
if {![dict size $::sram_clocks]} {
    error "Clock tree: no SRAM clock pin found"
}

# Clock wires are estimated as M5, the layer that carries the trunks, in place
# of the platform's value that is more than twice as resistive.
set_wire_rc -clock -layer M5
