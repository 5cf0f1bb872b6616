set ::clock_tree_built 1
set built_views 1
source flow/common.tcl
load_stage 8_route
source flow/$level/route.tcl

# routed repair
# the last setup and hold misses are mended on extracted routes, and only the
# nets that change are routed again. where no net was routed again, the
# route's own marker report stands for this stage. a level may give the
# repair its link outputs' slew limit (repair_link_slew), and may have its
# scan enable trees repaired on their routed wires (repair_scan_trees).
file delete $out/reports/8_repair_drc.rpt
if {[info exists repair_link_slew]} {
    set link_slew $repair_link_slew
    read_constraints
}
if {[info exists repair_scan_trees] && $repair_scan_trees} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
swap_cells $repair_swaps

# constraints on the routed parasitics
# the port delays count from the register nearest the mean clock arrival,
# which the constraints choose as they are read, and sign-off chooses it on
# its parasitics. chosen on the tree's estimates, the top's reference stood
# 19.2 ps later at FF than sign-off's, and the repair left 236 buffer link
# inputs up to 10.6 ps short of hold at sign-off. the output delays are timed
# against their reference's late arrival, as sign-off times them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_repair_start.spef
foreach corner $corners {
    read_spef -corner $corner $out/8_repair_start.spef
}
file delete $out/8_repair_start.spef
read_constraints
if {[info exists repair_scan_trees] && $repair_scan_trees} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
source flow/output_delays.tcl
restate_output_delays $out/reports/8_repair_constraints.sdc

# links held out of the hold repair
# the router's extraction reads a crossing's straight M7 run faster than
# sign-off does, which read hold at FF some 30 ps better there (+80.6 against
# +51.5 ps on u_slice1/buf_rx_data[56]). the repair padded such inputs, which
# sign-off then missed in setup at SS (-34.6 ps over 117 crossing inputs). the
# nets from the port to each slice input that the level names are held as
# they are through the repair, and sign-off judges their hold
set held_nets {}
if {[info exists repair_held_inputs]} {
    set held_pins [get_pins $repair_held_inputs -filter "direction == input"]
    foreach pin $held_pins {
        set net [get_nets -of_objects $pin]
        while {1} {
            lappend held_nets [get_full_name $net]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_cells -of_objects $drivers]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    set held_nets [lsort -unique $held_nets]
    set_dont_touch [get_nets $held_nets]
    puts "routed repair: [llength $held_nets] nets of [llength $held_pins] slice inputs held"
}
hook repair
if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
}
if {![file exists $out/reports/8_repair_drc.rpt]} {
    file copy $out/reports/8_route_drc.rpt $out/reports/8_repair_drc.rpt
    puts "routed repair: no net routed again, the route's markers stand"
}

# threshold voltage recovery
# a cell on SLVT whose every output keeps more slack than vt_recover_slack
# at SS goes to LVT, which has the same footprint and needs no new wire: the
# top's repairs had put 29.6% of its cells on SLVT, over the 25% cap (build
# of commit 8788e0b). two passes, timed again between them, after the
# routed repair: ahead of it, the repair's first legalization failed on the
# swapped cells (DPL-0050).
if {[info exists vt_recover_slack]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/8_repair_recover.spef
    foreach corner $corners {
        read_spef -corner $corner $out/8_repair_recover.spef
    }
    foreach limit [list [expr {1.5 * $vt_recover_slack}] $vt_recover_slack] {
        set swapped 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_SL $master]} {
                continue
            }
            set low [[ord::get_db] findMaster "[string range $master 0 end-2]L"]
            if {$low eq "NULL"} {
                continue
            }
            set worst inf
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
            if {$worst > $limit} {
                $inst swapMaster $low
                incr swapped
            }
        }
        puts "threshold recovery: $swapped cells from SLVT to LVT above [format %.0f $limit] ps of slack"
    }
    file delete $out/8_repair_recover.spef
}

save_stage 8_repair
