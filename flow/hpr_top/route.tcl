# global route
# the low layers keep a quarter of their tracks for pin access. M5 to M7 carry
# the long wires and hold no cell pins, and their straps are blockages already.
set route_adjustments {M2-M4 0.25 M5 0.15 M6-M7 0}

# the gcells within 0.6 um of an M7 strap give up 30% of their capacity
# (8_route.tcl), where the crossings had lain two to a track
set strap_side_adjustments {M7 0.6 0.3}

# repair on global routes
# the top routes as the clock stage left it. repaired on their global routes,
# the links took 16,000 buffers and the hold fixes more, all in the replica
# channels and the strips, which then overflowed three- to fourfold.
set route_repair 0
set route_setup_margin 0
set route_hold_margin 0

# routed repair
# on the own-row link inputs sign-off read hold 22 ps worse at FF than the
# flow's extraction did (-37.8 against -15.6 ps, commit 56194ac); with the
# registers balanced to the slices' mean it read 4.6 ps worse (+4.3 against
# +8.9 ps, commit 37812f1), so the routed repair keeps 10 ps of hold in hand
set repair_setup_margin 5
set repair_hold_margin 10

# the crossing inputs keep the hold that sign-off reads on their long M7
# runs, and take no hold buffer in the routed repair (8_repair.tcl)
set repair_held_inputs $crossing_pins

# scan_en and scan_mode are constant only for timing. held so, their routed
# trees carry no slew, the repairs after placement downsized their buffers
# freely, and sign-off read 413 ps at 45 scan enable pins of a replica (run
# 50), so the routed repair sees these trees on their wires
set repair_scan_trees 1

# cells that keep 40 ps of setup slack at SS leave SLVT
set vt_recover_slack 40

# M2 end-caps on the rail vias (flow/end_caps.tcl): 10 nm past the outer cuts
set rail_end_cap 0.010

# cells swapped to another Vt of the same footprint before the routed repair,
# which then times the top with them. swapped after it (run 60), the later
# row took 13 ps from row 0's outputs that the repair had not counted on, and
# the flow read setup 1.1 ps short and hold 0.6 ps short on the top repaired
# on a new slice's views, where sign-off passed
# row 0's clock (useful skew): the crossing links end in row 0, each input
# from a north port crossing the other row's slice on 183 um of M7 that no
# repeater can break. on sign-off's extraction, which draws such a run as one
# resistor, ten of them missed setup at SS by up to 8.2 ps, while every
# output of row 0 kept 31.8 ps and every input 8.9 ps of hold at FF (run 59).
# the row 0 trunk buffer in RVT clocks both slices of the row 13.0 ps later
# at SS and 5.7 ps later at FF: on sign-off's parasitics of run 59 that gave
# +4.0 ps of setup at SS and +3.0 ps of hold at FF over all endpoints.
# scan outputs: the later row moves the mean register arrival of flat timing,
# to which the ports' budgets count, and flat timing on the router's
# extraction then read hold at FF 0.5 ps short on scan_out[32] and 0.7 ps
# over on scan_out[33] in functional and shift mode; their port buffers in
# RVT add about 3 ps of hold there, with some 390 ps of setup left at SS.
set repair_swaps {
    clock_trunk_row0 BUFx16f_ASAP7_75t_R
    scan_out_buffer_32 BUFx2_ASAP7_75t_R
    scan_out_buffer_33 BUFx2_ASAP7_75t_R
}

# cells swapped after the routed repair
set final_swaps {}
