set ::clock_tree_built 1
source flow/common.tcl
load_stage 7_clock
source flow/$level/clock.tcl
source flow/$level/route.tcl

# register file pins
# the register file's abstract leaves M4 open for 0.1 um inside its pin edge,
# and the router drops vias into that strip, 13 nm from the file's own supply
# stripes. its outline is closed on M4, as the template SRAM's abstract is, so
# that every pin is entered along M4 from outside.
set register_file [[ord::get_db] findMaster fakeregfile_128x64]
if {$register_file ne "NULL"} {
    odb::dbBox_create $register_file [[ord::get_db_tech] findLayer M4] 0 0 [$register_file getWidth] [$register_file getHeight]
}

# spaced links
# block pins that the level names (spaced_link_pins) get a rule of the least
# width and the level's spacing on M7 (spaced_link_spacing), the layer of the
# crossings, so that the tracks beside them stay empty. sign-off's extraction
# draws a crossing's straight M7 run as one resistor of some 2.3 kohm with
# all its coupling on the far node, where a neighbour along the whole run
# put 21.5 fF (buf0_tx_ready on the top of run 81). a wider wire cannot be
# drawn: the router keeps wide rules on M7 at the least width, since ASAP7's
# cuts must be as wide as their metal (Runs, record End-caps and the
# extraction of crossings)
set block [ord::get_db_block]
if {[llength $spaced_link_pins] && [$block findNonDefaultRule spaced_link] eq "NULL"} {
    create_ndr -name spaced_link -spacing [list M1:M6 *1 M7 $spaced_link_spacing]
    foreach pin $spaced_link_pins {
        assign_ndr -ndr spaced_link -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
}

# capacity beside the straps
# the global router counts a track beside a strap as free where the detailed
# router cannot use it for the strap's spacing. on the top it put 25 pairs of
# crossing links on one M7 track beside a strap pair, each along a whole
# slice, and the detailed router left them as 9,370 shorts. the gcells beside
# each strap of the layers that the level names give up a share of their
# capacity.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach {layer side share} $strap_side_adjustments {
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && [$wire getDY] > 10 * [$wire getDX]} {
                    lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
    }
    set regions 0
    foreach strap [lsort -unique $straps] {
        lassign $strap x0 y0 x1 y1
        set left [expr {max([$die xMin], $x0 - round($side * $dbu))}]
        set right [expr {min([$die xMax], $x1 + round($side * $dbu))}]
        foreach {a b} [list $left $x0 $x1 $right] {
            if {$b > $a} {
                set_global_routing_region_adjustment [lmap value [list $a $y0 $b $y1] { expr {$value / double($dbu)} }] -layer $layer -adjustment $share
                incr regions
            }
        }
    }
    puts "route: $regions regions of $side um beside the $layer straps give up [expr {round($share * 100)}]% of their capacity"
}

# global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/8_route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
if {$route_repair} {
    global_route -start_incremental
    # scan_en and scan_mode are constant only for timing, and their trees are
    # repaired on their real wires like any other net
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    if {[hold_repaired route]} {
        repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
    } else {
        repair_timing -setup -setup_margin $route_setup_margin
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/8_route_congestion.rpt
    estimate_parasitics -global_routing
}
source flow/figures.tcl
report_figures 8_global_route

# antennas
# the kit's technology LEF has no antenna rules, so this repairs nothing today;
# it stays so that a rule added there is met
repair_antennas
check_placement -verbose

# fill
# fillers and decaps go in before the detailed route, so that its wires keep
# their spacing to the decaps' metal
filler_placement {DECAP* FILLER*}
check_placement -verbose

# supply pins
# the scan flops were made anew after the floorplan, and their supply pins
# join the grid only here
global_connect

detailed_route -output_drc $out/reports/8_route_drc.rpt -verbose 1

check_antennas -report_file $out/reports/8_route_antennas.txt

save_stage 8_route
