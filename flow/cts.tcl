source flow/common.tcl
open_stage $out_dir/3_place.odb

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um) rather than by the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would put them on a
# macro tree of their own, and join the nearest register leaf of the same
# ungated clock afterwards, so they are balanced with the ring slices.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# The net that a leaf comes from through tree buffers only.
proc clock_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

if {[llength $sram_clocks] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$clock getNet]
    lappend leaves [list [clock_source $net] $net {*}[$inst getLocation]]
  }
  foreach {iterm root} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set distance 1e18
    foreach leaf $leaves {
      lassign $leaf source net leaf_x leaf_y
      set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$source eq $root && $span < $distance} {
        set distance $span
        set best $net
      }
    }
    if {$best eq ""} {
      error "no register leaf of $root for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/clk on [$best getName], [format %.1f [expr {$distance / 1000.0}]] um away"
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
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
