# global route
# the low layers keep a quarter of their tracks for pin access. M5 and M6 carry
# the long wires and hold no cell pins, and their straps are blockages already.
set route_adjustments {M2-M4 0.25 M5 0.15 M6 0}

# no layer needs capacity taken beside its straps (8_route.tcl)
set strap_side_adjustments {}

# repair on global routes
# routed, the slice read 4.7 ps worse in setup at SS than on its global routes,
# and with 10 ps kept in hand for that, 2.2 ps short of hold at FF at a scan
# input; the repair there keeps 10 ps of each
set route_repair 1
set route_setup_margin 10
set route_hold_margin 10

# routed repair
set repair_setup_margin 10
set repair_hold_margin 10

# the routed repair judges the link outputs by the constraints' own 90 ps
# edge. held to the 50 ps that the earlier stages aim at, which the drivers
# of the longest output wires do not reach, it put a BUFx12f on RVT beside 52
# output ports, which left them at up to 112 ps and cost 11 ps of setup
# (run 43)
set repair_link_slew 90

# no end-caps: the slice's M2 rails cap every rail via
set rail_end_cap 0

# cells swapped to another Vt of the same footprint before the routed repair
set repair_swaps {}

# cells swapped after routing to another Vt of the same footprint
# input484 drives the skid register of buf_rx_data[74], whose hold sign-off
# read 0.3 ps short at SS in both modes, where the flow read +18.6 ps: the
# two count the input's least delay from different registers near the mean
# arrival (sign-off's at 210.6 ps, early). in LVT it adds about 3 ps there
set final_swaps {
    input484 BUFx2_ASAP7_75t_L
}
