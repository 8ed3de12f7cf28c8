# Bhaktapur-SAR slice partition: release 1.1, the ECO on the routed release 1.0 layout
include = "signoff/bsar_slice.limits.toml"
design = "designs/bsar_slice_eco.json"

[files]
synth = "build/eco/bsar_slice/synth/bsar_slice.v"
def = "build/eco/bsar_slice/final.def"
gds = "build/eco/bsar_slice/final.gds"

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
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

# Memories of the rest of the top, which the bench simulates around this partition
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.v"]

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

# The ECO's start: the routed release 1.0 layout of this partition, as make rebuilds it
[frozen]
start = "build/bsar_slice/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
# The gates that fed only the old cones of the node's hold register and were swept by the ECO
# (build/eco/bsar_slice/eco_record.txt lists them as removed)
except = [
  "_31537_", "_31549_", "_31559_", "_31571_", "_31533_", "remap6614", "_31558_", "_31569_",
  "_31514_", "_31520_", "_31524_", "_31528_", "_31532_", "remap6613", "_31553_", "_31554_",
  "_31555_", "_31556_", "_31557_", "_31568_", "_31501_", "_31506_", "_31513_", "rebuffer2049",
  "remap6606", "_31542_", "_31543_", "_31544_", "_31545_", "rebuffer6691", "_31551_", "_31552_",
  "_31563_", "_31564_", "_31565_", "_31566_", "_31567_", "remap6603", "remap6602", "remap6605",
  "remap6604", "_31531_", "_31550_", "_31561_", "_31562_", "rebuffer6236", "_31540_", "_31538_",
  "_31530_", "_31560_", "_31539_"
]
reason = "the ECO copies the changed cones of the read decoder into the layout and sweeps the gates that fed only the old cones, so these release 1.0 cells are removed; no other cell moves"

# The ECO's own targets: no cell of the frozen layout moves or is resized, the patch stays within
# 150 new cells (half a percent of the partition), and the bench's ring names each of the 25 macros
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "bench_bist_macros_named"
min = 25
