# link classes of the top
# a slice's port links end on the south edge and its buffer links on the
# north edge, so the port links of the north row and the buffer links of the
# south row cross the other row's slice. the replica links stay in the spine.
proc link_classes {} {
    set classes {}
    foreach {name slices pattern} {
        port_own {0 1} port_* port_crossing {2 3} port_*
        buffer_own {2 3} buf_* buffer_crossing {0 1} buf_*
        replica {0 1 2 3} {lookup_* learn_* table_* mgmt_rd_* mgmt_drain_*}
    } {
        foreach direction {input output} {
            set pins {}
            foreach slice $slices {
                foreach item $pattern {
                    lappend pins {*}[get_pins -quiet u_slice$slice/$item -filter "direction == $direction"]
                }
            }
            dict set classes ${name}_[expr {$direction eq "input" ? "in" : "out"}] $pins
        }
    }
    return $classes
}

# worst setup and hold slack through each class, and its worst paths
proc report_links {summary paths setup_corner hold_corner} {
    set file [open $summary w]
    set detail [open $paths w]
    puts $file [format "%-22s %6s %10s %10s" class pins setup hold]
    dict for {name pins} [link_classes] {
        set line [format "%-22s %6d" $name [llength $pins]]
        foreach {side corner} [list max $setup_corner min $hold_corner] {
            set options [list -through $pins -path_delay $side]
            if {$corner ne ""} {
                lappend options -corner $corner
            }
            set path [lindex [find_timing_paths {*}$options] 0]
            if {$path eq ""} {
                append line [format " %10s" none]
                continue
            }
            append line [format " %10.1f" [get_property $path slack]]
            puts $detail "$name, $side"
            with_output_to_variable text [list report_checks {*}$options -fields {capacitance slew input_pins} -digits 1]
            puts $detail $text
        }
        puts $file $line
    }
    close $file
    close $detail
}
