source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)

# LEAKAGE RECOVERY
# Cells move towards RVT by slack on the routed database. The Vt flavours of
# a cell share their layout, so no wire changes. Setup at SS keeps at least
# the smaller of its slack before and a margin, and hold at FF may not get
# worse than before or below zero.
set setup_floor_margin 20.0

# PARASITICS
# The stage that wrote the database extracted it afterwards. Extracting here
# would drop the router's patches from the database written below.
set spef [file rootname $::env(DATABASE)].spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db [ord::get_db]

proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    return $vt
  }
  return ""
}

# The next flavour up or down: SL, L, R.
proc flavour {name step} {
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt
  set order {SL L R}
  set index [expr {min(2, max(0, [lsearch $order $vt] + $step))}]
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# The worst setup slack at the cell's outputs, over both corners.
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Cells that drive a clock net keep their flavour, so that the insertion
# delays that the views and the top's balance rest on stay as they are.
set candidates {}
foreach inst [$block getInsts] {
  if {[vt_of [[$inst getMaster] getName]] eq "" || [$inst isDoNotTouch]} {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} {
    lappend candidates $inst
  }
}
set wns_before [sta::worst_slack -scene ss -max]
set whs_before [sta::worst_slack -scene ff -min]
set floor [expr {min($wns_before, $setup_floor_margin)}]
puts "leakage recovery: [llength $candidates] candidates, flavours before [vt_counts]"
puts [format "leakage recovery: setup %.1f ps at SS, hold %.1f ps at FF, setup floor %.1f ps" \
  $wns_before $whs_before $floor]

# Each round moves every cell with more than the threshold of slack one
# flavour up, then takes back those whose paths fell below the floor. A
# failing path through none of the round's cells undoes the whole round.
foreach threshold {400 300 220 160 120 90 70 55 45 35 28} {
  for {set round 0} {$round < 2} {incr round} {
    set moved {}
    foreach inst $candidates {
      if {[vt_of [[$inst getMaster] getName]] ne "R" && [cell_slack $inst] > $threshold} {
        lappend moved $inst
      }
    }
    foreach inst $moved {
      $inst swapMaster [flavour [[$inst getMaster] getName] 1]
    }
    set taken_back 0
    set wns [sta::worst_slack -scene ss -max]
    while {$wns < $floor} {
      set kept {}
      set undone 0
      foreach inst $moved {
        if {[cell_slack $inst] < $floor} {
          $inst swapMaster [flavour [[$inst getMaster] getName] -1]
          incr undone
        } else {
          lappend kept $inst
        }
      }
      set moved $kept
      incr taken_back $undone
      set wns [sta::worst_slack -scene ss -max]
      if {$undone == 0 && $wns < $floor} {
        foreach inst $moved {
          $inst swapMaster [flavour [[$inst getMaster] getName] -1]
        }
        incr taken_back [llength $moved]
        set moved {}
        set wns [sta::worst_slack -scene ss -max]
      }
    }
    puts [format "leakage recovery: threshold %3d ps, round %d: %5d moved up, %4d taken back, setup %.1f ps" \
      $threshold $round [llength $moved] $taken_back $wns]
  }
}

set wns_after [sta::worst_slack -scene ss -max]
set whs_after [sta::worst_slack -scene ff -min]
puts "leakage recovery: flavours after [vt_counts]"
puts [format "leakage recovery: setup %.1f ps at SS, hold %.1f ps at FF" $wns_after $whs_after]
if {$wns_after < $floor} {
  error "setup fell below the floor of $floor ps"
}
if {$whs_after < min($whs_before, 0.0)} {
  error "hold fell from $whs_before to $whs_after ps"
}

write_db $out_dir/5_3_leakage.odb
report_stage 5_3_leakage
