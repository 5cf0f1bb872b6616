source flow/common.tcl
load_stage 2_scan

# port buffers
# scan_en and scan_mode are constant only for timing: their nets get port
# buffers and trees like any other, so the case analysis is lifted here
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports

# a link across the other row's slice can have no repeater over it. its port
# buffer stands in the strip at the port and drives or takes the whole M7
# wire, so it is the largest buffer, held there through global placement, and
# the wire is left as it is by every repair. a BUFx12f left up to 0.50 ns of
# slew at the far end of some crossings at sign-off (build of commit 37812f1).
set held {}
if {[llength $crossing_pins]} {
    set block [ord::get_db_block]
    set crossing [get_nets -of_objects [get_pins $crossing_pins]]
    foreach net $crossing {
        foreach pin [get_pins -of_objects $net] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq "hpr_slice"} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                replace_cell $cell BUFx16f_ASAP7_75t_L
            }
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || ![llength [$other getBTerms]]} {
                    continue
                }
                set port [[lindex [$other getBTerms] 0] getBBox]
                set x [expr {[$port xMin] / 54 * 54}]
                set y [expr {[$port yMin] > 0 ? [[$block getDieArea] yMax] - 270 : 0}]
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                lappend held $inst
                break
            }
        }
    }
    set_dont_touch $crossing
}

global_placement {*}$place_options
source flow/stitch.tcl
global_placement -incremental {*}$place_options
foreach inst $held {
    $inst setPlacementStatus PLACED
}

save_stage 3_global_place
