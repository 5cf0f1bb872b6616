# outline
# the outline fixed at RTL freeze: 172.8 x 181.44 um (31,353 um2), 57.8% on
# the specification's basis of 10,532 um2 of cells in the routed slice of
# commit 05104c7. the two SRAMs of a column and their gap set the height. the
# die is a whole number of 1.728 um in x and 8.64 um in y, where the sites,
# the rows and the tracks of M1 to M7 all repeat, so that the four copies at
# the top stay on track. a ring of four rows and twenty sites is left free of
# cells along the die edge for the pins and their buffers.
set die_width [expr {100 * 1.728}]
set die_height [expr {21 * 8.64}]
set margin_x [expr {20 * 0.054}]
set margin_y [expr {4 * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# template SRAMs
# four columns of two stand along the far edge, one column for each quarter of
# the template, bank 0 south and bank 1 north. mirrored, their pins face east,
# toward the egress half, across an 8 um channel that holds the read data
# registers and the hold buffers of the next column's inputs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel 8.0
set sram_gap 2.16
set sram_bottom [expr {($die_height - 2 * $sram_height - $sram_gap) / 2}]
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $inst]
    regexp $template_pattern $name -> bank quarter
    set x [expr {$margin_x + $quarter * ($sram_width + $channel)}]
    set y [expr {$sram_bottom + $bank * ($sram_height + $sram_gap)}]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation MY
}

# state register files
# two columns of two stand beside the ingress state update, 24 um in from the
# spine edge so that the lookup pins keep their M4 tracks. their pins face west,
# into the update stage.
set rf [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [expr {double([$rf getWidth]) / $dbu}]
set rf_height [expr {double([$rf getHeight]) / $dbu}]
set rf_gap 2.16
set rf_east [expr {$die_width - 24}]
set rf_bottom [expr {($die_height - 2 * $rf_height - $rf_gap) / 2}]
foreach file [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set name [get_full_name $file]
    regexp $state_pattern $name -> index
    set x [expr {$rf_east - (2 - $index % 2) * $rf_width - (1 - $index % 2) * $channel}]
    set y [expr {$rf_bottom + ($index / 2) * ($rf_height + $rf_gap)}]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation R0
}

# pins
# ports face south, the packet buffer north and the top's spine east. the
# clock enters at the middle of the spine edge, where the top's four branches
# end. pins stay on M4 and M5 alone: mirrored at the top, M3 pins could not lie
# on its tracks together with M5 ones, as their offsets differ by 6 nm.
place_pin -pin_name core_clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports port_*] -region bottom:*
set_io_pin_constraint -pin_names [get_ports buf_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {lookup_* learn_* table_* mgmt_* scan_* core_rst_n}] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# link pins
# at the top, a north slice's port links and a south slice's buffer links come
# over the other row's slice on M7 and drop to their M5 pins in the channel
# between the rows, the ones at its south edge and the others at its north
# edge. so that both sets pass there side by side, the links are spread evenly
# over the edge in pairs of neighbouring M5 tracks, the port pin of each pair
# on its first track and the buffer pin on its second, in the order that pin
# placement gave each edge. no pin stands under the top's M5 straps, which
# cross the channel and the strips at the same places of every slice.
proc spread_links {sets} {
    global die_width
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M5]
    set sram [[ord::get_db] findMaster fakeram_256x128]
    set top_width [top_die_width $die_width [expr {double([$sram getWidth]) / $dbu}]]
    set centre [expr {fmod([top_strap_centre $top_width], $::top_strap_pitch)}]
    set clear 0.4
    set edge 2.0
    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        set um [expr {double($x) / $dbu}]
        set off [expr {fmod($um - $centre + 10 * $::top_strap_pitch, $::top_strap_pitch)}]
        set free [expr {$um >= $edge && $um <= $die_width - $edge && $off >= $clear && $off <= $::top_strap_pitch - $clear}]
        lappend tracks [list $x $free]
    }
    # pairs of neighbouring free tracks, none shared
    set pairs {}
    for {set i 0} {$i + 1 < [llength $tracks]} {incr i} {
        if {[lindex $tracks $i 1] && [lindex $tracks [expr {$i + 1}] 1]} {
            lappend pairs [list [lindex $tracks $i 0] [lindex $tracks [expr {$i + 1}] 0]]
            incr i
        }
    }
    set count 0
    foreach {pattern slot} $sets {
        set count [expr {max($count, [llength [get_ports $pattern]])}]
    }
    if {$count > [llength $pairs]} {
        error "[llength $pairs] track pairs for $count links"
    }
    foreach {pattern slot} $sets {
        set placed {}
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            set bpin [lindex [$bterm getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm [$box yMin] [$box yMax]]
        }
        set index 0
        foreach entry [lsort -integer -index 0 $placed] {
            lassign $entry x bterm y0 y1
            set pair [lindex $pairs [expr {$index * [llength $pairs] / $count}]]
            set x [lindex $pair $slot]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr {$x - 12}] $y0 [expr {$x + 12}] $y1
            $bpin setPlacementStatus PLACED
            incr index
        }
    }
    puts "link pins: $count on [llength $pairs] pairs of free M5 tracks"
}
spread_links {port_* 0 buf_* 1}

# frozen pins
# the top is placed and routed on the slice's abstract of run 48, so every
# signal pin then stands where that abstract has it (pins.txt, made from it
# by scripts/frozen_pins.py). pin placement follows the netlist, which
# follows the constraints through synthesis: a slice synthesized on other
# port budgets put learn_valid 10.8 um lower on its east edge, and the top's
# routes no longer reached it
set block [ord::get_db_block]
set shapes 0
set file [open flow/hpr_slice/pins.txt]
set lines [split [read $file] \n]
close $file
set frozen [dict create]
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "frozen pins: the netlist has no port $name"
    }
    if {![dict exists $frozen $name]} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        dict set frozen $name 1
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr shapes
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK} && ![dict exists $frozen [$bterm getName]]} {
        error "frozen pins: no shape for port [$bterm getName]"
    }
}
puts "frozen pins: $shapes shapes of [dict size $frozen] ports"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

# power grid
# M1 rails, M5 and M6 straps over the whole core and the macros, whose M4
# supply pins the M5 straps take; M6 carries the block's supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
# the rails are M1 and M2 side by side, and the M5 straps stand every 2.7 um:
# with M1 rails alone and straps every 5.4 um the drop reached 2.1% against
# the slice's 1.0% (whole run of commit 01d7c4f), in the rails and in the
# single-cut via stacks up to M5 about equally by a hand estimate; with the
# straps every 2.7 um it was 1.24%, worst where a row ends beside a macro.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
