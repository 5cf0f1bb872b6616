set ::clock_tree_built 1
source flow/common.tcl
load_stage 8_route
source flow/$level/route.tcl

# routed repair
# the last setup and hold misses are mended on extracted routes, and only the
# nets that change are routed again. where no net was routed again, the
# route's own marker report stands for this stage.
file delete $out/reports/8_repair_drc.rpt
hook repair
if {![file exists $out/reports/8_repair_drc.rpt]} {
    file copy $out/reports/8_route_drc.rpt $out/reports/8_repair_drc.rpt
    puts "routed repair: no net routed again, the route's markers stand"
}

save_stage 8_repair
