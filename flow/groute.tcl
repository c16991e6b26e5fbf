source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow left.
global_route -verbose -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_congestion.rpt

estimate_parasitics -global_routing

# LEAF SLEW
# Sign-off holds every register clock pin to 60 ps of slew at TT. This
# estimate read R29's worst register clock pin at 84.0 ps at SS where the
# routed top read 71.4 ps at TT, so a leaf whose registers slew past the
# level's limit at SS here gets the next larger clock buffer, or at the
# largest is split beside its buffer (flow/clock_balance.tcl). The top's
# planned tree left leaves at up to 75.8 ps at SS on the placement
# estimate (R42). After each change the nets are routed again and the
# parasitics estimated afresh, from the placement estimate first, since
# the resizer otherwise stops on the changed nets (EST-0104), three rounds
# at most. Release 1.0 also moved port registers here. The planned tree
# kept them within 38.1 ps of the mean at the clock stage, and here they
# are reported only (end of the stage); on R42's estimate the drop count's
# synchronizer inputs at the west end read +50.5 ps (limit 47.05), which
# is open, and the clock round after recovery still moves a port register
# that the routed top puts past the limit.
if {[info exists clock_leaf_slew_grt]} {
  source flow/clock_balance.tcl
  for {set round 1} {$round <= 3} {incr round} {
    set fixed [fix_slewed_leaves $clock_leaf_slew_grt clock_split_grt$round]
    # A buffer of the balance left driving nothing has a net of one pin,
    # which the global router gives no guide and the detailed router stops
    # on (DRT-0222, R37 and R42).
    remove_idle_clock_buffers
    puts "clock balance: round $round, $fixed leaves changed"
    if {$fixed == 0} {
      break
    }
    detailed_placement
    global_route -congestion_iterations 100 \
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
if {$level eq "eid_top"} {
  source flow/clock_balance.tcl
  report_port_registers $report_dir/5_global_route.rpt
}
