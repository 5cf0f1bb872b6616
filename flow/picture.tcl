set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set platform $::env(PLATFORM_DIR)
set stage 6_placed
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture $out/$stage.png
if {[info exists ::env(PICTURE)]} {
    set picture $::env(PICTURE)
}
source flow/$level/setup.tcl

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
read_def $out/$stage.def

# cells, macros and pins, without the grid's wires
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
