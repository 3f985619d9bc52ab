# laypnr: timing repair on the extracted routes, after detailed routing
#
# Detailed routing left one input port path 5 to 6 ps short of hold at SS
# (job_data into the job queue's port register), which the repairs on global
# routes had met by their 10 ps margin. The port delays are placed against
# the routed tree first, as sign-off places them.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing \
    -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
