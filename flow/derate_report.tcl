# CLOCK DERATE REPORT
# For the worst setup path at SS and the worst hold path at FF of a routed
# level, in the func mode: where the launch and capture clock paths part,
# how long each is after that point, and what the 5% derate of the SDC costs
# there, found by timing the same path again with the clock paths' derate at
# 1.0 (data derates kept). Not part of make; a run record quotes its output.
#
# env LEVEL=eid_top DATABASE=... SPEF=... openroad -exit flow/derate_report.tcl
# With SPEF=placement, a database after the clock tree is timed on the
# placement's wire estimates instead, with clock wires as the clock stage
# estimates them (on M5, or on CLOCK_RC_LAYER). CLOCK_POINTS=1 lists both clock paths.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)
if {$::env(SPEF) eq "placement"} {
  # The clock stage's own estimate of clock wires (flow/cts.tcl).
  set_wire_rc -clock -layer [expr {[info exists ::env(CLOCK_RC_LAYER)] ? $::env(CLOCK_RC_LAYER) : "M5"}]
  estimate_parasitics -placement
} else {
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $::env(SPEF)
  }
}

# The clock part of a full_clock_expanded report: the pins from the clock
# source to the register's clock pin, with their arrival times, for the
# launch (first) or capture (second) clock.
proc clock_points {text which} {
  set points {}
  set section 0
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+clock \S+ \((rise|fall) edge\)} $line]} {
      incr section
      continue
    }
    if {$section != $which} {
      continue
    }
    if {[regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> time pin cell]} {
      lappend points [list $pin $cell $time]
      # The register's clock pin ends the clock part.
      if {![string match BUF* $cell] && ![string match INV* $cell] && $cell ne "in"
          && ![string match ICG* $cell] && ![string match *delay* $pin]} {
        break
      }
    }
  }
  return $points
}

# TO and FROM (optional, master:pin pattern, such as
# fakeram7_256x32:addr_in*) narrow the search to paths into or out of those
# pins.
proc cell_pins {spec} {
  lassign [split $spec :] master pattern
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "name =~ $pattern"]
  }
  if {[llength $pins] == 0} {
    error "derate report: no pin matches $spec"
  }
  return $pins
}

proc path_filters {} {
  set filters {}
  if {[info exists ::env(FROM)]} {
    lappend filters -from [cell_pins $::env(FROM)]
  }
  if {[info exists ::env(TO)]} {
    lappend filters -to [cell_pins $::env(TO)]
  }
  return $filters
}

# Path objects don't outlive the next search, so only names and numbers
# are kept.
proc path_report {scene side} {
  set filters [path_filters]
  set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack {*}$filters]
  set worst [lindex $paths 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set endpoint [get_full_name [[$worst path] pin]]
  set from {}
  if {[info exists ::env(FROM)]} {
    set from [list -from [cell_pins $::env(FROM)]]
  }
  tee -quiet -variable text [list report_checks -scenes $scene -path_delay $side \
    {*}$from -to $endpoint -format full_clock_expanded -digits 1]
  return [list $endpoint $slack $text]
}

proc launch_capture_report {scene side} {
  lassign [path_report $scene $side] endpoint slack text
  set launch [clock_points $text 1]
  set capture [clock_points $text 2]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "derate report: no clock path read for the worst $side path at $scene"
  }
  set launch_base [lindex $launch 0 2]
  set capture_base [lindex $capture 0 2]
  # The last pin both clock paths pass.
  set shared ""
  set shared_launch $launch_base
  set shared_capture $capture_base
  foreach a $launch b $capture {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
      break
    }
    set shared [lindex $a 0]
    set shared_launch [lindex $a 2]
    set shared_capture [lindex $b 2]
  }
  if {[info exists ::env(CLOCK_POINTS)] && $::env(CLOCK_POINTS)} {
    foreach name {launch capture} points [list $launch $capture] {
      foreach point $points {
        puts [format "    %-7s %8.1f  %-22s %s" $name [lindex $point 2] [lindex $point 1] [lindex $point 0]]
      }
    }
  }
  set launch_end [lindex $launch end 2]
  set capture_end [lindex $capture end 2]
  puts [format "%s %s: slack %.1f ps at %s, launched at %s" $side $scene $slack \
    $endpoint [lindex $launch end 0]]
  puts [format "  launch clock %.1f ps, capture clock %.1f ps (derated)" \
    [expr {$launch_end - $launch_base}] [expr {$capture_end - $capture_base}]]
  puts [format "  shared to %s: %.1f ps; not shared: launch %.1f ps (%d stages), capture %.1f ps (%d stages)" \
    [expr {$shared eq "" ? "nothing" : $shared}] [expr {$shared_launch - $launch_base}] \
    [expr {$launch_end - $shared_launch}] [expr {[llength $launch] - [lsearch -index 0 $launch $shared] - 2}] \
    [expr {$capture_end - $shared_capture}] [expr {[llength $capture] - [lsearch -index 0 $capture $shared] - 2}]]
  # The same path with the clock paths' derate at 1.0.
  set_timing_derate -clock -early 1.0
  set_timing_derate -clock -late 1.0
  set from {}
  if {[info exists ::env(FROM)]} {
    set from [list -from [cell_pins $::env(FROM)]]
  }
  set again [lindex [find_timing_paths -scenes $scene -path_delay $side {*}$from -to $endpoint -group_path_count 1] 0]
  set undereated [sta::time_sta_ui [$again slack]]
  set_timing_derate -clock -early 0.95
  set_timing_derate -clock -late 1.05
  puts [format "  slack with the clock derate at 1.0: %.1f ps; the derate costs %.1f ps" \
    $undereated [expr {$undereated - $slack}]]
}

launch_capture_report ss max
launch_capture_report ff min
