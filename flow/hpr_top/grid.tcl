add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slice centre lines
# the ir analysis puts a slice's whole current on its M6 pins at the slice's
# centre line, so each line gets a VDD and VSS strap pair on M7 and on M9.
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "hpr_slice"} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set west_centre [tcl::mathfunc::min {*}$centres]
set east_centre [tcl::mathfunc::max {*}$centres]

# top grid
# the M7 and M9 pitches divide the distance between the two lines, so that
# both get a strap pair. pdngen centres the first strap, VSS, on the offset.
# one M7 pattern runs over the whole die, so that a link keeps its free track
# from the strip across the slice.
set span [expr {$east_centre - $west_centre}]
set m7_pitch [expr {round($span / round($span / 10.8) * $dbu) / double($dbu)}]
set m7_offset [expr {fmod($west_centre - (0.544 + 0.096) / 2, $m7_pitch)}]
set m9_width 1.92
set m9_spacing 1.04
set m9_pitch [expr {round($span / round($span / 6.0) * $dbu) / double($dbu)}]
set m9_offset [expr {fmod($west_centre - ($m9_width + $m9_spacing) / 2, $m9_pitch)}]
set m5_offset [expr {[top_strap_centre $die_width] - 0.156}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
# the rails are M1 alone. M2 rails, as in the slice, would end the via
# stacks' M2 pads on a rail and clear rule V1.S.3 of the DRC deck (Runs,
# record V1 corner spacing at the top), but with this grid the router left
# 332 violations with them (build of commit d43a057).
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $top_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# rows at the key table SRAMs
# a row that ends at an SRAM column lies up to 4 um from the nearest strap
# of the M5 pattern, and a clock buffer at such a row end dropped 11 mV in its
# M1 rail. an extra M5 pair stands over the last 0.4 um of each such row, on
# the M5 pattern's grid.
set row_ends {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set sram [$inst getBBox]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$sram yMin] || [$box yMin] >= [$sram yMax]} {
            continue
        }
        if {abs([$sram xMin] - [$box xMax]) < 1.5 * $dbu} {
            lappend row_ends [expr {[$box xMax] / double($dbu) - 0.352}]
        } elseif {abs([$box xMin] - [$sram xMax]) < 1.5 * $dbu} {
            lappend row_ends [expr {[$box xMin] / double($dbu) + 0.16}]
        }
    }
}
set row_ends [lsort -real -unique [lmap x $row_ends {format %.3f [expr {$m5_offset + round(($x - $m5_offset) / 0.048) * 0.048}]}]]
foreach x $row_ends {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $top_strap_pitch -number_of_straps 1 -offset $x
}

# the cut pitches keep the V6 cuts 45 nm apart, as the deck wants, and the V8
# arrays clean in the GDS
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice grid
# the M8 straps over a slice follow the slice's M6 pin pairs, VSS below and
# VDD above each pair with 1.1 um to the other net, so that every pin's
# current rises from M7 to M8 within 0.36 um.
foreach net {VDD VSS} {
    set lowest($net) {}
    foreach mpin [[$slice findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend lowest($net) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
}
set pin_pair [expr {([tcl::mathfunc::min {*}$lowest(VDD)] + [tcl::mathfunc::min {*}$lowest(VSS)]) / 2}]
set m8_offset [expr {fmod($pin_pair - (1.6 + 1.1) / 2 + 5.4, 5.4)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hpr_slice
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

puts "grid: slice centres $west_centre and $east_centre um, M7 pitch $m7_pitch um, M9 pitch $m9_pitch um, M5 pairs at row ends $row_ends"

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

