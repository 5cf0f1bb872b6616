set ::clock_tree_built 1
set built_views 1
set final_stage 1
source flow/common.tcl
source flow/$level/route.tcl
load_stage 8_repair
hook routed

# M2 end-caps on the rail vias, where the level's rails are M1 alone, and
# the router's mends of the wires that they crowd
if {$rail_end_cap > 0} {
    source flow/end_caps.tcl
    add_rail_end_caps $rail_end_cap
    detailed_route -output_drc $out/reports/9_final_route_drc.rpt -verbose 1
}

# cells swapped to another Vt of the same footprint and pins after the
# routed repair (final_swaps), so that no wire moves: a little hold on a port
swap_cells $final_swaps

# final database
# written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def

# netlist without the cells that have no signal pin (taps, fill and decaps)
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals [lmap term [[[ord::get_db] findMaster $master] getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/final.v

# parasitics
# the kit has one set of extraction rules, so every corner's file holds the
# same values. a route that the router left with shorts is still extracted, so
# that the level gets its figures and checks; its markers fail it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner {slow typical fast} {
    write_spef $out/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
}

# constraints on the parasitics, as sign-off reads them (8_repair.tcl)
read_constraints
source flow/output_delays.tcl
restate_output_delays $out/reports/9_final_constraints.sdc

source flow/figures.tcl
report_figures 9_final
if {[llength [get_cells -quiet -filter "ref_name == hpr_slice" u_slice*]]} {
    source flow/links.tcl
    report_links $out/reports/9_final_links.txt $out/reports/9_final_link_paths.txt slow fast
}

# layout checks
# each line gives a count that must be zero
set checks [open $out/reports/9_final_checks.txt w]

check_setup -verbose -unconstrained_endpoints > $out/reports/9_final_setup.txt
# the timer lists an endpoint that only a set_max_delay bounds, such as a
# register behind a static input or the reset synchronizer, as unconstrained.
# an endpoint counts here only if no path to it is timed. it also lists an
# input port that drives nothing (the AHB's htrans[0], which a slave does not
# read): such a port has no path to time and is counted on its own.
set unconstrained 0
set bounded 0
set unloaded 0
set file [open $out/reports/9_final_setup.txt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && [llength [find_timing_paths -to $pin]]} {
        incr bounded
    } elseif {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"
              && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]} {
        puts "unloaded input: $name"
        incr unloaded
    } else {
        puts "unconstrained endpoint: $name"
        incr unconstrained
    }
}
close $file
puts $checks "unconstrained_endpoints $unconstrained"
puts $checks "bounded_endpoints $bounded"
puts $checks "unloaded_inputs $unloaded"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $checks "unrouted_nets $unrouted"

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/reports/9_final_grid_$net.txt}]} {
        incr unconnected
    }
}
puts $checks "unconnected_supplies $unconnected"

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
set illegal 0
foreach box $macros {
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid} {
        incr illegal
    }
    foreach other $macros {
        if {$other ne $box && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr illegal
        }
    }
}
puts $checks "illegal_macros $illegal"
close $checks
