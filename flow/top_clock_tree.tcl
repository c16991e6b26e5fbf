# THE TOP'S CLOCK DISTRIBUTION
# A trunk from the clock port at the north edge centre ends in taps, one
# for each region, and the tree builder grows each region's local tree from
# its tap alone (doc/plan.rst, Clock distribution). The regions follow the
# data: each tile's feed bank in the north band (north_T), each tile's
# share of the south band (south_T: its pair, quad or final merge) with a
# tap dropped in a channel, since no clock buffer sits over a tile, and the
# centre (the SRAM row with its ring slices, the sequencer and the
# configuration). The tiles' clock pins hang on the trunk's column nodes.
# Every branch is then balanced by delay buffers at its head, measured at
# SS on the placement estimate.

# The trunk is a chain of inverters, which take half a buffer's delay:
# every path from the port to a column node passes the same number of them,
# and a column node is upright. Taps, drops and the tiles' pins have
# buffers, and so do the delay stages at the head of a branch.
set trunk_inverter INVx13_ASAP7_75t_SL
set trunk_buffer BUFx12_ASAP7_75t_SL
set trunk_delay_buffer BUFx4_ASAP7_75t_L
# Repeaters at most this far apart along the trunk (um).
set trunk_span 60.0
# Each SRAM is clocked from the clock net of its ring slice's ingress gate,
# whose registers launch its address.
set sram_clock_gate u_ingress_gate.u_icg
# A branch whose sinks arrive more than branch_tolerance ps before the
# latest branch's at SS gets delay buffers at its head (balance_branches),
# in at most branch_rounds rounds.
set branch_tolerance 12.0
set branch_rounds 12

# Mean of the shortest and longest clock paths inside a tile at SS, from
# the tile's SS view.
set view [open $tile_views/eid_tile_ss.lib]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
  error "the tile's SS view gives no clock tree paths"
}
set tile_insertion [expr {($shortest + $longest) / 2.0}]

# One placed buffer driving a new clock net, which is returned.
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Geometry of the floorplan in um, from the placed macros.
proc trunk_geometry {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tiles {}
  set sram_bottom 1e9
  set sram_left 1e9
  set sram_right -1e9
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "eid_tile"} {
      lappend tiles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inst]
    } elseif {$master eq "fakeram7_256x32"} {
      set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
      set sram_left [expr {min($sram_left, [$box xMin] / double($dbu))}]
      set sram_right [expr {max($sram_right, [$box xMax] / double($dbu))}]
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  if {[llength $tiles] != 8} {
    error "clock trunk: [llength $tiles] tiles found, 8 expected"
  }
  set core [$block getCoreArea]
  dict set geometry tiles $tiles
  dict set geometry tile_bottom [lindex $tiles 0 2]
  dict set geometry tile_top [lindex $tiles 0 3]
  dict set geometry sram_bottom $sram_bottom
  # The centre reaches 20 um past the SRAM row at each end.
  dict set geometry centre_left [expr {$sram_left - 20.0}]
  dict set geometry centre_right [expr {$sram_right + 20.0}]
  dict set geometry core_left [expr {[$core xMin] / double($dbu)}]
  dict set geometry core_right [expr {[$core xMax] / double($dbu)}]
  dict set geometry core_bottom [expr {[$core yMin] / double($dbu)}]
  return $geometry
}

# Region of a top instance that takes clk: north_T for tile T's feed
# (gen_tile[T]), south_T for a cell of the south band in tile T's stretch,
# centre for the rest of the north band over the SRAM row's stretch, and
# edge_T for the north band beyond it over tile T.
proc clock_region {inst geometry} {
  set name [$inst getName]
  if {[regexp {^gen_tile\\\[(\d+)\\\]\.} $name -> tile]} {
    return north_$tile
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < [dict get $geometry tile_bottom]} {
    set tile 0
    set index 0
    foreach entry [dict get $geometry tiles] {
      if {$x > [lindex $entry 0] - 4.0} {
        set tile $index
      }
      incr index
    }
    return south_$tile
  }
  if {$x >= [dict get $geometry centre_left] && $x <= [dict get $geometry centre_right]} {
    return centre
  }
  set tile 0
  set index 0
  foreach entry [dict get $geometry tiles] {
    if {$x > [lindex $entry 0] - 4.0} {
      set tile $index
    }
    incr index
  }
  # The rest of the north band beyond the SRAM row over tile T is a region
  # of its own (edge_T): at the west end, the drop count and its
  # synchronizer inputs beside the APB slave. On tile feed 0's region they
  # arrived 53.5 ps after the mean on the global route's estimate (R42).
  return edge_$tile
}

# The sinks of the net clk by region: register and clock gate clock pins.
# SRAM and tile clock pins are taken off beforehand.
proc clock_sinks_by_region {geometry} {
  set block [ord::get_db_block]
  set regions [dict create]
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict lappend regions [clock_region [$iterm getInst] $geometry] $iterm
  }
  return $regions
}

# The centre of a region's sinks in um, each weighted by the registers it
# clocks: a clock gate counts as the registers behind it, at their centre.
proc sink_centre {iterms} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set loads [list $iterm]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
      }
    }
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# A run of repeaters from (x0, y) towards (x1, y), at most trunk_span
# apart, returning the net that arrives at x1. The last hop ends at x1
# without a buffer of its own.
proc trunk_run {name x0 x1 y net {master ""}} {
  set hops [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_span)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set net [trunk_buffer ${name}_repeater_$hop [expr {$master eq "" ? $::trunk_buffer : $master}] \
      [expr {$x0 + ($x1 - $x0) * $hop / double($hops)}] $y $net]
  }
  return $net
}

# A binary trunk node at (x, y) over the column xs: each half is reached
# through repeaters to the middle of its span, so both sides of every node
# have the same length. Returns {column x, net} pairs for the columns.
proc trunk_node {name columns x y input_net} {
  set net [trunk_buffer $name $::trunk_inverter $x $y $input_net]
  if {[llength $columns] == 1} {
    return [list [lindex $columns 0] $net]
  }
  set half [expr {[llength $columns] / 2}]
  set found {}
  foreach side {0 1} part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set target [expr {([tcl::mathfunc::min {*}$part] + [tcl::mathfunc::max {*}$part]) / 2.0}]
    set branch [trunk_run ${name}_$side $x $target $y $net $::trunk_inverter]
    lappend found {*}[trunk_node ${name}_$side $part $target $y $branch]
  }
  return $found
}

# Inverters between the port's net and a net, through the trunk.
proc trunk_inversions {net port_net} {
  set count 0
  while {$net ne $port_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock trunk: [$net getName] does not reach the clock port"
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# A region's tap at (x, y), reached from (from_x, run_y) through repeaters
# along run_y and a buffer at the tap's place, which drives the region's
# sinks. Returns the tap's net.
proc region_tap {region sinks from_x run_y x y net} {
  set net [trunk_run clk_run_$region $from_x $x $run_y $net]
  set tap_net [trunk_buffer clk_tap_$region $::trunk_buffer $x $y $net]
  foreach sink $sinks {
    $sink connect $tap_net
  }
  return $tap_net
}

# Builds the trunk, the taps and the drops, and moves each region's sinks
# to its tap. The tile clock pins are given as {iterm net} pairs as taken
# off. Returns the taps' nets, which the tree builder starts from.
proc build_top_clock_trunk {tile_clocks} {
  global trunk_buffer
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set geometry [trunk_geometry]
  set tiles [dict get $geometry tiles]
  set tile_top [dict get $geometry tile_top]
  set tile_bottom [dict get $geometry tile_bottom]
  # The trunk runs east-west in the north band, between the tiles' top edge
  # and the SRAM row; the taps and drops hang below it.
  set spine_y [expr {($tile_top + [dict get $geometry sram_bottom]) / 2.0}]
  set regions [clock_sinks_by_region $geometry]
  set centres [dict create]
  foreach region [lsort [dict keys $regions]] {
    set sinks [dict get $regions $region]
    lassign [sink_centre $sinks] x y count
    dict set centres $region [list $x $y]
    puts [format "clock trunk: region %-8s %5d sinks clocking %5d registers, centre %.1f, %.1f um" \
      $region [llength $sinks] $count $x $y]
  }

  # Each tile's clock pin, by tile.
  set tile_pins {}
  foreach {iterm net} $tile_clocks {
    lassign [$iterm getAvgXY] found x y
    set tile [lsearch -exact [lmap entry $tiles {lindex $entry 4}] [$iterm getInst]]
    dict set tile_pins $tile [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[dict size $tile_pins] != 8} {
    error "clock trunk: [dict size $tile_pins] tile clock pins, 8 expected"
  }
  set columns [lmap tile {0 1 2 3 4 5 6 7} { lindex [dict get $tile_pins $tile] 1 }]

  # ROOT AND TRUNK
  set clock_net [$block findNet clk]
  set root_x [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2.0}]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }
  set leaves [trunk_node clk_trunk $columns $root_x $spine_y $clock_net]
  set root_net [[[$block findInst clk_trunk] findITerm Y] getNet]
  set inversions [lsort -unique [lmap {column net} $leaves {trunk_inversions $net $clock_net}]]
  if {[llength $inversions] != 1} {
    error "clock trunk: the columns are reached through different numbers of inverters ($inversions)"
  }
  if {$inversions % 2} {
    set upright {}
    foreach {column net} $leaves {
      set tile [lsearch -exact $columns $column]
      lappend upright $column [trunk_buffer clk_trunk_upright_$tile $::trunk_inverter $column $spine_y $net]
    }
    set leaves $upright
  }
  puts "clock trunk: [expr {($inversions + 1) / 2 * 2}] inverters from the port to each column"

  # COLUMNS: the tile's clock pin, the north tap and the south drop.
  set taps {}
  foreach {column net} $leaves {
    set tile [lsearch -exact $columns $column]
    lassign [dict get $tile_pins $tile] iterm pin_x pin_y
    lassign [lindex $tiles $tile] left right
    set pin_net [trunk_buffer clk_tile_$tile $trunk_buffer $pin_x [expr {$tile_top + 1.0}] $net]
    $iterm connect $pin_net

    set region north_$tile
    if {[dict exists $regions $region]} {
      lassign [dict get $centres $region] x y
      lappend taps [region_tap $region [dict get $regions $region] $column $spine_y \
        $x [expr {max($y, $tile_top + 1.0)}] $net]
    }

    # The drop runs down the channel next to the tile that is nearer the
    # centre of the region's registers, from a buffer above the tile row to
    # one below it, and on to the tap.
    set region south_$tile
    if {[dict exists $regions $region]} {
      lassign [dict get $centres $region] x y
      set west_channel [expr {$left - 4.0}]
      set east_channel [expr {$right + 4.0}]
      set channel [expr {abs($x - $west_channel) < abs($x - $east_channel) ? $west_channel : $east_channel}]
      set drop_net [trunk_run clk_run_${region}_drop $column $channel $spine_y $net]
      set drop_net [trunk_buffer clk_drop_$region $trunk_buffer $channel [expr {$tile_top + 1.0}] $drop_net]
      lappend taps [region_tap $region [dict get $regions $region] $channel [expr {$tile_bottom - 1.5}] \
        $channel [expr {$tile_bottom - 1.5}] $drop_net]
    }
  }

  # EDGES: a tap at the centre of each edge region's registers, from its
  # tile's column node.
  foreach region [lsearch -all -inline [dict keys $regions] edge_*] {
    set tile [string range $region 5 end]
    lassign [dict get $centres $region] x y
    lassign [lrange $leaves [expr {2 * $tile}] [expr {2 * $tile + 1}]] column net
    lappend taps [region_tap $region [dict get $regions $region] $column $spine_y \
      $x [expr {max($y, $tile_top + 1.0)}] $net]
  }

  # CENTRE: a tap at the centre of its registers, from the column node
  # nearest to it, so that its clock passes the same trunk as every other
  # region's. From the root instead, through delay buffers in place of the
  # trunk's wires, it arrived 40 ps before the other regions at FF when
  # balanced with them at SS (R42, trial at the clock stage).
  set region centre
  if {[dict exists $regions $region]} {
    lassign [dict get $centres $region] x y
    set nearest ""
    foreach {column net} $leaves {
      if {$nearest eq "" || abs($column - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest [list $column $net]
      }
    }
    lassign $nearest column net
    set net [trunk_buffer clk_centre $trunk_buffer $column $spine_y $net]
    lappend taps [region_tap $region [dict get $regions $region] $column $spine_y \
      $x [expr {max($y, $tile_top + 1.0)}] $net]
  }
  return [lmap net $taps {$net getName}]
}

# Arrival of rising clk at a pin at SS, in ps, midway between early and
# late as sign-off takes it; empty where clk does not arrive.
proc ss_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk ss]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tap or trunk net that a clock pin hangs from, through buffers,
# inverters and clock gates: the region's name, or tile_T for a tile's
# clock pin.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[regexp {^clk_tap_(.*)_net$} $name -> region]} {
      return $region
    }
    if {[regexp {^clk_tile_(\d+)_net$} $name -> tile]} {
      return tile_$tile
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean arrival at SS of each branch's sinks, in ps: a region's register
# and SRAM clock pins, and a tile's flops (its clock pin plus the mean
# insertion delay of its SS view).
proc branch_arrivals {} {
  global tile_insertion
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set times [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "eid_tile" || $name eq "fakeram7_256x32"} {
      set iterm [$inst findITerm clk]
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set branch [clock_branch $iterm]
    if {$branch eq ""} {
      continue
    }
    set time [ss_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
    if {$time eq ""} {
      continue
    }
    if {$name eq "eid_tile"} {
      set time [expr {$time + $tile_insertion}]
    }
    dict lappend times $branch $time
  }
  return [dict map {branch values} $times { mean $values }]
}

# For each branch of the trunk, the mean arrival at SS of the registers
# behind each clock gate, by the gate's name, and of those behind none,
# under "".
proc region_groups {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set branch [clock_branch $iterm]
    if {$branch eq "" || [string match tile_* $branch]} {
      continue
    }
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set driver [$driver getInst]
      set cell [[$driver getMaster] getName]
      if {[string match ICG* $cell]} {
        set gate [$driver getName]
        break
      }
      if {![regexp {^(BUF|INV)} $cell] || [string match clk_tap_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set time [ss_arrival [sta::find_pin [$inst getName]/CLK]]
    if {$time ne ""} {
      dict lappend groups [list $branch $gate] $time
    }
  }
  set found [dict create]
  dict for {key times} $groups {
    dict set found {*}$key [mean $times]
  }
  return $found
}

# Inside each region the tree builder puts the clock gates on a tree of
# their own beside the ungated registers' tree, joined at the tap, and does
# not allow for the gates' own subtrees. In each region, each gate's
# registers and the ungated registers are brought to the latest of them at
# SS by delay buffers: ahead of a gate's clock pin, beside the gate, or
# ahead of the ungated registers' tree (the builder's net tap_net_regs),
# beside its first buffer. All regions are measured and changed together,
# and each keeps the target of its first measure. Returns the number of
# delay buffers.
proc balance_region_gates {tolerance rounds} {
  global trunk_delay_buffer
  set delay_step 24.0
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set targets [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    set added 0
    dict for {region groups} [region_groups] {
      if {[dict size $groups] < 2} {
        continue
      }
      if {![dict exists $targets $region]} {
        dict set targets $region [tcl::mathfunc::max {*}[dict values $groups]]
      }
      set target [dict get $targets $region]
      puts [format "clock balance: region %s round %d, target %.1f ps; %s" $region $round $target \
        [join [lmap gate [lsort [dict keys $groups]] {format "%s %.1f" [expr {$gate eq "" ? "ungated" : $gate}] [dict get $groups $gate]}] ", "]]
      dict for {gate time} $groups {
        set early [expr {$target - $time}]
        if {$early <= $tolerance} {
          continue
        }
        if {$gate eq ""} {
          set regs [$block findNet clk_tap_${region}_net_regs]
          if {$regs eq "NULL" || [net_driver $regs] eq "NULL"} {
            error "clock balance: region $region has no ungated registers' tree (clk_tap_${region}_net_regs)"
          }
          set head [[net_driver $regs] getInst]
          set pin [$head findITerm A]
        } else {
          set head [$block findInst $gate]
          set pin [$head findITerm CLK]
        }
        set buffers [expr {$round == 0 ? max(1, int(round($early / $delay_step)) - 1) : 1}]
        lassign [$head getLocation] x y
        for {set index 0} {$index < $buffers} {incr index} {
          set net [$pin getNet]
          $pin disconnect
          set delayed [trunk_buffer clk_gate_delay_${region}_$count $trunk_delay_buffer \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
          $pin connect $delayed
          incr count
          incr added
        }
      }
    }
    if {$added == 0} {
      puts "clock balance: $count delay buffers inside the regions"
      return $count
    }
    estimate_parasitics -placement
  }
  error "clock balance: gates still more than $tolerance ps off their region's target after $rounds rounds"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The first buffer of a branch below the trunk, before which the balance
# puts its delay buffers.
proc trunk_head {branch} {
  set block [ord::get_db_block]
  if {[regexp {^tile_(\d+)$} $branch -> tile]} {
    set head [$block findInst clk_tile_$tile]
  } elseif {[regexp {^south_(\d+)$} $branch -> tile]} {
    set head [$block findInst clk_drop_$branch]
  } elseif {$branch eq "centre"} {
    set head [$block findInst clk_centre]
  } else {
    set head [$block findInst clk_tap_$branch]
  }
  if {$head eq "NULL"} {
    error "clock balance: the branch $branch has no head buffer"
  }
  return $head
}

# Every branch is brought to the latest branch's arrival at SS by delay
# buffers at its head (trunk_head), about delay_step ps each: first as many
# as the difference asks for, less one, then one at a time while a branch
# is still more than tolerance ps early. The target stays that of the first
# measure, so branches do not leapfrog. Returns the arrivals.
proc balance_branches {tolerance rounds {prefix clk_delay}} {
  global trunk_delay_buffer
  set delay_step 24.0
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target ""
  set count 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set arrivals [branch_arrivals]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    puts [format "clock balance %d: target %.1f ps at SS; %s" $round $target \
      [join [lmap branch [lsort -dictionary [dict keys $arrivals]] {format "%s %.1f" $branch [dict get $arrivals $branch]}] ", "]]
    set added 0
    foreach branch [lsort -dictionary [dict keys $arrivals]] {
      set early [expr {$target - [dict get $arrivals $branch]}]
      if {$early <= $tolerance} {
        continue
      }
      set buffers [expr {$round == 0 ? max(1, int(round($early / $delay_step)) - 1) : 1}]
      set head [trunk_head $branch]
      lassign [$head getLocation] x y
      for {set index 0} {$index < $buffers} {incr index} {
        set input [$head findITerm A]
        set net [$input getNet]
        $input disconnect
        set delayed [trunk_buffer ${prefix}_${branch}_$count $trunk_delay_buffer \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
        $input connect $delayed
        incr count
        incr added
      }
    }
    if {$added == 0} {
      puts "clock balance: $count delay buffers"
      return $arrivals
    }
    estimate_parasitics -placement
  }
  error "clock balance: branches still more than $tolerance ps before the target after $rounds rounds"
}

# Each SRAM's clock comes from the net that feeds its ring slice's gate
# (gate_name below the ring slice), through a buffer beside the gate and
# one beside the SRAM, and more beside the SRAM until it arrives with the
# gate's registers at SS.
proc hang_srams_on_gates {gate_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  sta::worst_slack_cmd max
  # The gated registers' mean arrival, gate by gate.
  set gated [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isSequential] || [string match ICG* [$cell getName]] || [$cell isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set time [ss_arrival [sta::find_pin [$inst getName]/CLK]]
      if {$time ne ""} {
        dict lappend gated [$driver getName] $time
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^gen_ring\\\[(\d+)\\\]\.} $name -> ring]} {
      error "sram clocks: $name is in no ring slice"
    }
    set gate_inst "gen_ring\\\[$ring\\\].u_ring_slice.$gate_name"
    set gate [$block findInst $gate_inst]
    if {$gate eq "NULL" || ![dict exists $gated $gate_inst]} {
      error "sram clocks: no gate $gate_name with registers in ring $ring"
    }
    set target [mean [dict get $gated $gate_inst]]
    set clock [$inst findITerm clk]
    set pin [sta::find_pin $name/clk]
    set feed [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$clock getAvgXY] found sram_x sram_y
    set input $feed
    set stage 0
    foreach {x y} [list $gate_x $gate_y $sram_x $sram_y] {
      set buffer [odb::dbInst_create $block $master clk_sram_${ring}_$stage]
      set net [odb::dbNet_create $block clk_sram_${ring}_${stage}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $net
      incr stage
    }
    $clock connect $input
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set time [ss_arrival $pin]
    while {$time < $target - 8 && $stage < 8} {
      set buffer [odb::dbInst_create $block $master clk_sram_${ring}_$stage]
      set net [odb::dbNet_create $block clk_sram_${ring}_${stage}_net]
      $net setSigType CLOCK
      $clock disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $clock connect $net
      $buffer setLocation $sram_x $sram_y
      $buffer setPlacementStatus PLACED
      set input $net
      incr stage
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set time [ss_arrival $pin]
    }
    puts [format "sram clocks: %s from %s's clock net through %d buffers, %.1f ps at SS against its gate's registers' %.1f ps" \
      $name $gate_name $stage $time $target]
  }
}

# The outputs of the level's clock gates, which the tree builder grows a
# tree for only when they are named.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# The trunk's buffers and inverters (clk_*), legalized, held FIRM while the
# tree builder runs, since it moves the driver of each net it starts from
# to the middle of that net's sinks; and released after.
proc hold_trunk {hold} {
  if {$hold} {
    detailed_placement
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_* [$inst getName]]} {
      $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
    }
  }
}
