source flow/common.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_route.odb

# The top's detailed route runs on twelve threads.
if {$level eq "eid_top"} {
  set_thread_count 12
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_2_eco_before.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/5_2_eco_before.spef
}
report_stage 5_2_eco_before

set block [ord::get_db_block]

# CLOCK BALANCE
# Routed, the tile tree came out later against the register tree than its
# placement estimate, so the balance is taken again on the extracted wires.
global_route -start_incremental
# Each step puts one more buffer at the root of the later-needing tree, and
# the last goes again if it made the difference larger. The new nets are
# short and are timed without wires until they are routed.
proc rebalance_tile_clocks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile_root [[$block findInst tile_clk] findITerm A]
  lassign [clock_balance] flop_mean tile_mean
  set difference [expr {$tile_mean - $flop_mean}]
  if {$difference > 0} {
    set sinks {}
    foreach iterm [[$block findNet clk] getITerms] {
      if {[$iterm getInst] ne [$tile_root getInst]} {
        lappend sinks $iterm
      }
    }
  } else {
    set sinks [list $tile_root]
  }
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  for {set step 0} {$step < 16} {incr step} {
    puts [format "clock balance %d: top flops %.1f ps, tile flops %.1f ps at SS" $step $flop_mean $tile_mean]
    set net [[lindex $sinks 0] getNet]
    foreach sink $sinks {
      $sink disconnect
    }
    set delayed [tile_tree_buffer clk_eco_delay_$step [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
    foreach sink $sinks {
      $sink connect $delayed
    }
    lassign [clock_balance] flop_mean tile_mean
    set previous $difference
    set difference [expr {$tile_mean - $flop_mean}]
    if {$difference * $previous > 0} {
      continue
    }
    if {abs($difference) > abs($previous)} {
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
      odb::dbInst_destroy [$block findInst clk_eco_delay_$step]
      odb::dbNet_destroy $delayed
      lassign [clock_balance] flop_mean tile_mean
    }
    puts [format "clock balance: top flops %.1f ps, tile flops %.1f ps at SS" $flop_mean $tile_mean]
    return
  }
  error "the trees still differ by [format %.1f $difference] ps after 16 delay buffers"
}

if {[$block findInst tile_clk] ne "NULL"} {
  source flow/tile_clock_tree.tcl
  rebalance_tile_clocks
}

# DESIGN REPAIR
# On extracted wires one net of 111 loads slewed to 385 ps against the limit
# of 320 (timing-only sign-off run on the ECO database, commit c9bce61), so
# the stage repairs slew and load, with a margin for the new buffers' wires.
repair_design -slew_margin 10 -cap_margin 10

# TIMING REPAIR
# The SRAM address paths missed by 8.8 ps of setup and 4.0 ps of hold after
# the first round, which had no margins: this one takes 5 ps on each.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin [expr {$hold_margin + 5}]
detailed_placement
check_placement

# Every signal wire is routed again along the incremental global route's
# guides. Keeping the untouched wires left the detailed router with over a
# million violations a third of the way through its first pass.
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "$nets nets to route again"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out_dir/5_2_eco_violations.odb
  error "$violations routing violations are left, see $report_dir/5_2_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
check_placement
global_connect
check_supplies

write_db $out_dir/5_2_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_2_eco.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/5_2_eco.spef
}
report_stage 5_2_eco
