# the top's power grid, sourced by the floorplan once the slices, the
# replicas and the taps stand. it reads the floorplan's die, slice and channel
# figures (dbu, slice_width, die_width, open_west, channel_bottom, channel_top).
# the top's own cells get M1 and M2 rails with M5 and M6 straps. M7 straps run
# over everything and take the slices' M6 supply pins, and an M8 and M9 mesh
# feeds them. the cut pitches keep the V6 and V8 arrays within the deck's
# spacing.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
# the M1 rails carry M2 rails, as in the slice. a via stack from a bare M1
# rail to M5 ends its M2 pad 5 nm past the first V1 cut, which the DRC deck
# counts as no end-cap, and a pin via in the next row then sits within the
# 30 nm corner spacing of V1.S.3 (102 markers in the sampled windows of the
# whole run of commit 9fcdb07).
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $top_strap_pitch \
    -offset [expr {[top_strap_centre $die_width] - 0.156}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hpr_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
set tech [ord::get_db_tech]
set channel_obstructions {}
foreach {left right} [list $open_west $slice_width [expr {$die_width - $slice_width}] $die_width] {
    foreach layer {M5 M6} {
        lappend channel_obstructions [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
            [expr {round($left * $dbu)}] $channel_bottom [expr {round($right * $dbu)}] $channel_top]
    }
}
pdngen
# the obstructions only keep the straps out; the links' wires may use the room
foreach obstruction $channel_obstructions {
    odb::dbObstruction_destroy $obstruction
}
