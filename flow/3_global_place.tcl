source flow/common.tcl
load_stage 2_scan

global_placement -timing_driven -density $place_density
source flow/stitch.tcl
global_placement -incremental -timing_driven -density $place_density

save_stage 3_global_place
