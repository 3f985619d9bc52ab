# Port delays against the tree as the clock-tree repair left it
# The SDC of the clock-tree stage names the register that sat at the mean
# arrival before that repair moved and resized cells, so the mean is found
# again before global routing repairs timing.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
