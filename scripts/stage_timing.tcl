# Setup and hold of one saved stage at one corner, for the run records

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB)
source $platform/setRC.tcl

# Wires
# Global routes are not kept in the database, so that stage is routed again.
switch -- $::env(WIRES) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(WIRES)
    }
}

# Constraints, with the port delays at the mean arrival once the tree stands
set ::clock_tree_built $::env(TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Figures
puts "stage timing: [file tail $::env(ODB)] at $::env(CORNER), wires [file tail $::env(WIRES)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
