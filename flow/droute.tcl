source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_1_grt.odb

# Detailed route, the longest stage, runs alone: on twelve threads for the
# tile and fourteen for the top.
set_thread_count [expr {$level eq "eid_top" ? 14 : 12}]

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out_dir/5_route_violations.odb
  error "$violations routing violations are left, see $report_dir/5_route_drc.rpt"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
check_placement
global_connect
check_supplies

write_db $out_dir/5_route.odb

# REPORTS
# Extraction comes after the database is written, since it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_stage 5_route
