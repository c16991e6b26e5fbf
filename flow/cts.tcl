source flow/common.tcl
open_stage $out_dir/3_place.odb

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um) rather than by the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would put them on a
# macro tree of their own, and the level's hang_sram_clocks puts them on the
# register tree afterwards, so that they are balanced with the ring slices.
# The tiles' clock pins leave it as well, for the level's own tile tree.
set block [ord::get_db_block]
set sram_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  } elseif {$master eq "eid_tile"} {
    set iterm [$inst findITerm clk]
    lappend tile_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

if {[llength $sram_clocks] > 0} {
  hang_sram_clocks $sram_clocks
}
if {[llength $tile_clocks] > 0} {
  source flow/tile_clock_tree.tcl
  build_tile_clock_tree $tile_clocks
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
estimate_parasitics -placement
if {[llength $tile_clocks] > 0} {
  balance_tile_clocks
}

# PORT REGISTERS AND LEAF SLEW
# The tree builder balances registers against each other, not the port
# registers against the mean that sign-off holds them to, and it leaves
# long leaves. Both are mended here, before routing, with the level's
# targets on the placement estimate.
if {[info exists port_skew_target_cts]} {
  source flow/clock_balance.tcl
  estimate_parasitics -placement
  move_port_registers $port_skew_target_cts 1e9
  split_slewed_leaves $clock_leaf_slew_cts clock_split
  estimate_parasitics -placement
}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_macros
global_connect
check_supplies

write_db $out_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_latency -scenes ss >> $report_dir/4_cts.rpt
report_clock_skew -scenes ss >> $report_dir/4_cts.rpt
report_clock_skew -hold -scenes ff >> $report_dir/4_cts.rpt

# CLOCK ARRIVALS
# Rising clk at each group of sinks, midway between early and late. A tile's
# flops count from its clk pin plus the mean of the view's shortest and
# longest clock tree paths.
set insertion {}
foreach {corner lib} $macro_libs {
  if {![dict exists $corner_tags $corner]} {
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> shortest]
      && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
    dict set insertion $corner [expr {($shortest + $longest) / 2}]
  }
}

set arrivals {}
foreach pin [get_pins -hierarchical */clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ni {eid_tile fakeram7_256x32}} {
    continue
  }
  set group [expr {$cell eq "eid_tile" ? "tile flops" : "SRAM clk pins"}]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner time} [dict get $times clk] {
    set time [sta::time_sta_ui $time]
    if {$cell eq "eid_tile"} {
      set time [expr {$time + [dict get $insertion $corner]}]
    }
    dict lappend arrivals [list $group $corner] $time
  }
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {eid_tile fakeram7_256x32}
      || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set group [expr {[regexp {^gen_tile\[[0-9]+\]\.} [get_full_name $cell]] ? "feed flops" : "other flops"}]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    continue
  }
  dict for {corner time} [dict get $times clk] {
    dict lappend arrivals [list $group $corner] [sta::time_sta_ui $time]
  }
}

set report [open $report_dir/4_cts.rpt a]
puts $report "\nclk arrival (ps)"
puts $report [format "  %-14s %-6s %6s %8s %8s %8s %8s" group corner sinks min mean max spread]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group corner
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "  %-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $group $corner [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
set hold_buffers [llength [get_cells -quiet hold*]]
puts $report "hold buffers $hold_buffers"
close $report
