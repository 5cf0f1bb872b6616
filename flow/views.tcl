source flow/common.tcl
set corner [lindex $corners 0]
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_db $out/$stage.odb

# behind the tree, port delays count from the registers' mean arrival
set ::clock_tree_built [expr {![string match {[1-6]_*} $stage]}]

# the timing model counts the clock port's driving cell into every arc, so the
# views are written from the constraints without their driving cells.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
file mkdir $out/views
set file [open $out/views/$top.sdc w]
puts $file $text
close $file
read_sdc $out/views/$top.sdc
source $platform/setRC.tcl
hook settings

if {$stage eq "final"} {
    read_spef $out/final_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib

# the registers' mean clock arrival, to which the top balances its own
if {$corner eq "slow"} {
    set file [open $out/${top}_clock.txt w]
    puts $file [format %.1f [mean_clock_arrival core_clk slow]]
    close $file
}

# the abstract closes every layer that the block uses, so the top routes over it on M7 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
