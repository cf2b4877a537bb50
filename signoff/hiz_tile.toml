include = "signoff/hiz_tile.limits.toml"
design = "designs/hiz_tile.json"

[files]
synth = "build/hiz_tile/1_synth.v"
odb = "build/hiz_tile/7_final.odb"
gds = "build/hiz_tile/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_tile_shift.sdc"]

# MACROS OF THE TOP'S BENCH
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# PORT BUDGETS
# What the top allows for its wires into and out of the tile.
[[timing.port]]
name = ["in_*", "cfg_*", "tile_index*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode only bypasses reset synchronizers, and the tile has none; the port is kept so that the tile has the scan pins of the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in layout"

# TILE BENCH
# Drives the tile at its own ports, where a block left over from a short reset can be seen.
[[extra_bench]]
top = "hiz_tile_tb"
files = ["tb/hiz_ref_pkg.sv", "tb/hiz_tile_tb.sv"]
plusargs = ["+test=random", "+test=reset_pulses"]

# COMMITTED VIEWS
# views/ keeps the routed tile's abstract and timing views for CI, where the
# top's synthesis reads them in place of a routed tile.
[[rebuilt]]
committed = "views/hiz_tile.lef"
built = "build/hiz_tile/views/hiz_tile.lef"

[[rebuilt]]
committed = "views/hiz_tile_*.lib"
built = "build/hiz_tile/views/hiz_tile_*.lib"
