include = "signoff/hiz_eco1.limits.toml"
design = "$design"
# The flat layout holds eight tiles beside the top's own cells.
patience = 3

[vars]
design = "build/hiz_eco1/design.json"
tile_views = "build/hiz_tile/views"
layout = "build/hiz_eco1/7_final"

[files]
synth = "build/hiz_eco1/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_shift.sdc"]

# MACROS
[[macro]]
name = "hiz_tile"
lef = "$tile_views/hiz_tile.lef"
gds = "$tile_views/hiz_tile.gds"
lib = { slow = "$tile_views/hiz_tile_ss.lib", typical = "$tile_views/hiz_tile_tt.lib", fast = "$tile_views/hiz_tile_ff.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in layout"

# UNREAD PORT BITS
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored, since every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the widest register, CLEAR_DEPTH, holds 24 bits, and unused bits are ignored on write"

[[allow]]
what = "unread_input"
names = ["fill_data[238]", "fill_data[239]", "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]", "fill_data[244]", "fill_data[245]", "fill_data[246]", "fill_data[247]", "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"]
reason = "the record is 238 bits, and the fill's cache tag and valid bit come from the request, not from the fill"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the reset flops directly, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.request", "u_apb.u_core.acknowledge", "u_apb.u_core.core_reset", "u_apb.u_core.config_needed", "u_apb.u_core.core_busy"]
reason = "the handshake's request and acknowledge and the core's state bits each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.request_*"]
reason = "the request word is held while the request is open and taken behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core.snapshot"]
reason = "the counter snapshot is held until the request closes and read behind the synchronized acknowledge"

# ECO 1
# The release's routed top, before fill, is the start. New cells take free
# sites, and every start cell keeps its place.
[frozen]
start = "build/hiz/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds CULL_OFF to the released top; ports, pins, outline and every start cell's place are kept"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 250
