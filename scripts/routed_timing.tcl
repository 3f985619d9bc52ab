# Setup at SS and hold at FF of the routed design, for the routed checks
#
# The flow's final report times the constraints that the flow wrote after the
# clock tree, whose port delays stand at the mean arrival of that stage. Here
# the committed constraints are read afresh on the routed tree, as sign-off
# reads them, with the extracted SPEF on both corners. scan_en stays free, as
# in the flow, so the shift paths are timed at the core clock too.

set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]] 0]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::env(TEST_INPUTS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set setup [expr {[worst_slack -max -corner slow]}]
set hold [expr {[worst_slack -min -corner fast]}]
set setup_count [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_count [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set report [open $::env(REPORT) w]
puts $report [format "worst slack max %.2f" $setup]
puts $report [format "worst slack min %.2f" $hold]
puts $report "setup violation count $setup_count"
puts $report "hold violation count $hold_count"
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
