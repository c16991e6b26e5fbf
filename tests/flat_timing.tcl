set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set sdc $constraints/$level.$mode.sdc
set work $::env(WORK)
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : ""}]
set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : ""}]

set inputs [list $netlist $spef $sdc]
if {$level eq "eid_top"} {
  lappend inputs $tile_netlist $tile_spef
} elseif {$level ne "eid_tile"} {
  error "LEVEL must be eid_tile or eid_top, not $level"
}
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff, not $corner"
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    error "input '$file' is missing"
  }
}

# Runs a read step and stops on any warning it prints, since a cell, net or
# constraint that does not match would otherwise leave paths untimed.
proc read_cleanly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$step failed: $message"
  }
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $problems] > 0} {
    error "$step does not read cleanly:\n[join [lrange $problems 0 19] \n]"
  }
}

# LIBRARIES
# The kit's clock gates have a rise and fall arc from CLK to GCLK and a
# fall-only arc under the condition ENA | SE. With scan_en held high that
# condition is true, and OpenSTA then drops the unconditional arc, so no
# rising clock reaches a gated register in shift mode. A run-time copy of
# each SEQ library is read with the condition taken off that fall arc.
proc clock_gate_copy {library} {
  global work
  if {![file readable $library]} {
    error "library $library is missing"
  }
  set file [open $library]
  set text [read $file]
  close $file
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  set changed [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$gates == 0 || $changed != $gates} {
    error "$library: $changed clock-gate arcs changed for $gates clock gates"
  }
  file mkdir $work/lib
  set copy $work/lib/[file tail $library]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# One corner only, since a second one leaks its clock latencies into the
# first. The SRAM has a typical view alone, and the constraints derate it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries [clock_gate_copy $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
if {$level eq "eid_top"} {
  lappend libraries $lib_dir/fakeram7_256x32.lib
}
# The kit's own timing groups on output ports
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    error "library $library is missing"
  }
  read_cleanly "read_liberty [file tail $library]" {
    read_liberty $library
  }
}

# NETLISTS
read_cleanly "read_verilog $netlist" {
  read_verilog $netlist
}
if {$level eq "eid_top"} {
  read_cleanly "read_verilog $tile_netlist" {
    read_verilog $tile_netlist
  }
}
read_cleanly "link_design $level" {
  link_design -no_black_boxes $level
}

# Tile names carry brackets, which a pattern would take as a character set.
proc tile_cells {tile} {
  return [get_cells -quiet [string map {[ \\[ ] \\]} $tile]/*]
}

set tiles {}
if {$level eq "eid_top"} {
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eid_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] == 0} {
    error "$netlist holds no eid_tile instance"
  }
  foreach tile $tiles {
    if {[llength [tile_cells $tile]] == 0} {
      error "$tile is empty after linking"
    }
  }
}
set cell_count [expr {[llength [get_cells -hierarchical *]] - [llength $tiles]}]
if {$level eq "eid_top"} {
  puts "linked $level: $cell_count cells, [llength $tiles] tiles"
} else {
  puts "linked $level: $cell_count cells"
}

# PARASITICS
# The top's SPEF goes first. Read after the tiles' ones, it leaves the nets
# that cross a tile's edge partly annotated.
read_cleanly "read_spef $spef" {
  read_spef $spef
}
foreach tile $tiles {
  read_cleanly "read_spef -path $tile $tile_spef" {
    read_spef -path $tile $tile_spef
  }
}

# Clock-tree dummy loads and unused input ports drive nothing and need no
# parasitics.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set reading {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set reading $kind
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $reading eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin ne "" && $pin ne "NULL" && [load_count $pin] == 0} {
    continue
  }
  lappend unannotated "$reading $name"
}
if {[llength $unannotated] > 0} {
  error "parasitics are missing at [llength $unannotated] drivers:\n[join [lrange $unannotated 0 19] \n]"
}

# CONSTRAINTS
# No common period exists between clk and pclk, and every path between them
# is bounded by set_max_delay instead.
suppress_msg 1010
set ::clock_tree_built 1

# Port budgets count from the register nearest the mean clock arrival, and
# sign-off leaves the tiles and SRAMs out of that mean as macros. The clock
# pins of their registers are held by case analysis while the SDC is read,
# so that the flat netlist takes the same reference pin, and are released
# afterwards. With the tiles' registers counted, R15's mean came out 11 ps
# early at FF.
set macro_clocks {}
foreach clock_pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {[lindex [split [get_full_name $clock_pin] /] 0] in $tiles
      || [get_property $cell ref_name] eq "fakeram7_256x32"} {
    lappend macro_clocks $clock_pin
  }
}
if {[llength $macro_clocks] > 0} {
  set_case_analysis 0 $macro_clocks
}
read_cleanly "read_sdc $sdc" {
  read_sdc $sdc
}
if {[llength $macro_clocks] > 0} {
  unset_case_analysis $macro_clocks
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "REFERENCE [join [split $key ,] { }]"
}

# Every register must be clocked and every endpoint constrained, so that a
# clock that does not reach a tile cannot pass as slack.
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
set text [sta::redirect_string_end]
puts -nonewline $text
if {!$clean} {
  error "unconstrained endpoints or unclocked registers"
}

# RESULTS
proc path_line {path_end} {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  return "[format %.1f [sta::time_sta_ui [$path_end slack]]] $start $end"
}

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [path_line [lindex $paths 0]]
}

foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set violations [sta::endpoint_violation_count $delay]
  puts "RESULT $check [format %.1f $wns] [format %.1f $tns] $violations [worst_path $delay]"
}

# Where the worst paths lie: inside one tile, across a tile's boundary, or
# inside the top.
if {$level eq "eid_top"} {
  set top_cells [concat [get_cells -filter "ref_name != eid_tile" *] [get_ports *]]
  set boundary [get_pins -of_objects [get_cells -filter "ref_name == eid_tile" *]]
  foreach {check delay} {setup max hold min} {
    set worst "none"
    foreach tile $tiles {
      set cells [tile_cells $tile]
      set path [worst_path $delay -from $cells -to $cells]
      if {$worst eq "none" || ($path ne "none" && [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    puts "REGION $check tile $worst"
    puts "REGION $check boundary [worst_path $delay -through $boundary]"
    puts "REGION $check top [worst_path $delay -from $top_cells -to $top_cells]"
  }
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts "MEMORY [format %.2f [expr {$peak / 1048576.0}]] GB"
puts "DONE"
