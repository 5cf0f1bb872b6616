set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_DIR)
set sdc constraints/hpr_top.$mode.sdc
# the hand-off reads an ECO round on the ECO's constraints
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set files [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)]

proc fail {text} {
    puts "FLAT FAIL: $text"
    exit 1
}

foreach file $files {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {$corner ni {SS FF}} {
    fail "no corner $corner, only SS or FF"
}

# libraries of one corner
# the memories have a typical view alone, which the constraints derate
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        set library $platform/lib/NLDM/asap7sc7p5t_$name
        if {![file exists $library]} {
            fail "$library is missing"
        }
        read_liberty $library
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier hpr_top
puts "flat: read $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
set slices [get_cells -filter "ref_name == hpr_slice" *]
if {[llength $slices] != 4} {
    fail "[llength $slices] instances of hpr_slice in the top, not 4"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
puts "flat: read $::env(FLAT_TOP_SPEF) for the top"
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    puts "flat: read $::env(FLAT_SLICE_SPEF) for [get_full_name $slice]"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
file mkdir $out
set file [open $out/annotation.txt w]
puts $file $annotation
close $file
if {![regexp -line {^\s*Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "the parasitic annotation report could not be read, see $out/annotation.txt"
}

# unannotated drivers
# a driver counts only where its net has a load and carries more than a tie
# cell's constant, since an extractor may leave such nets out
proc counts {name} {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] + [llength $pin] != 1} {
        return 1
    }
    set net [get_nets -quiet -of_objects [concat $port $pin]]
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {![llength $loads] && ![llength $outputs]} {
        return 0
    }
    if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return 0
    }
    return 1
}

set unannotated {}
set partial {}
set skipped 0
set section none
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $name]} {
        set section partial
    } elseif {$name eq ""} {
        continue
    } elseif {$section eq "none"} {
        fail "unread line in the parasitic annotation report: $name"
    } elseif {[counts $name]} {
        lappend $section $name
    } else {
        incr skipped
    }
}
if {$section eq "none"} {
    fail "the parasitic annotation report could not be read, see $out/annotation.txt"
}
puts "flat: [expr {[llength $unannotated] + [llength $partial] + $skipped}] drivers without full parasitics, of them $skipped tie cells or without loads"

# constraints with the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
puts "flat: read $sdc"

# port delays from the top's own registers
# the specification counts the top's port delays from the mean clock arrival
# at the top's registers, and sign-off reads them so at the top, where the
# slices are timing views. in the flat design the constraints' helper takes
# the slices' registers into the mean too, and on runs 48 and 60 it chose a
# register of slice 1, 8.2 ps later at SS than the top's own. every delay with
# a reference register is set again from the top's register nearest the mean
# of the top's registers, midway between early and late arrival, as the
# helper chooses.
proc top_reference {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [$pin instance]
        if {[string match u_slice*/* $name] || [get_property $cell is_macro]
                || 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
            continue
        }
        lappend arrivals [list $name [expr {($early + $late) / 2}]]
    }
    if {![llength $arrivals]} {
        fail "no top register on $clock to count the port delays from"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 1 }]] / [llength $arrivals]}]
    set ranked [lmap pair $arrivals { list [expr {abs([lindex $pair 1] - $mean)}] [lindex $pair 0] }]
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1
}
proc rereference_port_delays {file} {
    write_sdc $file
    set chan [open $file]
    set text [read $chan]
    close $chan
    set groups [dict create]
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line] || ![string match {*-reference_pin*} $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] ((?:-rise |-fall )?)-(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $line -> kind delay clock edge side reference port]} {
            fail "a port delay that cannot be read: $line"
        }
        dict lappend groups [list $kind $delay $clock $edge $side] $port
    }
    set chosen [dict create]
    dict for {key ports} $groups {
        lassign $key kind delay clock edge side
        if {![dict exists $chosen $clock]} {
            dict set chosen $clock [top_reference $clock]
            puts "flat: $clock port delays from [dict get $chosen $clock]"
        }
        unset_${kind}_delay {*}$edge -$side -clock $clock [get_ports $ports]
        set_${kind}_delay {*}$edge -$side -clock $clock -add_delay -reference_pin [get_pins [dict get $chosen $clock]] $delay [get_ports $ports]
    }
}
# the hand-off's comparison with the views (make handoff-links) keeps the
# constraints' reference registers, as the top's final stage does for the links
# on the views
set signoff_ports [expr {![info exists ::env(FLAT_PORTS)] || $::env(FLAT_PORTS) ne "as_given"}]
if {$signoff_ports} {
    rereference_port_delays $out/constraints_flat.sdc
}

# output delays against their reference's late arrival, as sign-off and the
# final stage time them (flow/output_delays.tcl). the router's timer takes the
# early arrival, and with it this check read the buffer links' crossing
# outputs 14.7 ps short at SS on runs 48 and 60, where the late arrival is
# sign-off's reading
source flow/output_delays.tcl
restate_output_delays $out/constraints.sdc

# the slice's static inputs
# the slice's constraints give its block and slice numbers and host address
# inputs no hold requirement in both modes: the top answers the slice's
# lookups as misses from a host register write until its sweep has ended, so
# a header compared while they change is sent raw. the slice's views carry no
# hold check there, and flat timing takes the same exception at its pins.
set static_pins [get_pins {u_slice*/mgmt_block_id* u_slice*/mgmt_slice_id* u_slice*/mgmt_host_*}]
if {![llength $static_pins]} {
    fail "the slices' static input pins were not found"
}
set_false_path -hold -through $static_pins
puts "flat: [llength $static_pins] static slice input pins without hold requirement"

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out/hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $out/hold_paths.txt

if {$mode eq "func"} {
    source flow/links.tcl
    report_links $out/links.txt $out/link_paths.txt "" ""
}

puts [format "flat %s %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d drivers unannotated, %d in part" \
    $mode $corner $setup $setup_total $hold $hold_total [llength $unannotated] [llength $partial]]
if {[llength $unannotated] || [llength $partial]} {
    puts "flat: without parasitics: [join [lrange [concat $unannotated $partial] 0 4] {, }]"
    fail "drivers without parasitics, see $out/annotation.txt"
}
if {$setup < 0 || $hold < 0} {
    fail "negative slack, see $out/setup_paths.txt and $out/hold_paths.txt"
}
puts "FLAT PASS"
