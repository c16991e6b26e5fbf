include = ["signoff/eid_top.limits.toml", "signoff/eid_top.power.toml"]
design = "designs/eid_top.json"
patience = 4

# The database judged; a power run on the database before leakage recovery
# takes -D database=5_4_timing.
[vars]
database = "6_final"

[files]
synth = "build/eid_top/1_synth.v"
odb = "build/eid_top/$database.odb"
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

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "tbl_req"]
reason = "request levels of the configuration and table handshakes, each through its own two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_ack", "tbl_ack", "cfg_loaded"]
reason = "acknowledge levels of both handshakes and the set-needed level (the inverse of cfg_loaded), each through its own two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["compute_rst_n", "prst_sync_n"]
reason = "each domain's synchronized reset reaches the other domain as a level through a two-flop synchronizer, where the handshake logic reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.g_drop_sync[*].u_sync.async_in"]
reason = "the sequencer's drop count, Gray-coded while counting, one two-flop synchronizer a bit in pclk (the netlist names each register after its synchronizer's input); the clear by rst_n is a multi-bit change, allowed for in the interface"

[[crossing]]
scheme = "qualified"
from = ["cfg_set"]
reason = "committed set, held while cfg_req is high and loaded into the staging register by a clock gate that opens when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["tbl_tag", "tbl_write", "tbl_ring", "tbl_addr", "tbl_wdata"]
reason = "table request word and tag, held while tbl_req is high and captured by a clock gate and an enable that open when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["tbl_ack_tag", "tbl_rdata"]
reason = "acknowledge tag and read word, held while tbl_ack is high. The tag is compared only while the synchronized acknowledge is high, and the read word loads through a clock gate that follows it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits select nothing"
