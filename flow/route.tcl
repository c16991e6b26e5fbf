source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left.
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement
global_connect
check_supplies

write_db $out_dir/5_route.odb
