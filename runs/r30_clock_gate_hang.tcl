# TRIAL, not part of the flow (run R30, runs/r30_top_clock_tree_trials.rst).
# Sourced by a scratch copy of flow/cts.tcl after the constraints are read
# and the placement estimates made, before balance_tile_clocks:
# hang_srams_on_gates (trial S) or hang_clock_gates (trial B; GATE_REACH in
# um, GATE_CORRECTIONS and GATE_ERRORS_OUT files are optional).
# CLOCK GATES ON THE REGISTER TREE (trial)
# The tree builder puts the clock gates on a tree of their own beside the
# registers' tree, joined only at the root, so a path from a register into a
# gate's enable or into a gated register shares no more than the root's
# buffers. Each gate is moved here onto the register tree: a buffer beside
# the gate, fed from the register tree's node whose arrival plus the gate's
# own subtree best meets the registers' mean arrival at SS. The gates' old
# tree is then removed.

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

set ::gate_reach [expr {[info exists ::env(GATE_REACH)] ? $::env(GATE_REACH) : 40}]
if {[info exists ::env(GATE_CORRECTIONS)] && [file exists $::env(GATE_CORRECTIONS)]} {
  set handle [open $::env(GATE_CORRECTIONS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      set ::gate_correction([lindex $line 0]) [lindex $line 1]
    }
  }
  close $handle
}

proc hang_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::worst_slack_cmd max

  # The registers' mean arrival, ungated top flops only.
  set flops {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {eid_tile fakeram7_256x32} || [string match ICG* $ref]} {
      continue
    }
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {![string match *clk_regs* $net]} {
      continue
    }
    set time [ss_arrival $pin]
    if {$time ne ""} {
      lappend flops $time
    }
  }
  set target [mean $flops]
  puts [format "clock gates: %d ungated flops, mean arrival %.1f ps at SS" [llength $flops] $target]

  # Points on the register tree: the input pins of its buffers, where the
  # arrival already counts the wire that reaches them.
  set nodes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_clk_regs* $name] || [string match *pclk* $name]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set time [ss_arrival [get_pins $name/A]]
    if {$time eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nodes [list $net $time [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $x $y]
  }
  puts "clock gates: [llength $nodes] register tree points"
  # Each clock gate of clk with its subtree's delay.
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set clock [get_pins $name/CLK]
    set at_gate [ss_arrival $clock]
    if {$at_gate eq ""} {
      continue
    }
    lappend gates $inst $at_gate
  }

  # The gated registers' mean arrival, gate by gate: the registers whose
  # clock net traces back through buffers to the gate's output.
  set gated {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {eid_tile fakeram7_256x32} || [string match ICG* $ref]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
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
      set time [ss_arrival $pin]
      if {$time ne ""} {
        dict lappend gated [$driver getName] $time
      }
    }
  }

  set index 0
  foreach {inst at_gate} $gates {
    set name [$inst getName]
    if {![dict exists $gated $name]} {
      puts "clock gates: $name drives no timed register, left"
      continue
    }
    set subtree [expr {[mean [dict get $gated $name]] - $at_gate}]
    set want [expr {$target - $subtree}]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    # A hanging buffer beside the point and its wire to the gate take
    # about 22 ps and 0.3 ps an um; a correction from an earlier pass may
    # be given in ::gate_correction.
    set correction 0.0
    if {[info exists ::gate_correction($name)]} {
      set correction $::gate_correction($name)
    }
    set best {}
    set error 1e9
    foreach node $nodes {
      lassign $node net time node_x node_y
      set span [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$span > $::gate_reach} {
        continue
      }
      set estimate [expr {$time + 22 + 0.3 * $span + $correction}]
      if {abs($estimate - $want) < $error} {
        set error [expr {abs($estimate - $want)}]
        set best $node
        lappend best $span
      }
    }
    if {$best eq ""} {
      puts "clock gates: $name has no register tree point within $::gate_reach um, left"
      continue
    }
    lassign $best net time node_x node_y dbx dby span
    set iterm [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] gate_clkbuf_$index]
    set out [odb::dbNet_create $block gate_clk_$index]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation $dbx $dby
    $buffer setPlacementStatus PLACED
    puts [format "clock gates: %s (subtree %.1f ps, wants %.1f ps) from %s at %.1f ps, %.1f um away" \
      $name $subtree $want [$net getName] $time $span]
    incr index
  }

  # The gates' old tree: buffers that now drive nothing.
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        lappend idle $inst
        continue
      }
      if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]]} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "clock gates: $index moved onto the register tree, $removed buffers of their old tree removed"
  estimate_parasitics -placement
  report_gated_arrivals $target
}

proc report_gated_arrivals {target} {
  sta::worst_slack_cmd max
  set gated {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {eid_tile fakeram7_256x32} || [string match ICG* $ref]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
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
    set time [ss_arrival $pin]
    if {$time ne ""} {
      set key [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]] ? [$driver getName] : "ungated"}]
      dict lappend gated $key $time
    }
  }
  if {[info exists ::env(GATE_ERRORS_OUT)]} {
    set out [open $::env(GATE_ERRORS_OUT) w]
    dict for {key times} $gated {
      if {$key eq "ungated"} {
        continue
      }
      set old [expr {[info exists ::gate_correction($key)] ? $::gate_correction($key) : 0.0}]
      puts $out [list $key [format %.1f [expr {$old + [mean $times] - $target}]]]
    }
    close $out
  }
  dict for {key times} $gated {
    puts [format "clock gates: %-60s %5d sinks, mean %.1f ps (%+.1f), %.1f to %.1f" $key [llength $times] \
      [mean $times] [expr {[mean $times] - $target}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# SRAM CLOCKS ON THEIR RING SLICE'S GATE (trial)
# Each SRAM's clock leaves the registers' tree and is fed from the net that
# feeds its ring slice's ingress gate, through buffers beside the gate and
# beside the SRAM, until it arrives where it arrived before at SS. The
# address paths from the ingress registers then share the clock down to
# that net.
proc hang_srams_on_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^gen_ring\\\[(\d+)\\\]\.} $name -> ring] && ![regexp {^gen_ring\[(\d+)\]\.} $name -> ring]} {
      puts "sram clocks: $name is in no ring slice, left"
      continue
    }
    set gate [$block findInst "gen_ring\\\[$ring\\\].u_ring_slice.u_ingress_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "sram clocks: no ingress gate for ring $ring"
    }
    set clock [$inst findITerm clk]
    set pin [get_pins $name/clk]
    set target [ss_arrival $pin]
    if {$target eq ""} {
      error "sram clocks: no clk arrival at $name/clk"
    }
    set old_net [$clock getNet]
    set old_buffer NULL
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_buffer [$iterm getInst]
      }
    }
    set feed [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$clock getAvgXY] found sram_x sram_y
    # Buffer beside the gate, then one beside the SRAM.
    $clock disconnect
    if {$old_buffer ne "NULL" && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $old_net
    }
    set chain {}
    set input $feed
    set stage 0
    foreach {x y} [list $gate_x $gate_y $sram_x $sram_y] {
      set buffer [odb::dbInst_create $block $buffer_master sram_gate_clkbuf_${ring}_$stage]
      set net [odb::dbNet_create $block sram_gate_clk_${ring}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set input $net
      incr stage
    }
    $clock connect $input
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set time [ss_arrival $pin]
    while {$time < $target - 8 && $stage < 8} {
      set buffer [odb::dbInst_create $block $buffer_master sram_gate_clkbuf_${ring}_$stage]
      set net [odb::dbNet_create $block sram_gate_clk_${ring}_$stage]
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
    puts [format "sram clocks: %s from ring %d's ingress gate through %d buffers, %.1f ps at SS (was %.1f)" \
      $name $ring $stage $time $target]
  }
}
