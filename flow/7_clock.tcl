source flow/common.tcl
load_stage 6_placed
source flow/$level/clock.tcl

# macros off the tree
# the tree builder gives macros a tree of their own, clocked well before the
# registers, which costs hold buffers at every SRAM output. their clock pins
# leave the net while the tree is built and join the nearest leaf after it.
set block [ord::get_db_block]
set parked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend parked [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root
hook clock

# leaves: tree buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list {*}[$inst getLocation] $net]
            break
        }
    }
}
foreach entry $parked {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best {}
    set distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    $iterm connect [expr {$best eq "" ? $root : $best}]
}

# constraints again, now against the built tree, so that port delays count
# from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/7_clock_skew.txt
report_worst_slack -max > $out/reports/7_clock.txt
report_worst_slack -min >> $out/reports/7_clock.txt
report_tns -max >> $out/reports/7_clock.txt
report_tns -min >> $out/reports/7_clock.txt

save_stage 7_clock
