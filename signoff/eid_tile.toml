include = "signoff/eid_tile.limits.toml"
design = "designs/eid_tile.json"

# The database judged; a power run on the database before leakage recovery
# takes -D database=5_route.
[vars]
database = "6_final"

[files]
synth = "build/eid_tile/1_synth.v"
odb = "build/eid_tile/$database.odb"
gds = "build/eid_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eid_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eid_tile.shift.sdc"]

# The tile holds no SRAM; the bench around it does, since it tests the tile
# where it stands in the top.
[[macro]]
name = "fakeram7_256x32"

# Port budgets of the partition, derived from the top's timing of the tile
# feed registers and the merge inputs (Russellite-EID constraints, Tile).
[[timing.port]]
name = ["rst_n", "col_*", "cfg_*"]
modes = ["func"]
input_ns = [-0.006, 0.150]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
