source flow/common.tcl
read_netlist

source flow/$level/floorplan.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
report_design_area > $out/reports/1_floorplan.txt
save_stage 1_floorplan
