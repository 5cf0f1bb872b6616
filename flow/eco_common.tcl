set level $::env(LEVEL)
set out $::env(ECO_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

source flow/$level/setup.tcl
set eco_input_targets {}
source flow/$level/eco.tcl

# corners
# a hardened block is read from the views of its own ECO round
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
        read_liberty -corner $corner $::env(ECO_BLOCK_VIEWS)/${block}_$corner.lib
    }
}

# the frozen flow's bars
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1* AO211x2_ASAP7*}

# tool settings that no OpenROAD command gives
proc hooks {} {
    foreach hook {settings eco} {
        if {[file exists $::env(FLOW_HOOKS)/$hook.tcl]} {
            uplevel #0 [list source $::env(FLOW_HOOKS)/$hook.tcl]
        }
    }
}
