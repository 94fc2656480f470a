include = "signoff/jec_slice.limits.toml"
design = "designs/jec_slice.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jec_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jec_slice_shift.sdc"]

# PORT BUDGETS
# The slice's share of each path between top and slice registers; the
# constraints files give the derivation.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.2]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "fill_data"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "sweep_start"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "bist_start"
modes = ["func"]
input_ns = [0.03, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MEMORIES
# The project's own models write whole words and count enables for the bench.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/jec_macro_counts_pkg.sv", "tb/models/jec_macro_model.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/jec_macro_counts_pkg.sv", "tb/models/jec_macro_model.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/jec_macro_counts_pkg.sv", "tb/models/jec_macro_model.sv", "tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first placement"

# LAYOUT FILES
[files]
synth = "build/jec_slice/1_synth.v"
def = "build/jec_slice/6_final.def"
gds = "build/jec_slice/6_final.gds"

# POWER
# Power and IR drop at the load of one busy slice: every lookup hashed to slice
# 0, four sectors each, about 10% missing (bench run one_slice, its steady
# window).
[power]
workload = "+test=one_slice"
from_ns = "one_slice_start_ns"
to_ns = "one_slice_end_ns"
