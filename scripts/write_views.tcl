# Hand-off views of the routed block: the abstract and the netlist with
# supplies, or the timing model of one corner

# Liberty of one corner only, so that the model takes no delay from another
if {[info exists ::env(LIBS)]} {
    foreach file $::env(LIBS) {
        read_liberty $file
    }
}
read_db $::env(ODB)

# Abstract and netlist with supply pins
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    write_verilog -include_pwr_gnd $::env(NETLIST_PG)
}

# Timing model
if {[info exists ::env(LIBERTY)]} {
    read_spef $::env(SPEF)

    # The port delays count from the routed tree's mean arrival
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]

    write_timing_model -library_name $::env(LIBRARY) $::env(LIBERTY)
}
