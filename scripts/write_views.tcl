# Hand-off timing view of the routed block at one corner, and its abstract

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag $::env(CORNER)

# Liberty of one corner only, so that the view takes no delay from another
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port delays count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name isp_top_$corner_tag $::env(LIBERTY)

if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
