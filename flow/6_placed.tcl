source flow/common.tcl
load_stage 5_repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl

save_stage 6_placed
