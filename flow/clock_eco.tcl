source flow/common.tcl
set ::clock_tree_built 1
set clock_slew_limit 60.0
set clock_slew_target 52.0
set port_skew_limit [expr {0.05 * 941.0}]
set port_skew_target [expr {$port_skew_limit - 5.0}]

# Arrival of clk at a register clock pin at each loaded corner, in ps,
# midway between early and late as sign-off takes it.
proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  if {[dict exists $times clk]} {
    dict for {corner time} [dict get $times clk] {
      dict set found $corner [expr {$time * 1e12}]
    }
  }
  return $found
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc offset {arrivals means} {
  set worst 0.0
  dict for {corner time} $arrivals {
    if {abs($time - [dict get $means $corner]) > abs($worst)} {
      set worst [expr {$time - [dict get $means $corner]}]
    }
  }
  return $worst
}

# Mean arrival of clk at each loaded corner, in ps.
proc corner_means {} {
  set means [dict create]
  lassign [::clock_arrival::measure clk] name pins corner_means
  dict for {corner time} $corner_means {
    dict set means $corner [expr {$time * 1e12}]
  }
  return $means
}

# Clock pins of the registers on port paths, by register name: the
# registers that an input reaches, or that reach an output, through logic
# alone. The resets have no hold budget and enter synchronizers, and
# sign-off leaves them out of its port registers too.
proc port_clock_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk scan_en rst_n presetn}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $clock
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL"
              && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $registers
}

# CHECK SESSION
if {[info exists ::env(CHECK)]} {
  open_stage $out_dir/5_5_clocks.odb
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $out_dir/5_5_clocks.spef
  }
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
  open_stage $::env(DATABASE)
  read_spef -corner tt $::env(SPEF)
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

open_stage $::env(DATABASE)
set_thread_count 14
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $::env(SPEF)
}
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
set means [corner_means]
set port_clocks [port_clock_pins]
puts [format "clock eco: mean arrival %s ps, port registers held within %.1f ps" \
  [join [dict values [dict map {corner time} $means {format %.1f $time}]] " / "] $port_skew_target]

# Leaves: the nets that feed register clock pins, with their source and the
# median arrival of their registers.
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$master isSequential]
      || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  dict lappend leaves [[$iterm getNet] getName] $iterm
}

set leaf_facts [dict create]
proc leaf_facts {leaf} {
  global leaf_facts leaves means block
  if {![dict exists $leaf_facts $leaf]} {
    set net [$block findNet $leaf]
    set driver [clock_driver $net]
    set sinks [dict get $leaves $leaf]
    set offsets [lsort -real [lmap sink $sinks { offset [pin_arrival $sink] $means }]]
    set location {0 0}
    if {$driver ne "NULL"} {
      set location [[$driver getInst] getLocation]
    }
    dict set leaf_facts $leaf [list [clock_source $net] $driver [llength $sinks] \
      [lindex $offsets [expr {[llength $offsets] / 2}]] {*}$location]
  }
  return [dict get $leaf_facts $leaf]
}
set sources [dict create]
dict for {leaf sinks} $leaves {
  dict lappend sources [clock_source [$block findNet $leaf]] $leaf
}

set moved 0
dict for {name iterm} $port_clocks {
  if {![dict exists $means ss] || [dict size [pin_arrival $iterm]] == 0} {
    continue
  }
  set off [offset [pin_arrival $iterm] $means]
  if {abs($off) <= $port_skew_target} {
    continue
  }
  set net [$iterm getNet]
  set source [clock_source $net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set distance 1e18
  foreach leaf [dict get $sources $source] {
    lassign [leaf_facts $leaf] leaf_source driver count leaf_off leaf_x leaf_y
    if {$leaf eq [$net getName] || $driver eq "NULL" || $count >= 24} {
      continue
    }
    set span [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
    if {$span >= $distance || $span > 60.0 || abs($leaf_off) > $port_skew_target - 10.0} {
      continue
    }
    set distance $span
    set best [$block findNet $leaf]
  }
  if {$best eq "" && abs($off) > $port_skew_limit} {
    error [format "clock eco: no leaf near the mean within 60 um for %s (%.1f ps off)" $name $off]
  } elseif {$best eq ""} {
    puts [format "clock eco: %s %.1f ps off the mean, within the limit, and no leaf nearer the mean within 60 um" \
      $name $off]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "clock eco: %s %.1f ps off the mean, moved from %s to %s (%.1f um)" $name $off \
    [$net getName] [$best getName] $distance]
}

# SPLIT LEAVES
# A leaf whose far registers slew past the target at TT is split: the half
# of its registers farther from its buffer get a buffer of the same master
# at their centre, fed from the same net.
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
  set net [$block findNet $name]
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "clock eco: the slewed leaf $name has no buffer driving it"
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 2]
    incr sum_y [lindex $sink 3]
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clock_split_$index]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block clknet_split_$index]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach sink $far {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "clock eco: $name split, [llength $far] of [llength $sinks] registers on clock_split_$index"
  incr index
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
