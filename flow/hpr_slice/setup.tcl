set top hpr_slice
set sdc constraints/hpr_slice.func.sdc
set macros {fakeram_256x128 fakeregfile_128x64}
set blocks {}
set top_layer M6
set scan_chains 8
set first_scan_chain 0
set scan_clocks {core_clk 8}
set place_options {-timing_driven -density 0.62}
set template_pattern {u_bank(\d)_quarter(\d)}
set state_pattern {g_file\[(\d)\]}
set crossing_pins {}
set spaced_link_pins {}
set scan_side east
set signal_layers {}
# the flow sizes the link outputs' drivers for a 50 ps edge, under the
# constraints' limit of 90
set link_slew 50
# each scan chain runs through one clock gate's registers after another
set scan_domains 1
# hold is repaired on the routed design alone. on the slice of run 48 the
# repairs after the tree and on global routes put in 5,119 and 2,997 hold
# buffers and the routed repair 1,898 more, each on the paths that its own
# estimate read short; on a trial build with the chains by gate, paths into
# registers that the earlier repairs had buffered read 17 to 35 ps of hold on
# the routed wires, against the 10 ps that the repairs aim at
set hold_stages {repair}
# link targets: the top reads its crossings slower than the slice's 110 ps
# share. on the top placed and routed on run 48's views and repaired on this
# slice's, sign-off read the port buffer and crossing of buf1_rx_valid into
# slice 1 at 117 ps with 289 ps of slew at the pin (44 fF of coupling to
# neighbours along its whole length), and the slice's view asks more setup at
# such an edge; the slice's paths from its link inputs kept 31 to 79 ps of
# slack at its own shares, and the top missed by up to 13.6 ps, on one input
# or another as the slice's cells changed. the layout's repairs take every
# port and buffer link input 40 ps later, so that they shorten those paths;
# synthesis, the final stage and sign-off keep the shares. as a share in the
# constraints, a later valid input changed the synthesized netlist, which
# padded other inputs with hold buffers; 60 ps on every input left the
# slice's own output buf_rx_ready 5.5 ps short, and 30 ps (20 on the ready
# inputs) left buf1_rx_valid 12.6 ps short at the top
set input_targets {port_rx_* 40 buf_rx_* 40}

# the repairs may not use AO211x2 in any flavour. the kit draws its lower
# active 5 nm from a gate that crosses no active there, which the DRC deck
# marks as GATE.ACTIVE.S.4 in every placement of the cell. the slice's
# timing repair had placed one; the top's repairs have used none
set extra_dont_use {AO211x2_ASAP7*}
