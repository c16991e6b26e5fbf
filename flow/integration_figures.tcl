if {![info exists ::env(CORNER)] || $::env(CORNER) ni {ss tt ff}} {
  error "CORNER must be ss, tt or ff"
}
if {$::env(LEVEL) ne "eid_top"} {
  error "the integration figures are measured on eid_top, not $::env(LEVEL)"
}

# Only CORNER is loaded. With a second corner in the session, the fast
# corner's clock arrivals came out as the slow corner's.
source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set figure_dir build/integration
file mkdir $figure_dir

# INPUTS
# The parasitics go in before the constraints, because at_mean_arrival picks
# the budgets' reference register from the clock arrivals it sees when the
# SDC is read. scan_en stays held at 0, as sign-off times the func mode.
set database $out_dir/6_final.odb
set spef $out_dir/6_final.spef
set tile_view $tile_views/eid_tile_$corner.lib
foreach file [list $database $spef $tile_view] {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}
read_db $database
read_spef $spef
read_constraints constraints/$level.func.sdc
sta::worst_slack_cmd max

proc min_mean_max {times} {
  if {[llength $times] == 0} {
    error "min_mean_max: no arrival times"
  }
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [tcl::mathfunc::max {*}$times]
}

proc rising_arrival {pin clock} {
  global corner
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# TILE VIEW
set handle [open $tile_view]
set text [read $handle]
close $handle
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> shortest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> longest]} {
  error "$tile_view gives no clock tree paths"
}

# MACRO CLOCK PINS
set tile_pins {}
set sram_pins {}
foreach pin [get_pins -hierarchical */clk] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ni {eid_tile fakeram7_256x32}} {
    continue
  }
  set time [rising_arrival $pin clk]
  if {$time eq ""} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  if {$cell eq "eid_tile"} {
    lappend tile_pins $time
  } else {
    lappend sram_pins $time
  }
}
if {[llength $tile_pins] != 8 || [llength $sram_pins] != 12} {
  error "found [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins, not 8 and 12"
}

# REGISTERS
# Clock gates are no sinks, as in sign-off's own clock figures.
set clk_registers {}
set pclk_registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in {eid_tile fakeram7_256x32} || [string match ICG* $cell]} {
    continue
  }
  set clk_time [rising_arrival $pin clk]
  set pclk_time [rising_arrival $pin pclk]
  if {$clk_time ne "" && $pclk_time eq ""} {
    lappend clk_registers $clk_time
  } elseif {$pclk_time ne "" && $clk_time eq ""} {
    lappend pclk_registers $pclk_time
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] registers see neither or both clocks rising, such as [lrange $unclocked 0 4]"
}

lassign [min_mean_max $tile_pins] count low mean high
set tile_flops [list $count [expr {$low + $shortest}] [expr {$mean + ($shortest + $longest) / 2.0}] \
  [expr {$high + $longest}]]
set arrivals [list \
  top_registers clk [min_mean_max $clk_registers] \
  tile_flops clk $tile_flops \
  tile_pins clk [min_mean_max $tile_pins] \
  sram_pins clk [min_mean_max $sram_pins] \
  pclk_registers pclk [min_mean_max $pclk_registers]]

# PORT SLACK
# Setup at SS and hold at FF, in the func mode. The raw resets are bounded
# by a maximum delay and have no hold check.
set port_groups [list \
  col           -from [get_ports col_*]                 {max min} \
  cand          -to   [get_ports cand_*]                {max min} \
  scan_in_clk   -from [get_ports [bits scan_in 0 15]]   {max min} \
  scan_out_clk  -to   [get_ports [bits scan_out 0 15]]  {max min} \
  apb_inputs    -from [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}] {max min} \
  apb_outputs   -to   [get_ports {apb_prdata* apb_pready apb_pslverr}] {max min} \
  scan_in_pclk  -from [get_ports {scan_in[16]}]         {max min} \
  scan_out_pclk -to   [get_ports {scan_out[16]}]        {max min} \
  rst_n         -from [get_ports rst_n]                 {max} \
  presetn       -from [get_ports presetn]               {max}]
set side [dict get {ss max tt none ff min} $corner]
set slacks {}
if {$side ne "none"} {
  foreach {name direction ports checks} $port_groups {
    if {$side ni $checks} {
      continue
    }
    set paths [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $side path $direction the ports of $name"
    }
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {abs($slack) > 1e6} {
      error "the $side paths $direction the ports of $name are unconstrained"
    }
    set start [string map {\\ {}} [get_full_name [[[$worst path] start_path] pin]]]
    set end [string map {\\ {}} [get_full_name [$worst pin]]]
    lappend slacks [list $name $slack $start $end]
  }
}

# FIGURE FILE
# Written under a temporary name first, so that a failed session leaves no
# half file behind.
proc json_text {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

set lines {}
lappend lines "  \"level\": [json_text $level],"
lappend lines "  \"corner\": [json_text $corner],"
lappend lines "  \"database\": [json_text $database],"
lappend lines "  \"spef\": [json_text $spef],"
lappend lines "  \"unit\": \"ps\","
lappend lines "  \"tile_view\": {\"file\": [json_text $tile_view], \"shortest\": $shortest, \"longest\": $longest},"
set entries {}
foreach {name clock figures} $arrivals {
  lassign $figures count low mean high
  lappend entries [format "    \"%s\": {\"clock\": \"%s\", \"count\": %d, \"min\": %.3f, \"mean\": %.3f, \"max\": %.3f}" \
    $name $clock $count $low $mean $high]
}
lappend lines "  \"arrivals\": {\n[join $entries ",\n"]\n  },"
set entries {}
foreach entry $slacks {
  lassign $entry name slack start end
  lappend entries [format "    \"%s\": {\"check\": \"%s\", \"slack\": %.3f, \"from\": %s, \"to\": %s}" \
    $name [dict get {max setup min hold} $side] $slack [json_text $start] [json_text $end]]
}
if {[llength $entries] == 0} {
  lappend lines "  \"port_slack\": {}"
} else {
  lappend lines "  \"port_slack\": {\n[join $entries ",\n"]\n  }"
}

set file $figure_dir/$corner.json
set handle [open $file.part w]
puts $handle "{\n[join $lines \n]\n}"
close $handle
file rename -force $file.part $file
puts "integration figures: $file"
