# laypnr's own settings, read at the start of every layout stage

# every port keeps a buffer of its own, which sign-off asks for
set_opt_config -keep_port_buffers 1

# the links that cross the other row's slice keep to M7 over it, the one layer
# it leaves free, and to M5 and M6 in the strip and the channel where they
# come down to their pins. each runs straight from its strip to its slice
# pin, about 199 um, and is held to 205 um: left free, the router sent some
# 54 um along the channel on M5 and M6 (6.4 kohm, 67 fF, 189 ps at SS).
# laypnr's buffer_ports gives a net under such a rule no port buffer, so the
# rule waits until the port buffers stand and the nets reach no port.
if {[llength $crossing_pins]} {
    set crossing_nets [get_nets -of_objects [get_pins $crossing_pins]]
    set buffered [lmap net $crossing_nets { if {[llength [get_ports -quiet -of_objects $net]]} continue; set net }]
    if {[llength $buffered]} {
        set_net_routing -layers M5-M7 -max_length 205 $buffered
    }
}

# a level with room to spare prices a percent of the period at more area, and
# closes the ends within reach where others miss
if {[info exists area_per_period]} {
    set_opt_config -area_per_period $area_per_period -close_reachable 1
}
