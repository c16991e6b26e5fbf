proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that a clock pin's net comes from, through clock gates and buffers.
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Location of a port, or {} before the pins are placed.
proc scan_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Flops of one clock split into bands of equal count by y, one band a chain,
# each ordered as a serpentine of upright strips from the scan_in side.
proc scan_order {flops chains} {
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[scan_centre $flop]]
  }
  set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]

  set ranked {}
  foreach chain $chains {
    lassign $chain index in out
    set in_location [scan_port_location $in]
    set out_location [scan_port_location $out]
    if {$in_location ne "" && $out_location ne ""} {
      set y [expr {([lindex $in_location 1] + [lindex $out_location 1]) / 2}]
      set eastward [expr {[lindex $in_location 0] <= [lindex $out_location 0]}]
    } else {
      set y $index
      set eastward 1
    }
    lappend ranked [list $index $y $eastward]
  }
  set ranked [lsort -real -index 1 [lsort -integer -index 0 $ranked]]

  set count [llength $placed]
  set bands [llength $ranked]
  set result {}
  set first 0
  for {set band 0} {$band < $bands} {incr band} {
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members [lrange $placed $first $last]
    set first [expr {$last + 1}]
    lassign [lindex $ranked $band] index y eastward

    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set width [expr {max(1.0, sqrt(3.0 * $area / [llength $members]))}]

    set keyed {}
    foreach member $members {
      lassign $member flop x y
      set offset [expr {$eastward ? $x - $x_low : $x_high - $x}]
      set strip [expr {int($offset / $width)}]
      lappend keyed [list $flop $strip [expr {$strip % 2 ? -$y : $y}] $offset]
    }
    set keyed [lsort -real -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    dict set result $index [lmap member $keyed {lindex $member 0}]
  }
  return $result
}

# Cells that only pass a tie to a port: the tie and any buffers after it.
proc scan_tie_cells {net} {
  set cells {}
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return $cells
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: [[lindex [$net getBTerms] 0] getName] is driven by $master, not by a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Chains threaded through hardened blocks, as the netlist has them.
proc scan_blocks {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set blocks {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return $blocks
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$index\]"} {
        lappend blocks [$inst getName]
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      } elseif {[string match BUF* [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "scan_stitch: chain $index breaks at net [$net getName]"
    }
    set net $next
  }
}

proc scan_stitch {{out_dir ""}} {
  set block [ord::get_db_block]
  set level [$block getName]
  if {$out_dir eq ""} {
    set out_dir build/$level
  }

  # CHAIN PLAN
  set file [open rtl/eid_pkg.sv]
  set package [read $file]
  close $file
  foreach name {TILE_SCAN_CHAINS TOP_CLK_SCAN_CHAINS TOP_PCLK_SCAN_CHAINS} {
    if {![regexp "localparam int $name = (\\d+);" $package -> count]} {
      error "scan_stitch: eid_pkg has no $name"
    }
    set counts($name) $count
  }
  set tile_chains $counts(TILE_SCAN_CHAINS)
  set clk_chains $counts(TOP_CLK_SCAN_CHAINS)
  set pclk_chains $counts(TOP_PCLK_SCAN_CHAINS)
  set plan [dict create]
  set threaded {}
  if {$level eq "eid_tile"} {
    for {set index 0} {$index < $tile_chains} {incr index} {
      dict lappend plan clk $index
    }
  } else {
    for {set index 0} {$index < $tile_chains + $clk_chains + $pclk_chains} {incr index} {
      if {$index < $tile_chains} {
        lappend threaded $index
      } elseif {$index < $tile_chains + $clk_chains} {
        dict lappend plan clk $index
      } else {
        dict lappend plan pclk $index
      }
    }
  }
  dict for {clock indices} $plan {
    foreach index $indices {
      foreach port [list scan_in\[$index\] scan_out\[$index\]] {
        if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
          error "scan_stitch: no port $port"
        }
      }
    }
  }

  # FLOPS BY CLOCK
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[string match *first_stage* [$inst getName]]} {
        error "scan_stitch: synchronizer first stage [$inst getName] is a scan flop"
      }
      dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $plan $clock]} {
      error "scan_stitch: [llength [dict get $domains $clock]] scan flops on clock $clock, which has no chain"
    }
  }

  # STITCH
  set scan_en [[$block findBTerm scan_en] getNet]
  set summary {}
  set rows {}
  dict for {clock indices} $plan {
    if {![dict exists $domains $clock]} {
      error "scan_stitch: no scan flop on clock $clock"
    }
    set chains [lmap index $indices {
      list $index [$block findBTerm "scan_in\[$index\]"] [$block findBTerm "scan_out\[$index\]"]
    }]
    dict for {index flops} [scan_order [dict get $domains $clock] $chains] {
      set in [$block findBTerm "scan_in\[$index\]"]
      set out [$block findBTerm "scan_out\[$index\]"]
      set net [$in getNet]
      if {[scan_loads $net] > 1} {
        error "scan_stitch: scan_in\[$index\] already has loads"
      }
      set order 0
      foreach flop $flops {
        if {[[$flop findITerm SE] getNet] ne $scan_en} {
          error "scan_stitch: SE of [$flop getName] is not on scan_en"
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$flop getName]_scan]
          $qn connect $net
        }
        lappend rows "$index $order [string map {\\ {}} [$flop getName]]"
        incr order
      }

      # The RTL ties scan_out low: the tie gives way to the last flop.
      set old [$out getNet]
      $out disconnect
      if {$old ne "NULL" && [scan_loads $old] == 0} {
        foreach cell [scan_tie_cells $old] {
          foreach iterm [$cell getITerms] {
            set cell_net [$iterm getNet]
            $iterm disconnect
            if {$cell_net ne "NULL" && [llength [$cell_net getITerms]] == 0 && [llength [$cell_net getBTerms]] == 0} {
              odb::dbNet_destroy $cell_net
            }
          }
          odb::dbInst_destroy $cell
        }
      }
      $out connect $net
      lappend summary [list $index $clock $order [expr {$order % 2 ? "inverted" : "true"}] flops]
    }
  }

  set low [$block findNet scan_si_low]
  if {$low ne "NULL"} {
    if {[scan_loads $low] > 0} {
      error "scan_stitch: [scan_loads $low] SI pins are still tied low"
    }
    set tie [$block findInst scan_si_tie]
    odb::dbNet_destroy $low
    if {$tie ne "NULL"} {
      odb::dbInst_destroy $tie
    }
  }

  # CHAIN LIST
  # Every SDFH inverts, so a chain of odd length returns scan_in inverted.
  foreach index $threaded {
    set order 0
    foreach name [scan_blocks $block $index] {
      lappend rows "$index $order [string map {\\ {}} $name]"
      incr order
    }
    lappend summary [list $index clk $order [expr {$order % 2 ? "block" : "true"}] blocks]
  }
  set file [open $out_dir/scan_chains.txt w]
  foreach chain [lsort -integer -index 0 $summary] {
    lassign $chain index clock length polarity kind
    puts $file "# chain $index clock $clock $kind $length polarity $polarity"
    puts "scan_stitch: chain $index on $clock, $length $kind, polarity $polarity"
  }
  puts $file "chain order instance"
  foreach row [lsort -integer -index 0 $rows] {
    puts $file $row
  }
  close $file
}
