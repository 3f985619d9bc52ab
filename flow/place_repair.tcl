# Setup repair on the global placement, ahead of legalization
#
# The flow repairs timing only after the clock tree. Repairing here already,
# with ideal clocks and placement wires, lets the placed design be judged
# against the period and gives the tree a design that is close to closed.
# Hold waits for the tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
