set ::clock_tree_built 1
source flow/eco_common.tcl
set corner [lindex $corners 0]
read_db $out/final.odb

# the timing model counts the clock port's driving cell into every arc, so the
# views are written from the round's constraints with the files that they
# source taken in and their driving cells left out
proc views_sdc {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^source\s+(constraints/\S+)$} $line -> sourced]} {
            lappend lines [views_sdc $sourced]
        } elseif {![regexp {^set_driving_cell } $line]} {
            lappend lines $line
        }
    }
    join $lines \n
}
file mkdir $out/views
set file [open $out/views/$top.sdc w]
puts $file [views_sdc $eco_sdc]
close $file
read_sdc $out/views/$top.sdc
source $platform/setRC.tcl
hooks

# the views carry the round's timing as sign-off reads it: from sign-off's
# parasitics of the round, where the flow's own extraction read the slice's
# register-file write path 3.4 ps slower and the view asked 669.0 ps of its
# clock pins (min_period) while the slice's sign-off read +1.0 ps at 666.7
read_spef $::env(ECO_VIEW_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib

# the abstract closes every layer that the block uses, so the top routes over it on M7 alone
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
