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
reason = "ECO 1 adds CULL_OFF to the released top; ports, pins, outline and every start cell's place are kept, and the cells that drove only the replaced logic are removed"
# The cells that drove only the replaced logic, removed by the ECO stage's sweep
# (build/hiz_eco1/reports/6_eco.txt, under removed).
except = [
  "_11943_", "_11944_", "_11945_", "_11946_", "_11947_", "_11948_", "_11949_", "_11950_",
  "_11951_", "_11953_", "_11954_", "_11955_", "_11956_", "_11957_", "_11958_", "_11959_",
  "_11960_", "_11961_", "_11963_", "_11964_", "_11965_", "_11966_", "_11967_", "_11968_",
  "_11969_", "_11970_", "_11971_", "_11972_", "_11973_", "_12054_", "_12055_", "_12056_",
  "_12057_", "_12058_", "_12059_", "_12060_", "_12061_", "_12062_", "_12064_", "_12065_",
  "_12066_", "_12067_", "_12068_", "_12069_", "_12070_", "_12071_", "_12072_", "_12083_",
  "_12084_", "_12085_", "_12086_", "_12087_", "_12088_", "_12089_", "_12090_", "_12092_",
  "_12093_", "_12094_", "_12095_", "_12096_", "_12097_", "_12098_", "_12099_", "_12100_",
  "_12101_", "_12102_", "_12103_", "_12104_", "_12105_", "_12106_", "_12107_", "_12108_",
  "_12109_", "_12110_", "_12111_", "_12112_", "_12113_", "_12114_", "_12115_", "_12116_",
  "_12117_", "_12118_", "_12119_", "_12120_", "_12121_", "_12122_", "_12123_", "_12124_",
  "_12125_", "_12126_", "_12127_", "_12128_", "_12129_", "_12130_", "_12131_", "_12132_",
  "_12134_", "_12135_", "_12136_", "_12137_", "_12138_", "_12139_", "_12140_", "_12141_",
  "_12142_", "_12144_", "_12145_", "_12146_", "_12147_", "_12148_", "_12149_", "_12150_",
  "_12151_", "_12152_", "_20243_", "_20244_", "_20245_", "_20246_", "_20247_", "_20248_",
  "_20249_", "_20250_", "_20251_", "_20252_", "_20253_", "_20254_", "_20264_", "_20265_",
  "_20266_", "_20267_", "_20268_", "_20269_", "_20270_", "_20271_", "_20272_", "_20273_",
  "_20274_", "_20275_", "_20276_", "_20277_", "_20278_", "_20279_", "_20280_", "_20281_",
  "_20282_", "_20283_", "_20284_", "_20285_", "_20286_", "_20287_", "_20288_", "_20289_",
  "_20290_", "_20291_", "_20292_", "_20293_", "_20294_", "_20295_", "_20339_", "_20340_",
  "_20341_", "_20342_", "_20356_", "_20357_", "_20808_", "_20809_", "_20863_", "_20864_",
  "_20865_", "_20866_", "_20867_", "_20868_",
]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 250
