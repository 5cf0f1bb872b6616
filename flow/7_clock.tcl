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

create_ndr -name clock_trunk -spacing *2

# a level with blocks builds its own trunk to their clock pins, and the tool
# builds the trees below it
set clock_tree_nets {}
if {[file exists flow/$level/trunk.tcl]} {
    source flow/$level/trunk.tcl
}
set tree_options {}
hook tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -apply_ndr none {*}$tree_options \
    {*}[expr {[llength $clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]
if {[file exists flow/$level/balance.tcl]} {
    source flow/$level/balance.tcl
}

# trunk rule
# nets of the clock network that drive only tree buffers and blocks route at
# twice the spacing, on the layers that the floorplan stage gives clock nets.
# leaves keep the default rule, since they reach the registers on M2 and M3.
# a buffer of a tree cell's master that carries no clock, such as a port
# buffer in front of a block's link pin, keeps the default rule: given the
# trunk rule, the top's crossing links went round in the channel for want of
# tracks at twice the spacing (up to 70 fF for 43, run 41).
set tree_cells [concat $clock_buffers $clock_root]
set trunk 0
set data_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_cells} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set output [get_pins -quiet [$inst getName]/Y]
    if {![llength $output] || ![llength [get_property $output clocks]]} {
        incr data_buffers
        continue
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; [$iterm getInst] getMaster }]
    if {[llength $loads] && [llength [lmap load $loads { if {[$load getName] in $tree_cells || [$load isBlock]} continue; set load }]] == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "clock trunk nets: $trunk; buffers of tree masters off the clock network: $data_buffers"

# leaves: tree buffers that drive register clock pins, each with the net above
# its tree. a macro takes only a leaf of the net that it left, since a leaf of
# another tree may stand behind a clock gate.
proc tree_root {net} {
    global tree_cells
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_cells} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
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
            lappend leaves [list {*}[$inst getLocation] $net [tree_root $net]]
            break
        }
    }
}

# each macro clock pin takes 25 fF, as much as thirty registers, so it gets a
# leaf of its own beside the pin, of the largest tree buffer, fed from the net
# above the nearest leaf
set macro_leaf [[ord::get_db] findMaster [lindex $clock_buffers end]]
set own 0
foreach entry $parked {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best {}
    set distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net leaf_root
        if {[$leaf_root getId] != [$root getId]} {
            continue
        }
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    if {$best eq ""} {
        $iterm connect $root
        continue
    }
    set sibling [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $macro_leaf clock_macro_leaf[incr own]]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    set net [odb::dbNet_create $block [$buffer getName]_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
puts "macro clock pins: [llength $parked], $own on leaves of their own"

# the tree again, with the macros on it
hook clock

# constraints again, now against the built tree, so that port delays count
# from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
if {[hold_repaired clock]} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
} else {
    repair_timing -setup -setup_margin $setup_margin
    # the ports' paths still have their hold repaired here, where the repair
    # weighs it against their setup: in a trial that repaired hold on the
    # routed slice alone, a table link input took four hold buffers, 63 ps
    # more at SS than on the slice of run 48, and the setup that its view
    # asks of the top rose by 40 ps
    set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    set_false_path -hold {*}$registers
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    unset_path_exceptions -hold {*}$registers
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/figures.tcl
report_figures 7_clock

save_stage 7_clock
