source flow/common.tcl
set ::clock_tree_built 1

# DETAILED ROUTE SESSION
# The stage runs this script again, with ROUTE_MODE set, for each detailed
# route on the placed database (see DETAILED ROUTE below).
if {[info exists ::env(ROUTE_MODE)]} {
  open_stage $out_dir/5_2_eco_placed.odb
  set_thread_count [expr {$level eq "eid_top" ? 14 : 12}]
  set mode $::env(ROUTE_MODE)
  set block [ord::get_db_block]

  proc clear_nets {nets} {
    set cleared 0
    foreach net $nets {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    return $cleared
  }

  # CLEARING
  if {$mode eq "full"} {
    puts "eco: [clear_nets [$block getNets]] wires removed, every signal net is routed again"
  } elseif {$mode ne "incremental"} {
    error "ROUTE_MODE must be incremental or full, not $mode"
  }

  # DETAILED ROUTE
  set iterations [expr {$mode eq "full" ? 64 : 20}]
  if {[catch {detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter $iterations \
      -verbose 1} message]} {
    error "detailed route ($mode) stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $out_dir/5_2_eco_violations.odb
    error "$violations routing violations are left after the $mode route, see $report_dir/5_2_eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
  check_placement
  global_connect
  check_supplies
  puts "eco: routed by the $mode route"

  write_db $out_dir/5_2_eco.odb

  # REPORTS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/5_2_eco.spef
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $out_dir/5_2_eco.spef
  }
  report_stage 5_2_eco
  exit
}

open_stage $out_dir/5_route.odb
set_thread_count [expr {$level eq "eid_top" ? 14 : 12}]

# PARASITICS
# The routing stage's extraction is read, because extracting here would drop
# the router's patches from the wires that this stage keeps.
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/5_route.spef
}
report_stage 5_2_eco_before

set block [ord::get_db_block]

# Each cell's master and place, and each net's pins, before any change, so
# that only what the round touches is routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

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
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_args

# TIMING REPAIR
# The SRAM address paths missed by 8.8 ps of setup and 4.0 ps of hold after
# the first round, which had no margins: this one takes 5 ps of setup. Hold
# takes 10 ps over the flow's margin, because flat timing reads the tiles'
# outputs about 5 ps worse at FF than their views do (R17).
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin [expr {$hold_margin + 10}]

# PLACEMENT
# Cells that kept their master are locked, so that legalisation moves only
# new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net loses its wires when a pin joined or left it, or when one of its
# cells is new, resized or moved. Routing every net again gave back the
# repair (setup -28.1 ps, hold -2.5 ps in run R15, after +5.2 and +10.0 here).
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

write_db $out_dir/5_2_eco_placed.odb

# DETAILED ROUTE
# Each route runs in a session of its own on the placed database. The router
# can stop on a kept cell's pin that the kept wires around it leave without
# an access point (DRT-1231). On R15's top it did so in the first pass, and a
# second route in the same session kept the stopped pass's state and ended
# with 4,045 shorts. Clearing 3 um around the stopped pin only moved the stop
# to another pin (R19). The route of the touched nets alone stopped so in
# every run of the top from R19 to R29, 40 minutes in (R29: scan-in pins
# of two kept flops, in the third pass), before the route of every signal
# net that then served. The level's eco_route_modes names the routes tried,
# in order; a stop, or violations left, send the stage to the next.
if {![info exists eco_route_modes]} {
  set eco_route_modes {incremental full}
}
set routed 0
foreach mode $eco_route_modes {
  puts "eco: detailed route, $mode"
  set status [catch {exec env LEVEL=$level ROUTE_MODE=$mode \
    openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr}]
  if {!$status} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "no detailed route of the ECO database succeeded, see the log"
}
