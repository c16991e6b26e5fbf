source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(DATABASE)

# FILL
# Each gap takes fillers of its neighbours' Vt. Decap cells are left out,
# since their M1 shapes can break spacing to wires routed before them.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $out_dir/6_final.spef
}
report_stage 6_final

# GDS
# The layer file gets absolute LEF paths, since KLayout reads relative ones
# from the DEF's folder.
set template [open $platform/KLayout/asap7.lyt]
set lyt [read $template]
close $template
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
regsub {<lef-files>.*?</lef-files>} $lyt [join [lmap lef $lefs {
  string cat <lef-files> [file normalize $lef] </lef-files>
}] ""] lyt
set layer_file [open $out_dir/klayout.lyt w]
puts $layer_file $lyt
close $layer_file
set gds_files [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
lappend gds_files {*}$macro_gds
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=$level -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$out_dir/6_final.gds \
  -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
