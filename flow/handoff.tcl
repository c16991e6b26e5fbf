set step $::env(STEP)
if {$step eq "reference" && [info exists ::env(CORNER)]} {
  error "the reference step needs the flow's own corners, not CORNER=$::env(CORNER)"
} elseif {$step eq "model" && ![info exists ::env(CORNER)]} {
  error "the model step needs CORNER"
} elseif {$step ni {reference model}} {
  error "STEP must be reference or model, not $step"
}

source flow/common.tcl
set ::clock_tree_built 1
set handoff_dir build/handoff/$level
set work_dir build/handoff_work/$level
file mkdir $handoff_dir $work_dir

# INPUTS
set database $out_dir/6_final.odb
set spef $out_dir/6_final.spef
foreach file [list $database $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}
read_db $database
read_spef $spef

# REFERENCE REGISTERS
# The mode's own constraints are read as sign-off reads them, with the SS
# and FF corners loaded together, so that each clock's budgets count from
# one register that lies near the mean arrival at both corners.
if {$step eq "reference"} {
  set mode $::env(MODE)
  read_constraints constraints/$level.$mode.sdc
  set file [open $work_dir/$mode.reference w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins [lsort -unique [lmap key [array names ::clock_arrival::chosen $clock,*] {
      string range $key [string length $clock,] end
    }]]
    if {[llength $pins] != 1} {
      error "$clock has [llength $pins] reference registers in $mode: $pins"
    }
    set means {}
    foreach corner [dict keys $corner_tags] {
      lappend means $corner [format %.1f [mean_clock_arrival $clock $corner]]
    }
    puts $file [list $clock [lindex $pins 0] $means]
  }
  close $file
  exit
}

# TIMING MODEL
# The model constraints leave out the input drivers, because
# write_timing_model adds a driver's delay to every arc. scan_en is cut as
# in the flow's views, so that the shift paths keep their arcs.
set corner $::env(CORNER)
read_constraints $work_dir/$level.func.model.sdc
set_false_path -from [get_ports scan_en]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $handoff_dir/${level}_$corner.lib

# LEAKAGE
if {$corner eq "tt"} {
  report_power -scene tt -digits 5 > $work_dir/power_tt.rpt
}

# ABSTRACT AND SUPPLY NETLIST
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/${level}_pwr.v
}
