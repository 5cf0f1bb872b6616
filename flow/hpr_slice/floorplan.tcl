# outline
# the synthesized slice (43,500 cells, 7,020 um2) grows to about 8,890 um2 with
# its scan flops, port buffers, taps and repair. at 58% of the core less the
# macros (12,360 um2) that asks for a core of 27,800 um2. the two SRAMs of a
# column and their gap set the height at 170 um, so the die is 157.2 um wide
# and 181.4 um high. it is a whole number of 1.728 um in x and 8.64 um in y,
# where the sites, the rows and the tracks of M1 to M7 all repeat, so that the
# four copies at the top stay on track. a ring of four rows and twenty sites
# is left free of cells along the die edge for the pins and their buffers.
set die_width [expr {91 * 1.728}]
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
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
