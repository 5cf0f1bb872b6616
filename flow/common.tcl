set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl

# a block's timing views: those of its build, or where the level is placed
# and routed on views of its own (block_views, a folder for each block),
# those; the routed repair and the final stage (built_views) and the
# sessions that write the level's own views (BUILT_VIEWS) read the blocks as
# built
proc block_view {block name} {
    global block_views built_views
    if {[info exists block_views] && [dict exists $block_views $block] && ![info exists built_views] && ![info exists ::env(BUILT_VIEWS)]} {
        set file [dict get $block_views $block]/$name
        if {![file exists $file]} {
            set file $file.gz
        }
        return $file
    }
    return $::env(BUILD_DIR)/$block/$name
}

# corners
# the cells come first, since the first library sets the units (ps, fF)
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner [block_view $block ${block}_$corner.lib]
    }
}

# the netlist on the kit's technology, for the first stage
proc read_netlist {} {
    global platform macros blocks top
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BUILD_DIR)/$block/$block.lef
    }
    read_verilog $::env(BUILD_DIR)/$top/synth.v
    link_design $top
    settings
}

# a stage's database, from which the next stage starts
proc load_stage {name} {
    global out
    read_db $out/$name.odb
    settings
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}

# the constraints, with the level's own link targets (input_targets: port
# patterns and the ps by which the layout's repairs raise the late input
# delay of each input that they match, a later pattern over an earlier one,
# so that the repairs shorten those paths); the final stage, sign-off and the
# views read the constraints as they are
source flow/output_delays.tcl
proc read_constraints {} {
    global sdc input_targets out final_stage
    read_sdc $sdc
    if {![info exists input_targets] || ![llength $input_targets] || [info exists final_stage]} {
        return
    }
    set targets [dict create]
    foreach {pattern extra} $input_targets {
        set ports [get_ports -quiet $pattern -filter "direction == input"]
        if {![llength $ports]} {
            error "link target $pattern matches no input"
        }
        foreach port $ports {
            dict set targets [get_full_name $port] $extra
        }
    }
    raise_input_delays $out/reports/input_targets.sdc $targets
}

proc settings {} {
    global sdc platform signal_layers extra_dont_use
    read_constraints
    source $platform/setRC.tcl
    if {[llength $signal_layers]} {
        set_wire_rc -signal -layers $signal_layers
    }
    # the platform's bars, every flop without a scan twin and the full adder; the
    # scan flops are free for sizing
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1*}
    if {[info exists extra_dont_use]} {
        set_dont_use $extra_dont_use
    }
    hook settings
}

# the stages that repair hold: after the tree (clock), on global routes
# (route) and on the routed design (repair, always). a level may leave the
# first two out (hold_stages), where their estimates buffer paths that the
# routed design does not need
proc hold_repaired {stage} {
    global hold_stages
    expr {![info exists hold_stages] || $stage in $hold_stages}
}

# cells swapped to another Vt of the same footprint and pins, so that no wire
# moves: a clock branch made later than the tree built it, or a little hold
# on a port. the routed repair makes a level's repair_swaps first and times
# the design with them; the final stage makes its final_swaps
proc swap_cells {swaps} {
    foreach {name master} $swaps {
        set inst [[ord::get_db_block] findInst $name]
        set cell [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $cell eq "NULL"} {
            error "swap: no instance $name or no cell $master"
        }
        if {[[$inst getMaster] getWidth] != [$cell getWidth]} {
            error "swap: $master is not as wide as [[$inst getMaster] getName]"
        }
        puts "swap: $name from [[$inst getMaster] getName] to $master"
        # the clock trunk's buffers are held against repair, and keep that hold
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $cell
        $inst setDoNotTouch $kept
    }
}

# a macro's corner on the grid where sites and M1 to M5 tracks repeat
proc on_grid {x y} {
    list [expr {round($x / 0.432) * 0.432}] [expr {round($y / 2.16) * 2.16}]
}

# the top's width and its M5 straps
# the top is two slices, two key table replicas (each two SRAM columns back to
# back with a channel on either side) and the control column, rounded up to
# the 1.728 um at which sites and tracks repeat. its M5 strap pairs stand
# every 5.4 um, centred so that the pattern is its own mirror image across the
# die: every slice then meets them at the same places of its own edge, mirrored
# or not, and keeps its link pins clear of them. the slice needs that to place
# its pins, so both levels take the figures from here.
set replica_channel 8.64
set replica_back 2.16
set control_width 30.24
set top_strap_pitch 5.4
proc top_die_width {slice_width sram_width} {
    global replica_channel replica_back control_width
    set replica_width [expr {2 * $replica_channel + 2 * $sram_width + $replica_back}]
    set width [expr {2 * $slice_width + 2 * $replica_width + $control_width}]
    expr {ceil($width / 1.728 - 1e-9) * 1.728}
}
proc top_strap_centre {die_width} {
    global top_strap_pitch
    set half [expr {fmod($die_width, $top_strap_pitch) / 2}]
    expr {$half + $top_strap_pitch / 2}
}

# tool settings that no OpenROAD command gives
proc hook {stage} {
    set file $::env(FLOW_HOOKS)/$stage.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
