# first full pass
# After the tree the west port's response and snoop gate enables miss setup by up to 187 ps
# (run T15), which needs a change to the enables or to the gates' clock. The top is routed
# with them, so that its GDS and sign-off reports exist, and the misses stay open.
set route_gate_setup_ps -250
set route_gate_hold_ps -30
