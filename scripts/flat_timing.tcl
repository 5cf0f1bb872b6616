set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_DIR)
set sdc constraints/hpr_top.$mode.sdc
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
