lassign $argv top out
set platform $::env(PLATFORM_DIR)
set sdc $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)
set boxes $::env(SYNTH_BLACKBOXES)
file mkdir $out/synth

# libraries
# the cells come first, since the first library sets the units (ps, fF)
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(SYNTH_MACROS) {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# the platform's bars, every flop without a scan twin, and the full adder,
# whose chains are slow at SS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set_thread_count $::env(THREADS)

# design
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# registers pair by name with the RTL, hold its polarity and are never joined
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# the clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/synth/stages

# results
report_results > $out/synth/results.txt
report_cell_usage > $out/synth/cells.txt
report_estimate -path_count 4 > $out/synth/estimate.txt
report_checks -path_count 20 -digits 1 > $out/synth/timing.txt
write_netlist $out/synth.v

# equivalence reference and job
# the checker runs in the real build folder, one level above these files
set findings $out/synth/ref.findings
write_reference -findings $findings $out/synth/ref.v
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$top/synth/ref.v', '$top/synth/ref.v.boxes'\]"
puts $job "  - \['$top/synth.v', '$top/synth/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"

# an x, an undriven net or a full or parallel case of the RTL may take any value
set file [open $findings]
set kinds [lmap line [split [read $file] \n] { lindex $line 0 }]
close $file
set open_values [llength [lmap kind $kinds { if {$kind ni {x undriven full_case parallel_case}} continue; set kind }]]
puts $job "golden_x: [expr {$open_values ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $::env(SYNTH_CLOCKS) {, }]\]"
puts $job "reset: {[join [lmap reset $::env(SYNTH_RESETS) { format {%s: 0} $reset }] {, }]}"
puts $job "reset_cycles: 4"
if {[llength $::env(SYNTH_CLOCKS)] > 1} {
    puts $job "control_rule: off"
}
puts $job "hints: \['$top/synth/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: $::env(THREADS)"
close $job
