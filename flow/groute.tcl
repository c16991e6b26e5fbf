source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left.
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
check_placement

write_db $out_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_stage 5_global_route
