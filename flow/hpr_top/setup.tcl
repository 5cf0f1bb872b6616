set top hpr_top
set sdc constraints/hpr_top.func.sdc
set macros {fakeram_256x128}
set blocks {hpr_slice}
# the top is placed and routed on the slice's timing views of run 48
# (slice_views), on which its layout was closed, so that a change inside the
# slice that keeps its pins does not move the top's placement, tree and
# routes; its routed repair and final stage, sign-off, flat timing, the top's
# own views, the hand-off and the ECO read the slice as built
set block_views {hpr_slice flow/hpr_top/slice_views}
set top_layer M7
set scan_chains 4
set first_scan_chain 32
set scan_clocks {core_clk 3 fabric_clk 1}
# the strips hold a buffer for every port. timing-driven placement sizes these
# up before it spreads them, which overflows the strips, so the top is placed
# by wire length and its repairs size the buffers where they stand.
set place_options {-density 0.55}
set replica_pattern {u_replica(\d)\.u_way(\d)_half(\d)}
set slice_pattern {u_slice(\d)}
set crossing_pins {u_slice0/buf_* u_slice1/buf_* u_slice2/port_* u_slice3/port_*}
# the crossing ready inputs fan out to every output register of the slice,
# which leaves them the least time of any link; their M7 runs keep the two
# tracks on either side empty (0.16 um, five times the layer's spacing), so
# that no neighbour runs beside them over the other row's slice
set spaced_link_pins {u_slice0/buf_tx_ready u_slice1/buf_tx_ready u_slice2/port_tx_ready u_slice3/port_tx_ready}
set spaced_link_spacing *5
set scan_side south
# the top's nets are long and run on M4 to M7, where the platform's mean of all layers overstates them
set signal_layers {M4 M5}
# the top has room to spare, so repairs may spend area freely on timing
set area_per_period 20
