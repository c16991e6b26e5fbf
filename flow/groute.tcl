source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left.
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt

estimate_parasitics -global_routing

# PORT REGISTERS AND LEAF SLEW, AGAIN
# The clock stage balances on the placement estimate, which read a leaf of
# port registers 34 ps earlier than its routed arrival on R29's top; the
# global-route estimate read it within 1 ps, and R29's worst clock-pin slew
# 3 ps above the routed figure at TT. Port registers still off the level's
# target move to a leaf near the mean, and leaves past the level's slew
# target at SS are split. After such a change the nets are routed again and
# the parasitics estimated afresh, from the placement estimate first, since
# the resizer otherwise stops on the changed nets (EST-0104).
if {[info exists port_skew_target_grt]} {
  source flow/clock_balance.tcl
  set moved [move_port_registers $port_skew_target_grt 1e9]
  set split [split_slewed_leaves $clock_leaf_slew_grt clock_split_grt]
  if {$moved + $split > 0} {
    detailed_placement
    global_route -verbose -congestion_iterations 100 \
      -congestion_report_file $report_dir/5_congestion_balanced.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
}

# TIMING REPAIR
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
if {[info exists port_skew_target_grt]} {
  report_port_registers $report_dir/5_global_route.rpt
}
