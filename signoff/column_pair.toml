include = "signoff/column_pair.limits.toml"
design = "designs/column_pair.json"
patience = 3

[files]
synth = "build/column_pair/synth/column_pair.v"
def = "build/column_pair/final/column_pair.def"
gds = "build/column_pair/final/column_pair.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

# The partition is tested where it stands in the tile, beside the row buffers.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/column_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_pair_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/column_pair_capture.sdc"]

# Partition port budgets
# Shares of the cycle that the top keeps for its wires across the north strip, as the plan derives them.
[[timing.port]]
name = ["row_data*", "row_write*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["reset"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["xp_credit*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["col_credit_error*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout stages after synthesis"
