source flow/common.tcl
set ::clock_tree_built 1
# The round reads what sign-off reads (R31: 72.8 ps and 67.0 ps, both equal
# to sign-off's), and any change it makes costs a detailed route of the
# recovered top, which stopped on DRT-1231 in R31. So it acts only where
# sign-off would fail, with 1 ps to spare.
set clock_slew_limit 60.0
set clock_slew_target [expr {$clock_slew_limit - 1.0}]
set port_skew_limit [expr {0.05 * 941.0}]
set port_skew_target [expr {$port_skew_limit - 1.0}]

source flow/clock_balance.tcl
source flow/extracted.tcl

# CHECK SESSION
if {[info exists ::env(CHECK)]} {
  open_extracted $out_dir/5_5_clocks.odb $out_dir/5_5_clocks.spef
  report_stage 5_5_clocks
  set means [corner_means]
  set worst 0.0
  set worst_name ""
  dict for {name iterm} [port_clock_pins] {
    set off [offset [pin_arrival $iterm] $means]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts [format "clock eco: worst port register %s at %+.1f ps from the mean (limit %.1f)" $worst_name $worst $port_skew_limit]
  # The TT session is started without CHECK, which would send it down this
  # branch again.
  set slew_list $out_dir/5_5_clocks_slew_routed.txt
  exec env -u CHECK LEVEL=$level CORNER=tt DATABASE=$out_dir/5_5_clocks.odb SPEF=$out_dir/5_5_clocks.spef \
    SLEW_LIST=$slew_list SLEW_LIMIT=$clock_slew_limit openroad -no_init -no_splash -exit flow/clock_eco.tcl >@ stdout 2>@ stderr
  set file [open $slew_list]
  set slewed [string trim [read $file]]
  close $file
  if {$slewed ne ""} {
    error "clock eco: register clock pins over $clock_slew_limit ps at TT:\n$slewed"
  }
  if {abs($worst) > $port_skew_limit} {
    error "clock eco: $worst_name is [format %.1f $worst] ps from the mean"
  }
  puts "clock eco: every port register within the limit, no register clock pin over $clock_slew_limit ps at TT"
  exit
}

# DETAILED ROUTE SESSION
# As in the ECO round, each detailed route runs in a session of its own on
# the placed database, first on the touched nets alone and then, if the
# router stops, on every signal net.
if {[info exists ::env(ROUTE_MODE)]} {
  open_stage $out_dir/5_5_clocks_placed.odb
  set_thread_count 14
  set mode $::env(ROUTE_MODE)
  set block [ord::get_db_block]
  if {$mode eq "full"} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "clock eco: $cleared wires removed, every signal net is routed again"
  } elseif {$mode ne "incremental"} {
    error "ROUTE_MODE must be incremental or full, not $mode"
  }
  set iterations [expr {$mode eq "full" ? 64 : 20}]
  if {[catch {detailed_route -output_drc $report_dir/5_5_clocks_drc.rpt -droute_end_iter $iterations \
      -verbose 1} message]} {
    error "detailed route ($mode) stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations routing violations are left after the $mode route, see $report_dir/5_5_clocks_drc.rpt"
  }
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
  check_placement
  global_connect
  check_supplies
  puts "clock eco: routed by the $mode route"
  write_db $out_dir/5_5_clocks.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/5_5_clocks.spef
  exit
}

# CLOCK SLEW AT TT
# Sign-off holds every register clock pin to 60 ps of slew at TT, which the
# flow's two corners do not load. A session of its own at TT lists the
# pins over SLEW_LIMIT.
if {[info exists ::env(SLEW_LIST)]} {
  open_extracted $::env(DATABASE) $::env(SPEF) tt
  set file [open $::env(SLEW_LIST) w]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(SLEW_LIMIT)} {
      puts $file [list [get_full_name $pin] $slew]
    }
  }
  close $file
  exit
}

open_extracted $::env(DATABASE) $::env(SPEF)
set_thread_count 14
report_stage 5_5_clocks_before
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
global_route -start_incremental

# PORT REGISTERS
# Sign-off keeps every register on a port path within 5% of the period of
# the mean arrival, at every corner. The tree builder left the start
# registers of four ring slices on a leaf 72.8 ps late at SS in R29. Such a
# register moves to the nearest leaf of the same clock source whose
# registers lie near the mean, and the timing repair below pays for its new
# arrival.
set moved [move_port_registers $port_skew_target $port_skew_limit clock_round_port]

# SLEWED LEAVES
# A leaf whose registers slew past the target at TT gets the next larger
# clock buffer, or at the largest is split beside its buffer, as at global
# route (a split buffer away from its leaf's buffer made an SRAM clock
# 100 ps late in R34).
set slew_list $out_dir/5_5_clocks_slew.txt
write_db $out_dir/5_5_clocks_check.odb
exec env LEVEL=$level CORNER=tt DATABASE=$out_dir/5_5_clocks_check.odb SPEF=$::env(SPEF) \
  SLEW_LIST=$slew_list SLEW_LIMIT=$clock_slew_target openroad -no_init -no_splash -exit flow/clock_eco.tcl >@ stdout 2>@ stderr
set file [open $slew_list]
set slewed [split [string trim [read $file]] \n]
close $file
set split_nets [dict create]
foreach line $slewed {
  if {$line eq ""} {
    continue
  }
  lassign $line pin_name slew
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  dict set split_nets [[$iterm getNet] getName] 1
  puts [format "clock eco: %s slews %.1f ps at TT" $pin_name $slew]
}
set index 0
foreach name [dict keys $split_nets] {
  set inst [[clock_driver [$block findNet $name]] getInst]
  set master [[$inst getMaster] getName]
  set position [lsearch -exact $clock_buffers $master]
  if {$position >= 0 && $position < [llength $clock_buffers] - 1} {
    set larger [lindex $clock_buffers [expr {$position + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "clock eco: [$inst getName] from $master to $larger"
  } else {
    split_leaf $name clock_round_split_$index driver
    incr index
  }
}
global_connect

# TIMING REPAIR
# Moved clocks change the paths into and out of their registers. Small
# margins keep the repair to those paths, since recovery has already spent
# the rest of the design's slack.
report_stage 5_5_clocks_moved
repair_timing -setup -setup_margin 2 -repair_tns 100
repair_timing -hold -hold_margin 2
report_stage 5_5_clocks_repaired

# PLACEMENT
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
puts "clock eco: $moved registers moved, $changed_cells cells new, resized or moved, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/5_5_clocks_congestion.rpt

# With nothing touched the database goes on unrouted again, since a
# detailed route of a routed top can stop on an untouched pin (DRT-1231,
# R31).
if {[dict size $touched] == 0} {
  write_db $out_dir/5_5_clocks.odb
  file copy -force $::env(SPEF) $out_dir/5_5_clocks.spef
  exec env LEVEL=$level CHECK=1 openroad -no_init -no_splash -exit flow/clock_eco.tcl >@ stdout 2>@ stderr
  exit
}
write_db $out_dir/5_5_clocks_placed.odb

# DETAILED ROUTE
set routed 0
foreach mode {incremental full} {
  puts "clock eco: detailed route, $mode"
  set status [catch {exec env LEVEL=$level ROUTE_MODE=$mode \
    openroad -no_init -no_splash -exit flow/clock_eco.tcl >@ stdout 2>@ stderr}]
  if {!$status} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "no detailed route of the clock ECO database succeeded, see the log"
}

# CHECK
# The routed result is timed on its own extraction in a session of its own,
# and its port registers and clock slew at TT are measured again against
# sign-off's limits.
exec env LEVEL=$level CHECK=1 openroad -no_init -no_splash -exit flow/clock_eco.tcl >@ stdout 2>@ stderr
