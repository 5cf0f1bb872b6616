# constraints
# the ECO's constraints set the 1.5 GHz period and keep the frozen setup uncertainty
set eco_sdc eco/hpr_top.func.sdc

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

# a swap may also size a cell where no Vt flavour gains enough. the top's
# misses at 666.7 ps are chains of buffers that stand on SLVT already (the
# allocator's table links into slice 3, the learn links out of it), and its
# strips and channel have room beside them for a larger cell
set eco_swap_sizes 1
