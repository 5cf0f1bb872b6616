set ::clock_tree_built 1
source flow/eco_common.tcl
set start $::env(ECO_START)
set frozen $::env(ECO_FROZEN)
set parasitics $::env(ECO_PARASITICS)

# routed database with sign-off's parasitics
# the parasitics come before the constraints, as in sign-off's session: the
# port delays count from the register nearest the mean clock arrival, which
# the constraints choose as they are read. read after them, the parasitics
# left the choice to unloaded wires, and round 1 on run 60 counted every port
# from u_replica1.compare_entry[128], 8.9 ps later at SS than sign-off's
# u_registers.host_ipv6[162]
set eco_setup_options {}
set eco_hold_options {}
read_db $start/final.odb
foreach corner $corners {
    read_spef -corner $corner $parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
}
read_sdc $eco_sdc
source $platform/setRC.tcl
if {[llength $signal_layers]} {
    set_wire_rc -signal -layers $signal_layers
}
set_dont_use $dont_use_cells
hooks

# output delays as sign-off reads them
source flow/output_delays.tcl
restate_output_delays $out/reports/eco_constraints.sdc

# link targets
# a level's round may ask more of some input ports than its constraints do,
# for links that miss at the level above (flow/LEVEL/eco.tcl); sign-off keeps
# the constraints as they are
if {[dict size $eco_input_targets]} {
    raise_input_delays $out/reports/eco_targets.sdc $eco_input_targets
}

proc report_slack {stage} {
    global out corners
    set report [open $out/reports/eco_$stage.txt w]
    foreach corner $corners {
        foreach side {max min} {
            set worst [worst_slack -$side -corner $corner]
            set total [total_negative_slack -$side -corner $corner]
            set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
            puts $report "$corner $side: worst [format %.1f $worst] ps, total [format %.1f $total] ps, failing endpoints $failing"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/reports/eco_${stage}_paths.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/eco_${stage}_hold.txt
}
report_slack start

# cells of the frozen database
# every limit counts against the frozen database's standard cells, taps, fill
# and decaps aside, as sign-off and the Vt check count them, so a later round
# adds its changes to those of the rounds before it
proc counted {master} {
    expr {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}
set frozen_master [dict create]
set file [open $frozen/final.def]
set inside 0
while {[gets $file line] >= 0} {
    if {!$inside} {
        set inside [regexp {^COMPONENTS } $line]
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        set master_object [[ord::get_db] findMaster $master]
        if {$master_object ne "NULL" && [counted $master_object]} {
            dict set frozen_master [string map {\\ {}} $name] $master
        }
    }
}
close $file
set frozen_cells [dict size $frozen_master]
if {!$frozen_cells} {
    error "no standard cell read from $frozen/final.def"
}

# kinds of change
# a Vt swap keeps the cell's footprint and pins, so its wires stay as they are
proc base_name {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
proc count_changes {} {
    global frozen_master
    set counts [dict create resized 0 swapped 0 added 0 removed 0 cells 0 slvt 0]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set master_name [$master getName]
        dict set present $name 1
        dict incr counts cells
        if {[string match *_ASAP7_75t_SL $master_name]} {
            dict incr counts slvt
        }
        if {![dict exists $frozen_master $name]} {
            dict incr counts added
        } elseif {[dict get $frozen_master $name] ne $master_name} {
            if {[base_name [dict get $frozen_master $name]] eq [base_name $master_name]} {
                dict incr counts swapped
            } else {
                dict incr counts resized
            }
        }
    }
    foreach name [dict keys $frozen_master] {
        if {![dict exists $present $name]} {
            dict incr counts removed
        }
    }
    return $counts
}

# limits
# the round stops before it writes anything once a limit is broken
proc check_limits {stage} {
    global frozen_cells eco_resized_share eco_added_share slvt_share out
    set counts [count_changes]
    set changed [expr {[dict get $counts resized] + [dict get $counts swapped]}]
    set limits [list \
        resized_or_swapped $changed [expr {int(floor($eco_resized_share * $frozen_cells))}] \
        added [dict get $counts added] [expr {int(floor($eco_added_share * $frozen_cells))}] \
        removed [dict get $counts removed] 0 \
        slvt [dict get $counts slvt] [expr {int(floor($slvt_share * [dict get $counts cells]))}]]
    set report [open $out/reports/eco_limits_$stage.txt w]
    puts $report "frozen cells $frozen_cells, cells now [dict get $counts cells]"
    puts $report "resized [dict get $counts resized], swapped [dict get $counts swapped]"
    set broken {}
    foreach {name count limit} $limits {
        puts $report [format "%-18s %6d of at most %6d" $name $count $limit]
        if {$count > $limit} {
            lappend broken "$name $count over $limit"
        }
    }
    close $report
    puts "eco $stage: $counts"
    if {[llength $broken]} {
        error "the ECO breaks its limits after $stage: [join $broken {, }]"
    }
    return $counts
}

# frozen clock tree
# the tree's buffers, gates and nets are frozen, and the repairs size only the data paths
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# swaps on failing paths
# each cell on a path that misses its margin tries its other Vt flavours, then
# its other sizes, and keeps the one that gains most at the path's end while
# the other check keeps its margin on every path through the cell and the
# cell's drivers keep their slack. a swap between Vt flavours keeps the
# footprint and the wires.
proc alternatives {master} {
    global dont_use_cells
    if {![regexp {^(.*x)[0-9]+[a-z0-9]*_ASAP7_75t_(L|R|SL)$} $master -> prefix]} {
        return {}
    }
    set same_size {}
    set other_sizes {}
    foreach cell [get_lib_cells -quiet */${prefix}*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {$name eq $master || $name in [concat $same_size $other_sizes]
                || ![regexp "^${prefix}\[0-9\]+\[a-z0-9\]*_ASAP7_75t_" $name]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} {
            continue
        }
        if {[base_name $name] eq [base_name $master]} {
            lappend same_size $name
        } else {
            lappend other_sizes $name
        }
    }
    list $same_size $other_sizes
}

proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

proc swap_paths {side margin other_margin passes} {
    global frozen_master frozen_cells eco_resized_share slvt_share
    set other [dict get {max min min max} $side]
    set changed 0

    # room left under the limits, so that the swaps stop short of them
    set counts [count_changes]
    set room [expr {int(floor($eco_resized_share * $frozen_cells)) - [dict get $counts resized] - [dict get $counts swapped]}]
    set slvt_room [expr {int(floor($slvt_share * [dict get $counts cells])) - [dict get $counts slvt]}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
        set gained 0
        foreach end $ends {
            set end_pin [$end pin]
            foreach pin [[$end path] pins] {
                if {[slack_of $end_pin $side] >= $margin} {
                    break
                }
                if {[$pin is_top_level_port] || ![$pin is_driver]
                        || [[sta::sta_to_db_inst [$pin instance]] isDoNotTouch]} {
                    continue
                }
                set cell [get_cells [get_full_name [$pin instance]]]
                set master [get_property $cell ref_name]
                set name [string map {\\ {}} [get_full_name [$pin instance]]]
                set as_frozen [expr {[dict exists $frozen_master $name] && [dict get $frozen_master $name] eq $master}]
                if {$as_frozen && $room <= 0} {
                    continue
                }
                set drivers {}
                foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                        lappend drivers $driver [expr {min([slack_of $driver $side], $margin)}]
                    }
                }
                set floor [expr {min([slack_of $pin $other], $other_margin)}]
                set best $master
                set best_slack [slack_of $end_pin $side]
                set tiers [alternatives $master]
                if {!$::eco_swap_sizes} {
                    set tiers [lrange $tiers 0 0]
                }
                foreach tier $tiers {
                    if {$best_slack >= $margin} {
                        break
                    }
                    foreach candidate $tier {
                        if {[string match *_SL $candidate] && ![string match *_SL $master] && $slvt_room <= 0} {
                            continue
                        }
                        replace_cell $cell $candidate
                        set slack [slack_of $end_pin $side]
                        # SLVT, which is capped, must gain a picosecond more
                        if {[string match *_SL $candidate]} {
                            set slack [expr {$slack - 1}]
                        }
                        if {$slack <= $best_slack + 0.1 || [slack_of $pin $other] < $floor} {
                            continue
                        }
                        set kept 1
                        foreach {driver limit} $drivers {
                            if {[slack_of $driver $side] < $limit} {
                                set kept 0
                            }
                        }
                        if {$kept} {
                            set best $candidate
                            set best_slack $slack
                        }
                    }
                }
                replace_cell $cell $best
                if {$best ne $master} {
                    incr changed
                    set gained 1
                    if {$as_frozen} {
                        incr room -1
                    }
                    incr slvt_room [expr {[string match *_SL $master] - [string match *_SL $best]}]
                }
            }
        }
        if {!$gained} {
            break
        }
    }
    puts "eco: $changed cells swapped or resized on $side paths"
}

# placement held
# every cell that stands now is locked through the repairs, which would
# otherwise move neighbours to make room and reroute their nets
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# setup
swap_paths max $eco_setup_margin $eco_swap_hold_margin $eco_swap_passes
check_limits swaps
repair_timing -setup -sequence $eco_setup_moves -setup_margin $eco_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$eco_setup_options
check_limits sizing
if {[worst_slack -max] < $eco_setup_margin && $eco_buffering} {
    repair_timing -setup -sequence $eco_setup_moves,buffer -setup_margin $eco_setup_margin \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$eco_setup_options
    check_limits buffering
}

# hold
# swaps first, and hold buffers only for what they leave
swap_paths min $eco_hold_margin $eco_setup_margin $eco_swap_passes
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent [expr {100 * $eco_added_share}] {*}$eco_hold_options
}
check_limits hold
swap_paths max $eco_setup_margin $eco_swap_hold_margin $eco_swap_passes
check_limits repaired
report_slack repaired

# legalize
# unchanged cells are locked, so that only new and resized cells move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [lindex [dict get $original $name] 0] ne [$inst getMaster]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]} {
        $inst setPlacementStatus [lindex [dict get $original $name] 2]
    }
}
check_placement -verbose

# nets to route again
# a net keeps its wires where none of its cells moved or took another footprint
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]} {
        lassign [dict get $original $name] master location
        if {[$inst getLocation] eq $location && ([$inst getMaster] eq $master
                || [base_name [$master getName]] eq [base_name [[$inst getMaster] getName]])} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# fill
# as in the frozen flow, fill goes in before the route so that the wires keep
# their spacing to the decaps
filler_placement {DECAP* FILLER*}
check_placement -verbose
global_connect

detailed_route -output_drc $out/reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/eco_antennas.txt

# round's database
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals [lmap term [[[ord::get_db] findMaster $master] getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/final.v
write_sdc $out/final.sdc

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
foreach corner {slow typical fast} {
    write_spef $out/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
}
report_slack final

# round's figures
set counts [check_limits final]
set file [open $out/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set summary [open $out/reports/eco_summary.txt w]
foreach key {resized swapped added removed cells slvt} {
    puts $summary "$key [dict get $counts $key]"
}
puts $summary "frozen_cells $frozen_cells"
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "router_violations $violations"
close $summary
