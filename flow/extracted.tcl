# A routed database opened with its extraction, the parasitics read before
# the constraints. The SDC counts each port budget from the register clock
# pin nearest the mean arrival, chosen when the SDC is read
# (at_mean_arrival), and sign-off reads its parasitics first. Read the
# other way round, as open_stage does, the pin is chosen on arrivals
# without wires: on R39's timing-round database it arrived 23.3 ps before
# sign-off's choice, and the round read +7.3 ps of setup where the order
# below reads -9.3 ps (col_valid into ring slice 2's ingress clock gate).
proc open_extracted {db spef {corners {}}} {
  global signal_layers clock_layers corner_tags
  if {$corners eq ""} {
    set corners [dict keys $corner_tags]
  }
  read_db $db
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  prepare_design
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}
