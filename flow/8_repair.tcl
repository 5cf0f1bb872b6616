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
hook repair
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
