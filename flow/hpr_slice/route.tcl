# global route
# the low layers keep a quarter of their tracks for pin access. M5 and M6 carry
# the long wires and hold no cell pins, and their straps are blockages already.
set route_adjustments {M2-M4 0.25 M5 0.15 M6 0}
