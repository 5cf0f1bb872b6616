# M2 end-caps on the rail vias
# the grid's via stacks from the bare M1 rails to the M5 straps end their M2
# pads 5 nm past the outer V1 cut, which the DRC deck does not count as an
# end-cap. a router's via onto a cell pin in the next row, 9 nm across and
# 27 nm up or down, then breaks the 30 nm corner spacing of V1.S.3 (Runs,
# record V1 corner spacing at the top). each such pad gets an M2 shape that
# runs the given length past its outer cuts along the rail, which caps both
# ends: a pin via beside it then needs 27 nm (V1.S.4), and its M2 keeps
# 27 nm to the pad's. the shapes go in on the routed design, and the router
# then mends the few wires that they crowd, since the same shapes in the
# grid stage sent the router of the whole top elsewhere (9,372 shorts on M7).
proc add_rail_end_caps {length} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m2 [$tech findLayer M2]
    set past [expr {round($length * [$tech getDbUnitsPerMicron])}]
    set count 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set caps {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                    continue
                }
                # the cut row's length along the rail, centred on the via
                set params [$via getViaParams]
                set columns [$params getNumCutCols]
                set cuts [expr {$columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]}]
                set box [$sbox getBox]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend caps [list [expr {$centre - $cuts / 2 - $past}] [$box yMin] \
                    [expr {$centre + $cuts / 2 + $past}] [$box yMax]]
            }
            foreach cap $caps {
                odb::dbSBox_create $swire $m2 {*}$cap STRIPE
                incr count
            }
        }
    }
    puts "end caps: $count M2 pads on rail vias, [format %.3f $length] um past the outer cuts"
    return $count
}
