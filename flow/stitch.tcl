# scan chains
# Each clock's scan flops are ordered along a serpentine of 10 um strips and cut
# into as many runs as the clock has chains, so that a chain holds one clock
# and its links stay short. A synchronizer's first stage goes straight before
# its second, so that it feeds nothing else and no chain ends on it.
set block [ord::get_db_block]
set db [ord::get_db]

proc serpentine {units} {
    set strip [ord::microns_to_dbu 10]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set port $first_scan_chain
dict for {clock count} $scan_clocks {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }

    # units of one flop, or a synchronizer's two stages
    set units {}
    dict for {name inst} $flops {
        if {[string match *second_stage* $name] || [string match *sync_out* $name]} {
            set first [string map {second_stage first_stage sync_out first_stage} $name]
            if {[dict exists $flops $first]} {
                continue
            }
        }
        set unit [list $inst]
        if {[string match *first_stage* $name]} {
            foreach second [list [string map {first_stage second_stage} $name] [string map {first_stage sync_out} $name]] {
                if {[dict exists $flops $second]} {
                    lappend unit [dict get $flops $second]
                }
            }
        }
        lappend units $unit
    }

    set ordered [serpentine $units]
    for {set c 0} {$c < $count} {incr c} {
        set run [concat {*}[lrange $ordered [expr {$c * [llength $ordered] / $count}] [expr {($c + 1) * [llength $ordered] / $count - 1}]]]

        # scan_in to the first flop, each QN to the next SI
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $run {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }

        # the last QN drives scan_out through a buffer of its own; what the
        # netlist had on the port goes, unless other cells read it
        set bterm [$block findBTerm "scan_out\[$port\]"]
        set old [$bterm getNet]
        set name [$old getName]
        $bterm disconnect
        set drivers [lmap iterm [$old getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
        if {[llength [$old getITerms]] == [llength $drivers]} {
            foreach inst $drivers {
                puts "removed [$inst getName], which drove only a scan output"
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        } else {
            $old rename ${name}_inner
        }
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
        set last [lindex $run end]
        set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$port]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        puts "chain $port on $clock: [llength $run] flops"
        incr port
    }
}
