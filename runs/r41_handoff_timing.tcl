set corner $::env(CORNER)
set mode $::env(MODE)
set dir $::env(HANDOFF)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
suppress_msg 1212 1111 1140
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $dir/eid_tile/eid_tile_$corner.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# DESIGN
read_verilog $dir/eid_top/eid_top.v
link_design eid_top
read_spef $dir/eid_top/eid_top_$corner.spef
read_sdc $dir/eid_top/eid_top.$mode.sdc

# REPORTS
puts "corner $corner mode $mode"
puts "setup wns [sta::worst_slack_cmd max] hold wns [sta::worst_slack_cmd min]"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 5
