include = ["signoff/isiro_attn.limits.toml", "signoff/isiro_attn.power.toml"]
design = "designs/isiro_attn.json"
# the top is ten times the tile, so every tool gets four times its time
patience = 4

[files]
synth = "build/isiro_attn/results/asap7/isiro_attn/base/1_2_yosys.v"
odb = "build/isiro_attn/results/asap7/isiro_attn/$variant/$stage.odb"
gds = "build/isiro_attn/results/asap7/isiro_attn/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isiro_attn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isiro_attn_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, and the tiles' scan inputs that they thread, are stitched by the flow after placement; the tiles' own equivalence shows that their scan inputs reach no register with scan_en low"

[vars]
# the patch on the routed and SLVT-swapped top, with only the nets that it
# changed routed again (ecoh), which make signoff builds and judges; another
# variant, such as the routed database itself (base) or its SLVT swap (eco),
# with -D; an earlier stage for checks that need no routing
variant = "ecoh"
stage = "6_final"
tile = "build/attn_tile/results/asap7/attn_tile/base"

[[macro]]
name = "attn_tile"
lef = "$tile/attn_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/attn_tile_slow.lib", typical = "$tile/attn_tile_typical.lib", fast = "$tile/attn_tile_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word on a word address, so the byte address bits are not decoded"

# register bus bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.crst", "u_apb_bridge.crst_ack", "u_apb_bridge.req"]
reason = "request and acknowledge levels of the bridge handshake, and the core reset flag with its answer, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.acc_addr", "u_apb_bridge.acc_wdata", "u_apb_bridge.acc_write"]
reason = "loaded only while req and the synchronized ack are low, and read by the core only while the synchronized req is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data", "u_apb_bridge.read_err"]
reason = "loaded by the core while ack is low, and taken into apb_prdata and apb_pslverr only once the synchronized ack is high"

# scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is low, so the tiles' scan inputs reach only deselected scan multiplexers; scan_in is timed in shift mode at 10 ns"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the register bus domain's reset_sync"
