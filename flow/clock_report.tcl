# CLOCK REPORT
# The top's clk distribution on a database after the clock stage: rising
# clk at each group of sinks (min, mean, max) by branch of the trunk, the
# port registers' distance from the mean, the worst register clock-pin
# slews, the hold buffers, and with CORNER=tt the clock network's power.
# Not part of make; a run record quotes its output.
#
# env LEVEL=eid_top DATABASE=... SPEF=... [CORNER=tt] openroad -exit flow/clock_report.tcl
# SPEF=placement times the database on the placement's wire estimates, with
# clock wires on M5 as the clock stage estimates them. Corners are those of
# the session: SS and FF, or the one that CORNER names.
source flow/common.tcl
set ::clock_tree_built 1
if {$::env(SPEF) eq "placement"} {
  open_stage $::env(DATABASE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  source flow/extracted.tcl
  open_extracted $::env(DATABASE) $::env(SPEF)
}
source flow/top_clock_tree.tcl
source flow/clock_balance.tcl
sta::worst_slack_cmd max

# Mean clock tree path of the tile's view at each loaded corner.
set tile_mean_insertion {}
foreach corner [dict keys $corner_tags] {
  set view [open $tile_views/eid_tile_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> shortest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
    error "clock report: the tile's $corner view gives no clock tree paths"
  }
  dict set tile_mean_insertion $corner [expr {($shortest + $longest) / 2.0}]
}

# Each clock sink with its branch and kind: register (gated or not), clock
# gate, SRAM clock pin or tile flops.
set block [ord::get_db_block]
set groups [dict create]
set unassigned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "eid_tile"} {
    set iterm [$inst findITerm clk]
    set kind "tile flops"
  } elseif {$name eq "fakeram7_256x32"} {
    set iterm [$inst findITerm clk]
    set kind "SRAM clk"
  } elseif {[string match ICG* $name]} {
    set iterm [$inst findITerm CLK]
    set kind "gate CLK"
  } elseif {[$master isSequential]} {
    set iterm [$inst findITerm CLK]
    set kind register
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    continue
  }
  set branch [clock_branch $iterm]
  if {$branch eq ""} {
    incr unassigned
    set branch "(none)"
  }
  if {$kind eq "register"} {
    set driver [clock_driver [$iterm getNet]]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [clock_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set kind "gated register"
    }
  }
  dict for {corner time} [dict get $times clk] {
    set time [sta::time_sta_ui $time]
    if {$kind eq "tile flops"} {
      set time [expr {$time + [dict get $tile_mean_insertion $corner]}]
    }
    dict lappend groups [list $corner $branch $kind] $time
    dict lappend groups [list $corner all $kind] $time
  }
}

set report {}
lappend report "clk arrival (ps), rising, midway between early and late; tile flops from the clock pin plus the view's mean clock tree path"
lappend report [format "  %-6s %-10s %-15s %6s %8s %8s %8s %8s" corner branch kind sinks min mean max spread]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key corner branch kind
  set times [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend report [format "  %-6s %-10s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch $kind [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
if {$unassigned > 0} {
  lappend report "sinks on no branch of the trunk: $unassigned"
}

# Port registers against the mean, as sign-off holds them, and slews.
set means [corner_means]
set worst 0.0
set worst_name ""
dict for {name iterm} [port_clock_pins] {
  set arrivals [pin_arrival $iterm]
  if {[dict size $arrivals] == 0} {
    continue
  }
  set off [offset $arrivals $means]
  if {abs($off) > abs($worst)} {
    set worst $off
    set worst_name $name
  }
}
lappend report [format "mean arrival of the registers %s ps; worst port register %+.1f ps from the mean: %s (limit 47.05 ps)" \
  [join [dict values [dict map {corner time} $means {format %.1f $time}]] " / "] $worst $worst_name]
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 2] {
  lappend report [format "clock-pin slew %.1f ps (worst loaded corner): %s" {*}$row]
}
lappend report "hold buffers [llength [get_cells -quiet hold*]]"

set clock_buffers 0
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$input getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
lappend report "clock buffers and inverters $clock_buffers"

# POWER
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "tt"} {
  tee -quiet -variable power "report_power -corner tt"
  if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "clock report: no Clock row in report_power"
  }
  lappend report [format "clock network power at TT: internal %s W, switching %s W, leakage %s W, total %s W" \
    $internal $switching $leakage $total]
}

foreach line $report {
  puts $line
}
