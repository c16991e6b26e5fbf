# TILE CLOCK TREE
# The tree builder's macro tree ran from the north band to a buffer in the
# south band and back across the tile row, where only M7 is free, and the
# routed wires put 160 ps of skew between neighbouring tiles. The tiles get
# a symmetric binary tree in the north band instead, with a buffer above each
# clock pin and repeaters at most 60 um apart, fed from the clock port.
set tile_tree_buffer BUFx12_ASAP7_75t_L
set tile_tree_span 60.0
set tile_tree_rise 2.0

# Mean of the shortest and longest clock paths inside a tile at SS.
set view [open $tile_views/eid_tile_ss.lib]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
  error "the tile's SS view gives no clock tree paths"
}
set tile_insertion [expr {($shortest + $longest) / 2.0}]

proc tile_tree_buffer {name x y input_net} {
  global tile_tree_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tile_tree_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A node drives its two halves, each through repeaters on the way to the
# middle of that half, so every level has the same length on each side.
proc tile_tree_node {name pins x y input_net} {
  global tile_tree_span tile_tree_rise
  set net [tile_tree_buffer $name $x $y $input_net]
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {0 1} part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set xs [lmap pin $part { lindex $pin 1 }]
    set target [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set hops [expr {int(ceil(abs($target - $x) / $tile_tree_span))}]
    set branch $net
    for {set hop 1} {$hop < $hops} {incr hop} {
      set branch [tile_tree_buffer ${name}_${side}_repeater_$hop \
        [expr {$x + ($target - $x) * $hop / double($hops)}] $y $branch]
    }
    set child_y [expr {[llength $part] == 1 ? [lindex $part 0 2] + $tile_tree_rise / 2 : $y}]
    tile_tree_node ${name}_$side $part $target $child_y $branch
  }
}

proc build_tile_clock_tree {tile_clocks} {
  global tile_tree_rise
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  set root_net ""
  foreach {iterm net} $tile_clocks {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set root_net $net
  }
  set pins [lsort -real -index 1 $pins]
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + $tile_tree_rise}]
  tile_tree_node tile_clk $pins $centre $y [$block findNet $root_net]
}

# Rising clk at SS on the top's own flops and on the tiles' flops, the
# latter from each clock pin plus the mean insertion delay of the view.
proc clock_balance {} {
  global tile_insertion
  sta::worst_slack_cmd max
  set flops {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in {eid_tile fakeram7_256x32} || [string match ICG* $cell]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times clk ss]} {
      lappend flops [sta::time_sta_ui [dict get $times clk ss]]
    }
  }
  set tiles {}
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "eid_tile"} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend tiles [expr {[sta::time_sta_ui [dict get $times clk ss]] + $tile_insertion}]
    }
  }
  if {[llength $flops] == 0 || [llength $tiles] != 8} {
    error "no clock arrivals at the top's flops or the tiles' clock pins"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  return [list $flop_mean $tile_mean]
}

# The later of the two trees sets the pace: the other gets buffers in
# series at its root, one at a time, until its mean passes the other's. The
# last buffer goes again if it made the difference larger.
proc delay_clock_sinks {name sinks x y} {
  set net [[lindex $sinks 0] getNet]
  foreach sink $sinks {
    $sink disconnect
  }
  set delayed [tile_tree_buffer $name $x $y $net]
  foreach sink $sinks {
    $sink connect $delayed
  }
  estimate_parasitics -placement
  return $net
}

proc balance_tile_clocks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile_root [[$block findInst tile_clk] findITerm A]
  set register_roots {}
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm getInst] ne [$tile_root getInst]} {
      lappend register_roots $iterm
    }
  }

  lassign [clock_balance] flop_mean tile_mean
  set difference [expr {$tile_mean - $flop_mean}]
  set sinks [expr {$difference > 0 ? $register_roots : [list $tile_root]}]
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  for {set step 0} {1} {incr step} {
    puts [format "clock balance %d: top flops %.1f ps, tile flops %.1f ps at SS" $step $flop_mean $tile_mean]
    if {$step == 16} {
      error "the trees differ by [format %.1f $difference] ps after 16 delay buffers"
    }
    set net [delay_clock_sinks clk_delay_$step $sinks $x $y]

    lassign [clock_balance] flop_mean tile_mean
    set previous $difference
    set difference [expr {$tile_mean - $flop_mean}]
    if {$difference * $previous > 0} {
      continue
    }
    if {abs($difference) > abs($previous)} {
      set delayed [[lindex $sinks 0] getNet]
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
      odb::dbInst_destroy [$block findInst clk_delay_$step]
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      lassign [clock_balance] flop_mean tile_mean
    }
    puts [format "clock balance: top flops %.1f ps, tile flops %.1f ps at SS" $flop_mean $tile_mean]
    return
  }
}
