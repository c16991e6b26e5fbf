source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left.
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 5_global_route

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
