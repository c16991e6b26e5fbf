# FLOORPLAN
set north_band 60.0
set south_band 28.0
set tile_channel 8.0
set end_space 6.0
set sram_channel 16.0
set core_margin 0.540
set tile_views build/eid_tile/views
set macro_lefs [list $sram_lef $tile_views/eid_tile.lef]
set macro_libs {}
foreach corner {ss tt ff} {
  lappend macro_libs $corner $lib_dir/fakeram7_256x32.lib $corner $tile_views/eid_tile_$corner.lib
}
set tile_blocked_layers {M2 M3 M4 M5 M6}
set vertical_pin_layer M5
set horizontal_pin_layer M4
set cand_span 80.0

# POWER GRID
# M7 carries straps over the tiles to reach their M6 pins. M8 and M9 carry
# only supplies, so their straps stand 6 um apart: at 12 um the twelve SRAMs
# (6 mW each, side by side in the north band) dropped VSS by 2.43% in the
# top's sign-off run R13, and by 1.32% with this grid on the same
# database in the what-if run R14 (VDD 1.87% and 1.42%). The vias above M6
# get the cut pitches that the rule deck wants (V6 45 nm, V8 57 nm).
# The M9 straps are the top's supply pins, which the chip's bumps land on.
set supply_pin_layers M9
set straps {
  M5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
  M7 {width 0.544 spacing 0.224 pitch 10.800 offset 2.000}
  M8 {width 1.600 spacing 1.400 pitch 6.000 offset 3.000}
  M9 {width 1.600 spacing 1.400 pitch 6.000 offset 3.000}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8 0.078} {M8 M9 0.114}}
set macro_grids {
  fakeram7_256x32 {2.0 2.0 2.0 2.0} M4 M5 {}
  eid_tile        {0.0 0.0 0.0 0.0} M6 M7 0.078
}

# Bumps sit on a 25 um checkerboard, so each rail has a bump every 50 um
# along a row. Each feeds the M9 straps of its net under a 16 um pad.
set bump_pitch 25.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.60
# Where the APB slave and the pair merges belong, for the floorplan check
# and the unit anchors (flow/unit_anchors.tcl). With the anchors, the
# compute side of configuration held at the centre and a capture register
# for each pair merge, the units sat at their places after placement, and
# setup at global route was -21.6 ps at SS against -23.6 ps without anchors
# (R27, trial D; R25).
set apb_region_width 60.0
set pair_region_width 90.0
set unit_anchors 1
set max_chain_length 800

# REPEATERS
# Long nets get a repeater at least every 90 um in every design repair. The
# column bus runs up to 480 um from a ring slice to the farthest tile feed;
# with the repair's own choice its last stages spanned 117 to 126 um and two
# tile feed registers slewed to 335 and 362 ps at SS against 320 once routed
# (R21). With the rule on the bus alone (R25), 13 other pins came out of the
# ECO round's full route over the limit (worst 351.9 ps at a clock gate's
# SE behind a BUFx2 that no flavour could bring under it), where R22, with
# the rule on every net, had none; the SRAM address paths were -23.6 ps at
# global route in R25 against -25.1 ps in R22, so the narrower rule had not
# bought the 25 ps it was meant to. The bus keeps its own repeaters too.
set repair_design_args {-max_wire_length 90}
set column_bus_repeater_length 90
set column_bus_segment_limit 100.0

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 5

# The ECO round routes every signal net again from the start: the route of
# the touched nets alone stopped on DRT-1231 in every run from R19 to R29
# (see flow/eco.tcl).
set eco_route_modes {full}

# On R29's top the worst port register read 34 ps later routed than on the
# tree's placement estimate (42.6 against 77.0 ps), so the tree holds port
# registers to 20 ps of the mean against sign-off's 47.05 ps. Leaves whose
# registers slew past the estimate's limit below are split; R29's worst
# leaf reached 67.0 ps at TT routed against sign-off's 60 ps.
set port_skew_target_cts 20.0
set clock_leaf_slew_cts 45.0
# The global route stage takes the balance again on its own estimate, which
# read R29's late port registers within 1 ps of their routed arrival and
# its worst register clock pin at 84.0 ps at SS, where the routed top read
# 71.4 ps at TT: port registers are held to 25 ps of the mean there, and
# leaves are split past 60 ps at SS.
set port_skew_target_grt 25.0
# Tile feed 0's column registers have no leaf near the mean within 60 um;
# they read -44.0 ps at global route in R34 and -44.7 ps at sign-off in
# R29, so those beyond 35 ps get one buffer more.
set port_skew_early_grt 35.0
set clock_leaf_slew_grt 60.0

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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed in
# parallel with the leaf buffer of the nearest flops of the same ungated
# clock. Put on the leaf net itself, its 25 fF pin and the longer wire made
# it 130 ps late at FF. Clock gates sit on the macro tree and are no leaves.
proc hang_sram_clocks {sram_clocks} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![$master isSequential]
        || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$clock getNet]
    lappend leaves [list [clock_source $net] $net {*}[$inst getLocation]]
  }

  set index 0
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
    set sram [[$iterm getInst] getName]
    if {$best eq ""} {
      error "no register leaf of $root for $sram"
    }
    set leaf_buffer NULL
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "the leaf [$best getName] of $sram has no buffer driving it"
    }

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$sram/clk beside [$leaf_buffer getName], whose flops are [format %.1f [expr {$distance / 1000.0}]] um away"
    incr index
  }
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# GDS
set macro_gds [list build/eid_tile/6_final.gds]

# TIMING REPORT
# Register groups by the names that synthesis gives the flops.
set path_groups {
  column_inputs  {[get_ports col_*]} {[all_registers]}
  ring_slice     {[get_cells gen_ring*]} {[get_cells {gen_ring* column*}]}
  column_bus     {[get_cells column*]} {[get_cells gen_tile*col_data*]}
  feeder         {[get_cells {gen_tile*col_* gen_tile*cfg_* gen_tile*tile_rst_n*}]} {[get_cells -filter "ref_name == eid_tile" *]}
  configuration  {[get_cells u_config*]} {[get_cells {gen_tile* gen_ring*}]}
  crossings      {[get_cells {u_apb_slave* cfg_set* tbl_*}]} {[get_cells u_config*]}
  tile_outputs   {[get_cells -filter "ref_name == eid_tile" *]} {[all_registers]}
  merge          {[get_cells {gen_pair* gen_quad* final_merged* u_merge_final*}]} {[all_registers]}
  cand_outputs   {[all_registers]} {[get_ports cand_*]}
  apb            {[get_cells u_apb_slave*]} {[all_registers]}
}
