# outline
# the slices stand in two rows of two with the spine between the columns, a
# strip of 32 rows along the north and south edges for the top's port
# buffers, and a channel of 32 rows between the rows. each strip holds about
# 4,300 port buffers and the via stacks of as many links: at 16 rows it was
# the most crowded place of the die (150% of the tracks at global route, run
# of this floorplan with 16-row strips). the spine holds a
# replica beside each slice, two SRAM columns back to back with an 8.64 um
# channel on either side for the compare logic and the SRAM pins' buffers,
# and a 30 um column in the middle for the allocator, the AHB slave and the
# crossing. with the 172.8 x 181.44 um slice the die is 482 x 389 um.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster hpr_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set strip [expr {32 * 0.27}]
set channel [expr {32 * 0.27}]
set back $replica_back
set die_width [top_die_width $slice_width $sram_width]
set die_height [expr {2 * $strip + 2 * $slice_height + $channel}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# slices
# slices 1 and 3 are mirrored, so that every slice's links face the spine and
# its clock pin, at the middle of that edge, lies at the same distance from
# the trunk.
set row_bottom [list $strip [expr {$strip + $slice_height + $channel}]]
foreach inst [get_cells -filter "ref_name == hpr_slice"] {
    set name [get_full_name $inst]
    regexp $slice_pattern $name -> index
    set east [expr {$index % 2}]
    set x [expr {$east ? $die_width - $slice_width : 0}]
    set y [lindex $row_bottom [expr {$index / 2}]]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation [expr {$east ? "MY" : "R0"}]
}

# the channel over each slice column holds no cells and no M5 or M6 straps.
# its room goes to the links that end there: a south slice's buffer links and
# a north slice's port links come down from M7 to their M5 pins in it. with
# an M6 strap pair across its middle the router left 574 violations there, all
# on M6 (run 19). the first microns at the west edge keep rows and one M5
# strap pair, for the port buffers of the AHB and fabric pins there.
set open_west 5.184
set channel_bottom [expr {round(($strip + $slice_height) * $dbu)}]
set channel_top [expr {round(($strip + $slice_height + $channel) * $dbu)}]
set kept [list 0 [expr {round($open_west * $dbu)}] [expr {round($slice_width * $dbu)}] [expr {round(($die_width - $slice_width) * $dbu)}]]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
        continue
    }
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach {left right} $kept {
        odb::dbRow_create [ord::get_db_block] ${name}_$left $site $left $y $orient HORIZONTAL \
            [expr {($right - $left) / [$site getWidth]}] [$site getWidth]
    }
}
foreach {left right} [list $open_west $slice_width [expr {$die_width - $slice_width}] $die_width] {
    odb::dbBlockage_create [ord::get_db_block] [expr {round($left * $dbu)}] $channel_bottom [expr {round($right * $dbu)}] $channel_top
}

# key table replicas
# each replica stands beside its slice, way 0 in the column next to the slice
# with its pins toward it, way 1 behind it with its pins toward the middle;
# half 0 is south, half 1 north.
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $inst]
    regexp $replica_pattern $name -> index way half
    set east [expr {$index % 2}]
    set from_slice [expr {$slice_width + $replica_channel + $way * ($sram_width + $back)}]
    set x [expr {$east ? $die_width - $from_slice - $sram_width : $from_slice}]
    set y [expr {[lindex $row_bottom [expr {$index / 2}]] + ($slice_height - 2 * $sram_height - $back) / 2 + $half * ($sram_height + $back)}]
    place_macro -macro_name $name -location [on_grid $x $y] -orientation [expr {$east == $way ? "R0" : "MY"}]
}

# taps
# rows stop a micron short of every macro and slice, and none stand between
# the two columns of a replica
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source flow/hpr_top/grid.tcl

# pins
# port links leave on the south edge and buffer links on the north, each
# under its own column, so that a north slice's port links and a south
# slice's buffer links run straight across the other row on M7. the clock,
# reset, strap and scan pins enter on the south edge at the spine, and the
# AHB slave's on the west edge at the channel between the rows. they are
# placed once the grid stands, so that they keep clear of its straps, which
# run out to the die's edges.
set west [list 0 $slice_width]
set east [list [expr {$die_width - $slice_width}] $die_width]
set spine [list $slice_width [expr {$die_width - $slice_width}]]
set channel_span [list [expr {$strip + $slice_height}] [expr {$strip + $slice_height + $channel}]]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {port0_* port2_*}] -region bottom:[join $west -]
set_io_pin_constraint -pin_names [get_ports {port1_* port3_*}] -region bottom:[join $east -]
set_io_pin_constraint -pin_names [get_ports {buf0_* buf2_*}] -region top:[join $west -]
set_io_pin_constraint -pin_names [get_ports {buf1_* buf3_*}] -region top:[join $east -]
set_io_pin_constraint -pin_names [get_ports {core_rst_n block_id* scan_*}] -region bottom:[join $spine -]
set_io_pin_constraint -pin_names [get_ports {ahb_* fabric_*}] -region left:[join $channel_span -]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

# link pins
# each link's pin stands in line with its slice pin, so that no link runs
# along a strip or the channel. a link to the slice next to its edge takes
# M5 on the slice pin's own track, which the slice keeps clear of the M5
# straps; a link that crosses the other row's slice takes the free M7 track
# nearest to its slice pin, clear of the M7 straps, and keeps to it.
proc align_links {} {
    global slice_pattern
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set m7 [$tech findLayer M7]
    set height [[$block getDieArea] yMax]
    set pitch [$m7 getPitch]
    set half [expr {[$m7 getWidth] / 2}]
    set clear [expr {2 * [$m7 getSpacing]}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $m7]
    set first [lindex [$grid getGridX] 0]
    set crossing {bottom {} top {}}
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp "^$slice_pattern\$" [$inst getName] -> index]} {
            continue
        }
        set north [expr {$index / 2}]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^(port|buf)_} $name -> kind]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![llength [$net getBTerms]]} {
                continue
            }
            set bterm [lindex [$net getBTerms] 0]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set edge [expr {$kind eq "port" ? "bottom" : "top"}]
            if {($kind eq "port") == !$north} {
                place_link $bterm $m5 $x $edge $height
                incr moved
            } else {
                dict lappend crossing $edge [list $x $bterm]
            }
        }
    }
    foreach edge {bottom top} {
        set used {}
        foreach entry [lsort -integer -index 0 [dict get $crossing $edge]] {
            lassign $entry x bterm
            set track [expr {round(double($x - $first) / $pitch)}]
            for {set step 0} {$step < 64} {incr step} {
                set candidate [expr {$track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
                set at [expr {$first + $candidate * $pitch}]
                if {[dict exists $used $candidate]} {
                    continue
                }
                set free 1
                foreach strap $straps {
                    if {$at + $half + $clear > [lindex $strap 0] && $at - $half - $clear < [lindex $strap 1]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    break
                }
            }
            if {!$free} {
                error "no free M7 track near [$bterm getName]"
            }
            dict set used $candidate 1
            place_link $bterm $m7 $at $edge $height
            incr moved
        }
    }
    puts "link pins in line with their slice pins: $moved"
}

proc place_link {bterm layer x edge height} {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set half [expr {[$layer getWidth] / 2}]
    set depth [expr {[$layer getName] eq "M5" ? 84 : 70}]
    set bpin [odb::dbBPin_create $bterm]
    if {$edge eq "bottom"} {
        odb::dbBox_create $bpin $layer [expr {$x - $half}] 0 [expr {$x + $half}] $depth
    } else {
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$height - $depth}] [expr {$x + $half}] $height
    }
    $bpin setPlacementStatus PLACED
}
align_links
