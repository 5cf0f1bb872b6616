# constraints
# the ECO's constraints set the 1.5 GHz period and keep the frozen setup uncertainty
set eco_sdc eco/hpr_slice.func.sdc

# limits
# the specification's limits on the ECO, as shares of the frozen level's cells
set eco_resized_share 0.03
set eco_added_share 0.01
set slvt_share 0.25

# repair
# Vt swaps and sizes come first, and buffers only where those leave a miss
set eco_setup_moves vt_swap,size
set eco_setup_margin 5
set eco_buffering 1
set eco_hold_margin 0

# swaps on failing paths
# a swap keeps 5 ps of hold on every path through the cell, for the gap
# between the round's timing and sign-off's
set eco_swap_hold_margin 5
set eco_swap_passes 3

# a new size moves the cell and reroutes its nets, which on the old outline
# cost the port paths up to 40 ps in the full rows beside the pins. on the
# frozen layout the first round's misses were the buf_tx_ready fanout to the
# output registers, whose cells are all on SLVT already (-2.8 ps after 7
# swaps), so from the second round the swaps may size cells too
set eco_swap_sizes [expr {[info exists ::env(ECO_START)] && $::env(ECO_START) ne $::env(ECO_FROZEN)}]

# link targets
# from the second round on, the link inputs that the top's round misses or
# meets by less than the setup margin ask the slice for what the top lacks:
# each one's input delay rises by the slice's own slack less the top's
# (eco/hpr_slice.targets.tcl, written by make eco-targets), so that the
# round's repairs shorten those paths inside the slice, where cells can be
# sized, by what the crossing wire over the other row leaves short
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne $::env(ECO_FROZEN)} {
    source eco/hpr_slice.targets.tcl
}
