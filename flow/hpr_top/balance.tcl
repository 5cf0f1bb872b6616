# balance
# the top's registers are brought to the slices' registers: the arrival at a
# slice's clock pin, plus the mean latency of the registers inside the slice
# at SS, which its views stage writes. the views' own clock tree arcs give the
# earliest and the latest register, whose midpoint stood 15 ps early. delay
# buffers go in ahead of each tap until its registers' mean arrival is within
# half a buffer of that, and the tap keeps driving its tree. put behind it,
# the first one drove the whole tree and moved the larger tap by some 48 ps,
# which left it 20 to 24 ps off the target.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set file [open [block_view hpr_slice hpr_slice_clock.txt]]
set inside [string trim [read $file]]
close $file

# arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}
set slices [get_pins -of_objects [get_cells -filter "ref_name == hpr_slice"] -filter "name == core_clk"]
set pin_arrival [expr {[tcl::mathop::+ {*}[lmap pin $slices { clock_arrival $pin slow }]] / [llength $slices]}]
set target [expr {$pin_arrival + $inside}]

# clock pins of the registers behind a tap, through buffers and clock gates
proc tap_sinks {tap} {
    set sinks {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# mean arrival of a sample of the tap's registers
proc tap_mean {sample} {
    expr {[tcl::mathop::+ {*}[lmap pin $sample { clock_arrival [get_pins $pin] slow }]] / [llength $sample]}
}

foreach name $taps {
    set tap [$block findInst $name]
    lassign [$tap getLocation] tap_x tap_y
    set sinks [tap_sinks $tap]
    set every [expr {max(1, [llength $sinks] / 200)}]
    set sample [lmap {pin} [lsort $sinks] { if {[incr count] % $every} continue; set pin }]
    set step $delay_step
    set delays 0
    while {1} {
        set mean [tap_mean $sample]
        if {$target - $mean < $step / 2} {
            break
        }
        set before $mean
        set buffer [insert_buffer -load_pins [list $name/A] -buffer_cell $delay_cell \
            -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu) + 1}]] -buffer_name clock_delay -net_name clock_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {[tap_mean $sample] - $before}]
        incr delays
    }
    set_dont_touch [get_cells $name]
    puts [format "clock balance: %s, %d registers at %.1f ps after %d delay buffers, slice pins %.1f ps, inside the slices %.1f ps" \
        $name [llength $sinks] $mean $delays $pin_arrival $inside]
}
