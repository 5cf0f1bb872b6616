# trunk
# core_clk runs up the spine from its pin on the south edge to the middle of
# the channel between the rows, there turns down to the lower slices' clock
# pins and up to the upper ones, and at each row splits west and east into
# two equal branches, one to each slice pin. the top's own registers hang on taps at the pin, whose trees
# the tool builds, and which are delayed to the slices' registers afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set source [$port getNet]
set trunk_cell [[ord::get_db] findMaster $clock_root]
set pin_box [$port getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# the slice pins by row and side
set slice_pins {}
foreach iterm [$source getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "hpr_slice"} {
        lassign [$iterm getAvgXY] found x y
        lappend slice_pins [list $x $y $iterm]
    }
}
set rows [lsort -integer -unique [lmap pin $slice_pins { lindex $pin 1 }]]
set middle_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2}]

# a buffer of the trunk at a place, driving a new net
proc trunk_buffer {name x y input} {
    global block trunk_cell trunk_cells
    set inst [odb::dbInst_create $block $trunk_cell $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    return $output
}
set trunk_cells {}

# the top's own sinks move to the tap before the trunk is built on the pin's net
set tap_input [odb::dbNet_create $block core_clk_tap_in]
$tap_input setSigType CLOCK
foreach iterm [$source getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "hpr_slice"} {
        $iterm disconnect
        $iterm connect $tap_input
    }
}

# spine: repeaters every 96 um or less from the pin to the channel
set spine_y [expr {1.5 * $dbu}]
set net [trunk_buffer clock_trunk_root $spine_x $spine_y $source]
set steps [expr {int(ceil(($middle_y - $spine_y) / (96.0 * $dbu)))}]
for {set step 1} {$step < $steps} {incr step} {
    set net [trunk_buffer clock_trunk_spine$step $spine_x [expr {$spine_y + $step * ($middle_y - $spine_y) / $steps}] $net]
}
set middle [trunk_buffer clock_trunk_middle $spine_x $middle_y $net]

# rows, each buffer driving the branches to its row's two slices
foreach row $rows {
    set row_net [trunk_buffer clock_trunk_row[lsearch $rows $row] $spine_x $row $middle]
    foreach pin $slice_pins {
        lassign $pin x y iterm
        if {$y == $row} {
            $iterm disconnect
            $iterm connect $row_net
        }
    }
}

# taps beside the root, one for the registers and one for the clock gates,
# since the tool does not balance the trees behind the gates against the rest
set register_tap [trunk_buffer clock_tap $spine_x [expr {$spine_y + 2 * $dbu}] $source]
set gate_tap [trunk_buffer clock_gate_tap $spine_x [expr {$spine_y + 3 * $dbu}] $source]
foreach iterm [$tap_input getITerms] {
    set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
    $iterm disconnect
    $iterm connect [expr {$gate ? $gate_tap : $register_tap}]
}
odb::dbNet_destroy $tap_input

# the taps stay free for the delay buffers that follow the trees
set taps {clock_tap clock_gate_tap}
set fixed [lmap inst $trunk_cells { if {[$inst getName] in $taps} continue; set inst }]
set_dont_touch [lmap inst $fixed { get_cells [$inst getName] }]
set_dont_touch [lmap inst $fixed { get_nets [[[$inst findITerm Y] getNet] getName] }]
puts "clock trunk: [llength $trunk_cells] buffers, [llength $slice_pins] slice pins, rows at [lmap row $rows { expr {$row / $dbu} }] um"

# trees: the taps, the clock gates behind them and the fabric clock
set clock_tree_nets [list [$register_tap getName] [$gate_tap getName]]
foreach iterm [$gate_tap getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend clock_tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
lappend clock_tree_nets [[[$block findBTerm fabric_clk] getNet] getName]
