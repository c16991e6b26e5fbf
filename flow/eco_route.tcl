source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)
set_thread_count [expr {$level eq "eid_top" ? 14 : 12}]
set mode $::env(ROUTE_MODE)
set block [ord::get_db_block]

proc clear_nets {nets} {
  set cleared 0
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# CLEARING
if {$mode eq "clear"} {
  set file [open $out_dir/5_2_eco_stopped_first.txt]
  set pins [read $file]
  close $file
  set margin [expr {round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nets {}
  foreach pin $pins {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $name to clear around"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin ||
          [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$other getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  puts "eco: [clear_nets [lsort -unique $nets]] wires around [llength $pins] stopped pins removed"
} elseif {$mode eq "full"} {
  puts "eco: [clear_nets [$block getNets]] wires removed, every signal net is routed again"
} elseif {$mode ne "incremental"} {
  error "ROUTE_MODE must be incremental, clear or full, not $mode"
}

# DETAILED ROUTE
set iterations [expr {$mode eq "full" ? 64 : 20}]
if {[catch {tee -variable route_log "detailed_route -output_drc $report_dir/5_2_eco_drc.rpt \
    -droute_end_iter $iterations -verbose 1"} message]} {
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {[llength $pins] > 0} {
    set file [open $out_dir/5_2_eco_stopped.txt w]
    puts $file $pins
    close $file
  }
  error "detailed route ($mode) stopped: $message"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out_dir/5_2_eco_violations.odb
  error "$violations routing violations are left after the $mode route, see $report_dir/5_2_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
check_placement
global_connect
check_supplies
puts "eco: routed by the $mode route"

write_db $out_dir/5_2_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_2_eco.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/5_2_eco.spef
}
report_stage 5_2_eco
