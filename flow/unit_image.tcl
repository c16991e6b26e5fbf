# UNIT PICTURE
# The top's placement with the registers of the units that the plan places
# highlighted: the APB slave (with its output registers), the four pair
# merges and the configuration's compute side. No wires, so that the bands
# stay readable at the size of the whole die. For doc/images, by hand:
#
# env DATABASE=build/eid_top/3_place.odb OUTPUT=... openroad -gui -exit flow/unit_image.tcl
# (select needs the GUI; QT_QPA_PLATFORM=offscreen serves without a display)
read_db $::env(DATABASE)
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# select matches names as globs; in the database a bracket of a name is
# escaped, so "gen_pair??0??.*" matches gen_pair\[0\].
set groups {
  0 {u_apb_slave.* cfg_req* cfg_set* tbl_req* tbl_tag* tbl_write* tbl_ring* tbl_addr* tbl_wdata* prst_sync_n*}
  1 {gen_pair??0??.*}
  2 {gen_pair??1??.*}
  3 {gen_pair??2??.*}
  4 {gen_pair??3??.*}
  5 {u_config.* cfg_ack* cfg_loaded* active_bank* tbl_ack* tbl_rdata*}
}
foreach {group patterns} $groups {
  set count 0
  foreach pattern $patterns {
    incr count [select -type Inst -name $pattern -highlight $group]
  }
  if {$count == 0} {
    error "unit picture: nothing matches group $group"
  }
  puts "unit picture: group $group, $count instances"
}
# With the GUI, save_image wants the area and a width in pixels.
save_image -area [list 0 0 $die_width [ord::dbu_to_microns [$die dy]]] -width 3000 \
  -display_option {{Nets/*} false} $::env(OUTPUT)
