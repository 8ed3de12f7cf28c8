# Bhaktapur-SAR ingress partition: implementation
include = "signoff/bsar_ingress.limits.toml"
design = "designs/bsar_ingress.json"

[files]
synth = "build/bsar_ingress/synth/bsar_ingress.v"
def = "build/bsar_ingress/final.def"
gds = "build/bsar_ingress/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bsar_ingress/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bsar_ingress/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsar_ingress/shift.sdc"]

# Memories, with our own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Memories of the rest of the top, which the bench simulates around this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Port budgets at speed, from the top's budgets and the channel wire delays
[[timing.port]]
name = "cell_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_west_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.383]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_east_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.383]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fwd_credit*"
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

# Ports that the ingress does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is in every partition's port list so that the levels keep one scan interface; the ingress has no logic that changes in test mode"

[[allow]]
what = "unread_input"
names = ["cell_header[22]", "cell_header[23]", "cell_header[24]", "cell_header[25]", "cell_header[26]", "cell_header[27]", "cell_header[28]", "cell_header[29]", "cell_header[30]", "cell_header[31]"]
reason = "header bits 31:22 are reserved; the interface specification has the NPU keep them at 0 and the bridge ignore them"

# The bench's ring names each of the 25 macros by its BIST result
[[goal]]
figure = "bench_bist_macros_named"
min = 25
