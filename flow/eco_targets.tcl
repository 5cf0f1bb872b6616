# slack at the slice's input ports, for the slice round's link targets
# (make eco-targets). at the top: the least slack at each slice input pin over
# the four slices, on a top round's database with sign-off's parasitics and
# the slice round's views that it read. at the slice: each input port's worst
# slack on a slice round's database with sign-off's parasitics. both at SS,
# one line a port: name, slack in ps, and where the least slack was read.
set ::clock_tree_built 1
source flow/eco_common.tcl
read_db $::env(ECO_START)/final.odb
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
}
read_sdc $eco_sdc
source $platform/setRC.tcl
hooks

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return {}
    }
    return $slack
}

set least [dict create]
if {$level eq "hpr_top"} {
    foreach inst [get_cells -filter "ref_name == hpr_slice" *] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            set slack [pin_slack $pin]
            if {$port eq "core_clk" || $slack eq ""} {
                continue
            }
            if {![dict exists $least $port] || $slack < [lindex [dict get $least $port] 0]} {
                dict set least $port [list $slack [get_full_name $inst]]
            }
        }
    }
} else {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set slack [pin_slack $port]
        if {$name eq "core_clk" || $slack eq ""} {
            continue
        }
        dict set least $name [list $slack $name]
    }
}
if {![dict size $least]} {
    error "no slack read at the slice's input ports"
}
set report [open $::env(ECO_TARGETS_OUT) w]
dict for {port entry} $least {
    lassign $entry slack where
    puts $report [format "%s\t%.2f\t%s" $port $slack $where]
}
close $report
puts "eco targets: [dict size $least] ports written to $::env(ECO_TARGETS_OUT)"
