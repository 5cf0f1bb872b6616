# the links of a top's ECO round on the slice's round views, for the hand-off's
# comparison with flat timing: the round's database and own parasitics, read
# as the round reads its start, with the ports read as sign-off reads them
set ::clock_tree_built 1
source flow/eco_common.tcl
read_db $out/final.odb
foreach corner $corners {
    read_spef -corner $corner $out/final_$corner.spef
}
read_sdc $eco_sdc
source $platform/setRC.tcl
hooks
source flow/output_delays.tcl
restate_output_delays $out/reports/eco_links_constraints.sdc

source flow/links.tcl
report_links $out/reports/eco_links.txt $out/reports/eco_link_paths.txt slow fast
