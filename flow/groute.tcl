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
# port registers 34 ps earlier than its routed arrival on R29's top (the
# wire into its buffer); the global-route estimate read it within 1 ps,
# and R29's worst clock-pin slew 3 ps above the routed figure at TT. Port
# registers still off the level's target move to a copy of a leaf buffer
# near the mean, those far before it that have no such leaf get one buffer
# more, and leaves past the level's slew target at SS get a larger
# buffer, or are split beside it. Copies and splits stand beside the buffer
# they copy, since a buffer placed away from it lengthened the feeding net
# and made an SRAM clock 100 ps late (R34). After each change the nets are
# routed again and the parasitics estimated afresh, from the placement
# estimate first, since the resizer otherwise stops on the changed nets
# (EST-0104), and the balance is measured again, three rounds at most.
proc route_again {} {
  global report_dir
  detailed_placement
  global_route -congestion_iterations 100 \
    -congestion_report_file $report_dir/5_congestion_balanced.rpt
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
if {[info exists port_skew_target_grt]} {
  source flow/clock_balance.tcl
  for {set round 1} {$round <= 3} {incr round} {
    set moved [move_port_registers $port_skew_target_grt 1e9 clock_port_grt$round]
    incr moved [delay_early_registers $port_skew_early_grt clock_delay_grt$round]
    remove_idle_clock_buffers
    if {$moved > 0} {
      route_again
    }
    set fixed [fix_slewed_leaves $clock_leaf_slew_grt clock_split_grt$round]
    if {$fixed > 0} {
      route_again
    }
    puts "clock balance: round $round, $moved port registers moved, $fixed leaves changed"
    if {$moved + $fixed == 0} {
      break
    }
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
