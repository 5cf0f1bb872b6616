source flow/common.tcl
load_stage 4_repair_design

estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max > $out/reports/5_repair_timing.txt

save_stage 5_repair_timing
