# placement figures
# utilization is given on the plan's basis, standard cells (taps and buffers
# included) over the core less the macros, and on the sign-off's, which counts
# the macros as well.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set threshold {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr threshold $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

set report [open $out/reports/6_placed.txt w]
puts $report "cells $cells, of them $taps taps"
puts $report "cell area [format %.0f $cell_area] um2"
puts $report "macro area [format %.0f $macro_area] um2"
puts $report "core [format %.2f [expr {[$core dx] / $dbu}]] x [format %.2f [expr {[$core dy] / $dbu}]] um"
puts $report "utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]% (cells over core less macros)"
puts $report "utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]% (cells and macros over core)"
dict for {vt count} $threshold {
    puts $report "threshold $vt: $count cells, [format %.1f [expr {100.0 * $count / $cells}]]%"
}
foreach {side corner} {max slow min fast} {
    puts $report "worst slack -$side at $corner: [format %.1f [worst_slack -$side -corner $corner]] ps"
    puts $report "total negative slack -$side at $corner: [format %.1f [total_negative_slack -$side -corner $corner]] ps"
}
close $report

report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/reports/6_placed_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/reports/6_placed_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/6_placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_placed_limits.txt
