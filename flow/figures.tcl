# slack at each corner, cells and utilization after a stage
# utilization is on the plan's basis, standard cells without fill and decaps
# over the core less the macros
proc report_figures {stage} {
    global out corners
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

    set report [open $out/reports/$stage.txt w]
    puts $report "cells $cells, area [format %.0f $cell_area] um2"
    puts $report "utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]%"
    foreach corner $corners {
        foreach side {max min} {
            set worst [worst_slack -$side -corner $corner]
            set total [total_negative_slack -$side -corner $corner]
            puts $report "$corner $side: worst [format %.1f $worst] ps, total [format %.1f $total] ps"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/reports/${stage}_ends.txt
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/${stage}_hold.txt
    report_clock_skew > $out/reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -violators > $out/reports/${stage}_limits.txt
}
