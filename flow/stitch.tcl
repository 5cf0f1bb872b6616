# scan chains
# each clock's scan flops are cut into as many bands as the clock has chains,
# side by side along the edge that holds the scan pins. a chain runs out from
# that edge through one half of its band and back through the other, so that
# both its ends lie at the pins and its links stay short. a synchronizer's
# first stage goes straight before its second, so that it feeds nothing else
# and no chain ends on it.
set block [ord::get_db_block]
set db [ord::get_db]

# a link between registers under different clock gates has the derate of
# both clock branches below the root in its hold check, and took hold
# buffers where a link under one gate took none: on the routed slice of
# run 48, 9,813 of the 17,422 links crossed gates and carried 7,276 of the
# 7,473 hold buffers on scan links. where scan_domains is set, each band
# therefore runs out and back through the registers of one gate (or of the
# ungated clock) after another, so that a chain crosses gates only between
# these runs.
proc clock_domain {unit} {
    [[[lindex $unit 0] findITerm CLK] getNet] getName
}

proc out_and_back {entries} {
    set middle [expr {([llength $entries] - 1) / 2}]
    set out [lsort -integer -index 1 [lrange $entries 0 $middle]]
    set back [lsort -integer -decreasing -index 1 [lrange $entries [expr {$middle + 1}] end]]
    concat {*}[lmap entry [concat $out $back] { lindex $entry 2 }]
}

proc chains {units count} {
    global scan_side scan_domains
    set die [[ord::get_db_block] getDieArea]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        switch $scan_side {
            east {lappend keyed [list $y [expr {[$die xMax] - $x}] $unit]}
            west {lappend keyed [list $y $x $unit]}
            south {lappend keyed [list $x $y $unit]}
            north {lappend keyed [list $x [expr {[$die yMax] - $y}] $unit]}
        }
    }
    set keyed [lsort -integer -index 0 $keyed]
    set runs {}
    for {set c 0} {$c < $count} {incr c} {
        set first [expr {$c * [llength $keyed] / $count}]
        set last [expr {($c + 1) * [llength $keyed] / $count - 1}]
        set band [lrange $keyed $first $last]
        if {![info exists scan_domains] || !$scan_domains} {
            lappend runs [out_and_back $band]
            continue
        }
        set domains [dict create]
        foreach entry $band {
            dict lappend domains [clock_domain [lindex $entry 2]] $entry
        }
        set run {}
        foreach domain [lsort [dict keys $domains]] {
            lappend run {*}[out_and_back [dict get $domains $domain]]
        }
        lappend runs $run
    }
    return $runs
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

# a net that nothing reads goes, with the cells that drove only it
proc sweep {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; $iterm getNet }]
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
        if {![llength $outputs]} {
            puts "removed [$inst getName], which drove only a scan output"
            odb::dbInst_destroy $inst
            foreach input $inputs {
                sweep $input
            }
        }
    }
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

    foreach run [chains $units $count] {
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
        $old rename ${name}_netlist
        sweep $old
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
