# Bhaktapur-SAR slice partition: implementation
include = "signoff/bsar_slice.limits.toml"
design = "designs/bsar_slice.json"

[files]
synth = "build/bsar_slice/synth/bsar_slice.v"
def = "build/bsar_slice/final.def"
gds = "build/bsar_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bsar_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bsar_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsar_slice/shift.sdc"]

# Memories, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Memories of the rest of the top, which the bench simulates around this partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Static inputs
[[crossing]]
scheme = "static"
from = ["slice_id*"]
reason = "the top ties slice_id to the instance's number, so it never changes"

# Port budgets at speed, from the top's budgets and the channel wire delays
[[timing.port]]
name = "fwd_valid"
modes = ["func", "bist"]
input_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_head*"
modes = ["func", "bist"]
input_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_data*"
modes = ["func", "bist"]
input_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwdo_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.383]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grant_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "block_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_credit"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rel_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_start"
modes = ["func", "bist"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_idle"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode, and the clock's driver at speed
[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ports that the slice does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is in every partition's port list so that the levels keep one scan interface; the slice has no logic that changes in test mode"

# The bench's ring names each of the 25 macros by its BIST result
[[goal]]
figure = "bench_bist_macros_named"
min = 25
