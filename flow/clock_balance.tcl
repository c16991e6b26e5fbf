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

# Register leaves: the nets that feed register clock pins, by name.
proc register_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$master isSequential]
        || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

# Each port register further than target ps from the mean at a loaded
# corner moves to the nearest leaf of the same clock source, within 60 um,
# whose registers lie within target - 10 ps of it. One that is over limit
# with no such leaf stops the stage, one under it stays. With a prefix, the
# register goes instead to a buffer of its own beside that leaf's buffer,
# fed from the same net (prefix_N, the smallest of the level's clock
# buffers), so that neither the leaf's registers nor the moved ones share
# a star of long wires. Returns the number moved.
proc move_port_registers {target limit {prefix ""}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set means [corner_means]
  puts [format "clock balance: mean arrival %s ps, port registers held within %.1f ps" \
    [join [dict values [dict map {corner time} $means {format %.1f $time}]] " / "] $target]
  set leaves [register_leaves]
  set sources [dict create]
  dict for {leaf sinks} $leaves {
    dict lappend sources [clock_source [$block findNet $leaf]] $leaf
  }
  set facts [dict create]
  set moved 0
  set kept 0
  set worst_kept 0.0
  dict for {name iterm} [port_clock_pins] {
    set arrivals [pin_arrival $iterm]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set off [offset $arrivals $means]
    if {abs($off) <= $target} {
      continue
    }
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance 60.0
    foreach leaf [dict get $sources [clock_source $net]] {
      if {$leaf eq [$net getName]} {
        continue
      }
      if {![dict exists $facts $leaf]} {
        set driver [clock_driver [$block findNet $leaf]]
        set sinks [dict get $leaves $leaf]
        set offsets [lsort -real [lmap sink $sinks { offset [pin_arrival $sink] $means }]]
        set location {0 0}
        if {$driver ne "NULL"} {
          set location [[$driver getInst] getLocation]
        }
        dict set facts $leaf [list $driver [llength $sinks] \
          [lindex $offsets [expr {[llength $offsets] / 2}]] {*}$location]
      }
      lassign [dict get $facts $leaf] driver count leaf_off leaf_x leaf_y
      set span [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$driver eq "NULL" || $count >= 24 || $span >= $distance || abs($leaf_off) > $target - 10.0} {
        continue
      }
      set distance $span
      set best [$block findNet $leaf]
    }
    if {$best eq "" && abs($off) > $limit} {
      error [format "clock balance: no leaf near the mean within 60 um for %s (%.1f ps off)" $name $off]
    } elseif {$best eq ""} {
      incr kept
      set worst_kept [expr {max($worst_kept, abs($off))}]
      continue
    }
    set target_net $best
    if {$prefix ne ""} {
      set target_net [copy_leaf_buffer $best ${prefix}_$moved]
    }
    $iterm disconnect
    $iterm connect $target_net
    incr moved
    puts [format "clock balance: %s %.1f ps off the mean, moved from %s to %s (leaf %s, %.1f um)" $name $off \
      [$net getName] [$target_net getName] [$best getName] $distance]
  }
  if {$kept > 0} {
    puts [format "clock balance: %d port registers over the target with no leaf nearer the mean within 60 um, at most %.1f ps off" \
      $kept $worst_kept]
  }
  return $moved
}

# A buffer beside the leaf's driver, fed from the same net (or, with from
# set to leaf, from the leaf itself), driving a new clock net, which is
# returned. It is the smallest of the level's clock buffers.
proc copy_leaf_buffer {leaf name {from feed}} {
  set block [ord::get_db_block]
  set driver [clock_driver $leaf]
  set inst [$driver getInst]
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  if {$from eq "leaf"} {
    [$buffer findITerm A] connect $leaf
  } else {
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  }
  [$buffer findITerm Y] connect $net
  return $net
}

# Port registers more than limit ps before the mean at a loaded corner,
# with no leaf near the mean to go to, get one buffer more: those of each
# leaf move to a buffer beside the leaf's buffer, fed from the leaf
# (prefix_N). Returns the number moved.
proc delay_early_registers {limit prefix} {
  set means [corner_means]
  set early [dict create]
  dict for {name iterm} [port_clock_pins] {
    set arrivals [pin_arrival $iterm]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set off [offset $arrivals $means]
    if {$off < -$limit} {
      dict lappend early [[$iterm getNet] getName] [list $name $iterm $off]
    }
  }
  set block [ord::get_db_block]
  set index 0
  set moved 0
  dict for {leaf registers} $early {
    set net [copy_leaf_buffer [$block findNet $leaf] ${prefix}_$index leaf]
    foreach register $registers {
      lassign $register name iterm off
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    puts [format "clock balance: %d port registers of %s up to %.1f ps before the mean, on %s" \
      [llength $registers] $leaf [tcl::mathfunc::min {*}[lmap register $registers {lindex $register 2}]] [$net getName]]
    incr index
  }
  return $moved
}

# The half of a leaf's registers farther from its buffer get a buffer of
# the same master, fed from the same net: at their centre, or with at set
# to driver, beside the leaf's buffer, which keeps the feeding net's wire
# and so the arrival of the other leaves on it.
proc split_leaf {name buffer_name {at centre}} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "clock balance: the leaf $name has no buffer driving it"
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
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $buffer_name]
  if {$at eq "driver"} {
    $buffer setLocation $driver_x $driver_y
  } else {
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  }
  $buffer setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${buffer_name}_clk]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach sink $far {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "clock balance: $name split, [llength $far] of [llength $sinks] registers on $buffer_name"
}

# Every leaf with a register clock pin slewing past limit ps at a loaded
# corner, on the parasitics in use, is split. Returns the number split.
proc split_slewed_leaves {limit prefix} {
  set leaf_slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set slew [get_property $pin slew_max]
    set leaf [[$iterm getNet] getName]
    if {![dict exists $leaf_slews $leaf] || $slew > [dict get $leaf_slews $leaf]} {
      dict set leaf_slews $leaf $slew
    }
  }
  set index 0
  set split 0
  foreach {leaf slew} [lsort -stride 2 -index 1 -real -decreasing $leaf_slews] {
    if {$index < 5} {
      puts [format "clock balance: leaf %s slews %.1f ps" $leaf $slew]
    }
    incr index
    if {$slew > $limit} {
      split_leaf $leaf ${prefix}_$split
      incr split
    }
  }
  return $split
}

# The port registers furthest from the mean and the register clock pins
# with the most slew, on the parasitics in use, to stdout and to file.
proc report_port_registers {file} {
  set means [corner_means]
  set rows {}
  dict for {name iterm} [port_clock_pins] {
    set arrivals [pin_arrival $iterm]
    if {[dict size $arrivals] > 0} {
      lappend rows [list [offset $arrivals $means] $name]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set lines [list [format "port registers: %d, mean arrival %s ps" [llength $rows] \
    [join [dict values [dict map {corner time} $means {format %.1f $time}]] " / "]]]
  foreach row [concat [lrange $rows 0 2] [lrange $rows end-4 end]] {
    lappend lines [format "  port register %+.1f ps from the mean: %s" {*}$row]
  }
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    lappend lines [format "  clock-pin slew %.1f ps (worst loaded corner): %s" {*}$row]
  }
  set handle [open $file a]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Every leaf with a register clock pin slewing past limit ps at a loaded
# corner gets the next larger buffer of the level's clock buffers, or, at
# the largest, is split beside its buffer (prefix_N). Returns the number of
# leaves changed.
proc fix_slewed_leaves {limit prefix} {
  set block [ord::get_db_block]
  set leaf_slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set slew [get_property $pin slew_max]
    set leaf [[$iterm getNet] getName]
    if {![dict exists $leaf_slews $leaf] || $slew > [dict get $leaf_slews $leaf]} {
      dict set leaf_slews $leaf $slew
    }
  }
  set changed 0
  foreach {leaf slew} [lsort -stride 2 -index 1 -real -decreasing $leaf_slews] {
    if {$slew <= $limit} {
      break
    }
    set driver [clock_driver [$block findNet $leaf]]
    if {$driver eq "NULL"} {
      error "clock balance: the leaf $leaf has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $::clock_buffers $master]
    if {$index >= 0 && $index < [llength $::clock_buffers] - 1} {
      set larger [lindex $::clock_buffers [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts [format "clock balance: leaf %s slews %.1f ps, %s from %s to %s" $leaf $slew [$inst getName] $master $larger]
    } elseif {[string match BUF* $master]} {
      puts [format "clock balance: leaf %s slews %.1f ps, split beside %s" $leaf $slew [$inst getName]]
      split_leaf $leaf ${prefix}_$changed driver
    } else {
      puts [format "clock balance: leaf %s slews %.1f ps behind %s (%s), left" $leaf $slew [$inst getName] $master]
      continue
    }
    incr changed
  }
  return $changed
}

# Buffers of this balance (named clock_*) whose registers have all moved on
# are removed with their nets: a buffer left driving nothing has a net of
# one pin, which the global router gives no guide and the detailed router
# then stops on (DRT-0222, R37). Returns the number removed.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    puts "clock balance: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}
