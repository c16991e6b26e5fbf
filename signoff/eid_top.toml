include = "signoff/eid_top.limits.toml"
design = "designs/eid_top.json"

[files]
synth = "build/eid_top/1_synth.v"
odb = "build/eid_top/6_final.odb"
gds = "build/eid_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eid_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eid_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "eid_tile"
lef = "build/eid_tile/views/eid_tile.lef"
gds = "build/eid_tile/6_final.gds"
lib = { slow = "build/eid_tile/views/eid_tile_ss.lib", typical = "build/eid_tile/views/eid_tile_tt.lib", fast = "build/eid_tile/views/eid_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset reaches only its own two-flop reset synchronizer"
