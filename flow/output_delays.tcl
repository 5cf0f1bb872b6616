# output delays as sign-off reads them
# an output delay that counts from a reference register is timed for setup
# against that register's late clock arrival in sign-off, and against its
# early one by the router's timer, which put every output port some 54 ps
# behind sign-off at SS (round 1 on run 60: -48.0 ps on buf1_tx_data[191],
# which sign-off passed at +4.2). restate_output_delays sets the late delays
# again against the clock's edge, less the reference's late arrival at the
# slowest corner loaded, so that setup there reads as in sign-off; hold keeps
# the stricter reading. FILE receives the constraints as they stood.
proc restate_output_delays {file} {
    write_sdc $file
    set chan [open $file]
    set text [read $chan]
    close $chan
    set count 0
    set ports [dict create]
    foreach line [split $text \n] {
        if {![string match set_output_delay* $line] || ![string match {* -max *} $line]
                || ![string match {*-reference_pin*} $line]} {
            continue
        }
        if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] ((?:-rise |-fall )?)-max -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $line -> delay clock edge reference port]} {
            error "an output delay that cannot be read: $line"
        }
        dict lappend ports [list $delay $clock $edge $reference] $port
        incr count
    }
    # one call a group of ports, since each call checks every port's delays
    dict for {key group} $ports {
        lassign $key delay clock edge reference
        set late [get_property [get_pins $reference] arrival_max_rise]
        unset_output_delay {*}$edge -max -clock $clock [get_ports $group]
        set_output_delay {*}$edge -max -clock $clock -add_delay [expr {$delay - $late}] [get_ports $group]
    }
    puts "output delays: $count in [dict size $ports] groups timed against their reference's late arrival"
}

# input delays raised for a round's link targets
# TARGETS is a dict of input ports and the picoseconds by which each one's late
# input delay rises; the delay keeps its clock, edge and reference register.
# FILE receives the constraints as they stood. a port without a late input
# delay, or one that cannot be read, stops the round.
proc raise_input_delays {file targets} {
    write_sdc $file
    set chan [open $file]
    set text [read $chan]
    close $chan
    set found [dict create]
    foreach line [split $text \n] {
        if {![string match set_input_delay* $line] || ![string match {* -max *} $line]} {
            continue
        }
        if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] ((?:-rise |-fall )?)-max -add_delay (?:-reference_pin \[get_pins \{(.+)\}\] )?\[get_ports \{(.+)\}\]$} \
                $line -> delay clock edge reference port]} {
            error "an input delay that cannot be read: $line"
        }
        if {[dict exists $targets $port]} {
            dict lappend found $port [list $delay $clock $edge $reference]
        }
    }
    dict for {port extra} $targets {
        if {![dict exists $found $port]} {
            error "link target on $port, which has no late input delay"
        }
        # set again with its clock, edge and reference, a delay replaces the old one
        foreach entry [dict get $found $port] {
            lassign $entry delay clock edge reference
            set options [list {*}$edge -max -clock $clock -add_delay]
            if {$reference ne ""} {
                lappend options -reference_pin [get_pins $reference]
            }
            set_input_delay {*}$options [expr {$delay + $extra}] [get_ports $port]
        }
    }
    puts "input delays: [dict size $targets] ports raised for their link targets"
}
