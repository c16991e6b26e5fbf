yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
if {$level ni {eid_tile eid_top}} {
  error "LEVEL must be eid_tile or eid_top, not $level"
}
file mkdir $out_dir

# LIBRARIES
# Slow corner. LVT comes first, so flops and ties are LVT and ABC takes LVT
# where two flavours of a cell tie.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_liberty $lib_dir/fakeram7_256x32.lib

# The platform bars the small xp and x1p sizes. DFFHQx4 has no scan twin.
# Scan flops come from the scan swap and clock gates from their wrapper only.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# READ
read_liberty -lib -overwrite {*}$liberty $sram_liberty
set slang_args [list --top $level --ignore-assertions]
if {$level eq "eid_top"} {
  lappend slang_args --blackboxed-module eid_tile
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
setattr -unset init
hierarchy -check -top $level

# The tile is hardened, so its instances must not carry the parameter values
# that the front end records on a black box.
if {$level eq "eid_top"} {
  set names {}
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:eid_tile]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:eid_tile
  }
}

# COARSE AND FINE
# Every register of the RTL is kept. Without this the identical registers of
# the eight tile feeds merge into one flop that drives the whole tile row.
yosys proc
setattr -set keep 1 t:\$*dff*
# No full and half adder cells: ASAP7's FAx1 is slow at this clock. Carries
# use the Kogge-Stone map instead.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Flops are named after their register bits so that equivalence and scan
# keep them. DFFHQN is the only flop kept, so each swaps to SDFH one for one.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero

# MAPPING
# ABC maps for the least delay at SS. A delay target lets its area recovery
# slow every path up to the target, also those behind the tile pins and the
# SRAM outputs, whose late arrival ABC cannot see: a 560 ps target took the
# pair merge's compare logic from 330 to 540 ps.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $constraints

splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
check -assert -mapped

# REPORTS
proc count {pattern} {
  set names [string trim [tee -q -s result.string select -list {*}$pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names \n]]}]
}
set macros {t:eid_tile t:fakeram7_256x32}
set cells [count [list t:* {*}$macros %u %d]]
set drivers [count {t:BUF* t:HB* t:TIE*}]
set report [open $out_dir/1_synth.stat w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "logic_cells [expr {$cells - $drivers}]"
puts $report "flops [count {t:DFF*}]"
puts $report "clock_gates [count {t:ICG*}]"
puts $report "macros [count $macros]"
foreach {vt suffix} {slvt SL lvt L rvt R} {
  puts $report "${vt}_cells [count [list t:*_ASAP7_75t_$suffix]]"
}
regexp {Chip area for[^:]*:\s*([0-9.]+)} [tee -q -s result.string stat {*}$liberty_args] -> area
puts $report "cell_area_um2 $area"
puts $report ""
puts $report [tee -q -s result.string stat {*}$liberty_args -liberty $sram_liberty]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
