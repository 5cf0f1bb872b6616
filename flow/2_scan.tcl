source flow/common.tcl
load_stage 1_floorplan

# scan flops
# the kit's scan_replace fails on ASAP7, so each flop is rebuilt here as its
# scan twin under its own name: D, CLK and QN keep their nets, SE takes scan_en,
# and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}${size}_$suffix] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

save_stage 2_scan
