# laypnr repairs the routed design in rounds: it extracts, repairs, routes the
# changed nets again and takes back a round that loses
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out/reports/8_repair_drc.rpt]
