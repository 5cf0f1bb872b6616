set level $::env(LEVEL)
set def $::env(EXPORT_DEF)
set out $::env(EXPORT_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

foreach file [list $def {*}[lmap block $blocks { set _ $::env(BUILD_DIR)/$block/$block.lef }]] {
    if {![file exists $file]} {
        puts "export: $file is missing"
        exit 1
    }
}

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
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def
puts "export: read $def"

# physical cells
# taps, fill and decap have no signal pin and stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
puts "export: left out [join $physical {, }]"

file mkdir $out
write_verilog -remove_cells $physical $out/final.v
puts "export: wrote $out/final.v"

# placement estimates stand in for extracted parasitics until the level is routed
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/estimated.spef
puts "export: wrote $out/estimated.spef"
