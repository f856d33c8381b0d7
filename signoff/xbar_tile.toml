include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.power.toml"]
design = "designs/xbar_tile.json"
patience = 4

[files]
synth = "build/xbar_tile/synth/xbar_tile.v"
def = "build/xbar_tile/final/xbar_tile.def"
gds = "build/xbar_tile/final/xbar_tile.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

[[macro]]
name = "column_pair"
lef = "build/column_pair/views/column_pair.lef"
gds = "build/column_pair/final/column_pair.gds"
lib = { slow = "build/column_pair/views/column_pair_slow.lib", fast = "build/column_pair/views/column_pair_fast.lib", typical = "build/column_pair/views/column_pair_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_tile_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout stages after synthesis"
