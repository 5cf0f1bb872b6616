# global route
# the low layers keep a quarter of their tracks for pin access. M5 to M7 carry
# the long wires and hold no cell pins, and their straps are blockages already.
set route_adjustments {M2-M4 0.25 M5 0.15 M6-M7 0}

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

# scan_en and scan_mode are constant only for timing. held so, their routed
# trees carry no slew, the repairs after placement downsized their buffers
# freely, and sign-off read 413 ps at 45 scan enable pins of a replica (run
# 50), so the routed repair sees these trees on their wires
set repair_scan_trees 1

# cells that keep 40 ps of setup slack at SS leave SLVT
set vt_recover_slack 40

# M2 end-caps on the rail vias (flow/end_caps.tcl): 10 nm past the outer cuts
set rail_end_cap 0.010
