source flow/common.tcl
load_stage 3_global_place

# scan_en and scan_mode are constant only for timing, and get trees like any other net
unset_case_analysis [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
report_design_area > $out/reports/4_repair_design.txt

save_stage 4_repair_design
