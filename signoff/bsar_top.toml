# Bhaktapur-SAR top level: implementation
include = "signoff/bsar_top.limits.toml"
design = "designs/bsar_top.json"
patience = 3

[files]
synth = "build/bsar_top/synth/bsar_top.v"
def = "build/bsar_top/final.def"
gds = "build/bsar_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bsar_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bsar_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsar_top/shift.sdc"]

# Hardened partitions, from their own runs
[[macro]]
name = "bsar_ingress"
lef = "build/bsar_ingress/views/bsar_ingress.lef"
gds = "build/bsar_ingress/final.gds"
lib = { slow = "build/bsar_ingress/views/bsar_ingress_slow.lib", typical = "build/bsar_ingress/views/bsar_ingress_typical.lib", fast = "build/bsar_ingress/views/bsar_ingress_fast.lib" }

[[macro]]
name = "bsar_slice"
lef = "build/bsar_slice/views/bsar_slice.lef"
gds = "build/bsar_slice/final.gds"
lib = { slow = "build/bsar_slice/views/bsar_slice_slow.lib", typical = "build/bsar_slice/views/bsar_slice_typical.lib", fast = "build/bsar_slice/views/bsar_slice_fast.lib" }

# Memories inside the partitions, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "u_ring_rst_sync.retime_q*"]
reason = "asynchronous reset pins, each released through a reset synchronizer in both clock domains, and the ring domain's synchronized reset, which also holds the core domain's copy"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin from the tester, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_ring.request_toggle*", "u_ring_ctrl.u_core.ack_toggle*"]
reason = "request and acknowledge toggles of the ring controller's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_ring.request_word*", "u_ring_ctrl.u_core.response_word*"]
reason = "request and response words, held still from before their toggle changes until it is answered"

# Budgets of the other ports
# The BIST status pins are levels read by the tester, and the scan pins move only in shift mode,
# so at speed they get a token 10% of the period outside. In shift mode every port has 40% of
# the period.
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Flip-chip bumps
# A 35 um checkerboard with 20 um pads over the 770 x 152 um outline. Bump columns lie halfway
# between a VDD and a VSS strap on M9 (17.5 um apart), and each bump is fed at three points on
# its own rail's strap under its pad. The points follow the outline and the grid's strap offset.
[power]
sources.VDD = [
  ["M9", 1.8, 17.5], ["M9", 1.8, 23.5], ["M9", 1.8, 29.5], ["M9", 71.8, 17.5], ["M9", 71.8, 23.5], ["M9", 71.8, 29.5],
  ["M9", 141.8, 17.5], ["M9", 141.8, 23.5], ["M9", 141.8, 29.5], ["M9", 211.8, 17.5], ["M9", 211.8, 23.5], ["M9", 211.8, 29.5],
  ["M9", 281.8, 17.5], ["M9", 281.8, 23.5], ["M9", 281.8, 29.5], ["M9", 351.8, 17.5], ["M9", 351.8, 23.5], ["M9", 351.8, 29.5],
  ["M9", 421.8, 17.5], ["M9", 421.8, 23.5], ["M9", 421.8, 29.5], ["M9", 491.8, 17.5], ["M9", 491.8, 23.5], ["M9", 491.8, 29.5],
  ["M9", 561.8, 17.5], ["M9", 561.8, 23.5], ["M9", 561.8, 29.5], ["M9", 631.8, 17.5], ["M9", 631.8, 23.5], ["M9", 631.8, 29.5],
  ["M9", 701.8, 17.5], ["M9", 701.8, 23.5], ["M9", 701.8, 29.5], ["M9", 36.8, 52.5], ["M9", 36.8, 58.5], ["M9", 36.8, 64.5],
  ["M9", 106.8, 52.5], ["M9", 106.8, 58.5], ["M9", 106.8, 64.5], ["M9", 176.8, 52.5], ["M9", 176.8, 58.5], ["M9", 176.8, 64.5],
  ["M9", 246.8, 52.5], ["M9", 246.8, 58.5], ["M9", 246.8, 64.5], ["M9", 316.8, 52.5], ["M9", 316.8, 58.5], ["M9", 316.8, 64.5],
  ["M9", 386.8, 52.5], ["M9", 386.8, 58.5], ["M9", 386.8, 64.5], ["M9", 456.8, 52.5], ["M9", 456.8, 58.5], ["M9", 456.8, 64.5],
  ["M9", 526.8, 52.5], ["M9", 526.8, 58.5], ["M9", 526.8, 64.5], ["M9", 596.8, 52.5], ["M9", 596.8, 58.5], ["M9", 596.8, 64.5],
  ["M9", 666.8, 52.5], ["M9", 666.8, 58.5], ["M9", 666.8, 64.5], ["M9", 736.8, 52.5], ["M9", 736.8, 58.5], ["M9", 736.8, 64.5],
  ["M9", 1.8, 87.5], ["M9", 1.8, 93.5], ["M9", 1.8, 99.5], ["M9", 71.8, 87.5], ["M9", 71.8, 93.5], ["M9", 71.8, 99.5],
  ["M9", 141.8, 87.5], ["M9", 141.8, 93.5], ["M9", 141.8, 99.5], ["M9", 211.8, 87.5], ["M9", 211.8, 93.5], ["M9", 211.8, 99.5],
  ["M9", 281.8, 87.5], ["M9", 281.8, 93.5], ["M9", 281.8, 99.5], ["M9", 351.8, 87.5], ["M9", 351.8, 93.5], ["M9", 351.8, 99.5],
  ["M9", 421.8, 87.5], ["M9", 421.8, 93.5], ["M9", 421.8, 99.5], ["M9", 491.8, 87.5], ["M9", 491.8, 93.5], ["M9", 491.8, 99.5],
  ["M9", 561.8, 87.5], ["M9", 561.8, 93.5], ["M9", 561.8, 99.5], ["M9", 631.8, 87.5], ["M9", 631.8, 93.5], ["M9", 631.8, 99.5],
  ["M9", 701.8, 87.5], ["M9", 701.8, 93.5], ["M9", 701.8, 99.5], ["M9", 36.8, 122.5], ["M9", 36.8, 128.5], ["M9", 36.8, 134.5],
  ["M9", 106.8, 122.5], ["M9", 106.8, 128.5], ["M9", 106.8, 134.5], ["M9", 176.8, 122.5], ["M9", 176.8, 128.5], ["M9", 176.8, 134.5],
  ["M9", 246.8, 122.5], ["M9", 246.8, 128.5], ["M9", 246.8, 134.5], ["M9", 316.8, 122.5], ["M9", 316.8, 128.5], ["M9", 316.8, 134.5],
  ["M9", 386.8, 122.5], ["M9", 386.8, 128.5], ["M9", 386.8, 134.5], ["M9", 456.8, 122.5], ["M9", 456.8, 128.5], ["M9", 456.8, 134.5],
  ["M9", 526.8, 122.5], ["M9", 526.8, 128.5], ["M9", 526.8, 134.5], ["M9", 596.8, 122.5], ["M9", 596.8, 128.5], ["M9", 596.8, 134.5],
  ["M9", 666.8, 122.5], ["M9", 666.8, 128.5], ["M9", 666.8, 134.5], ["M9", 736.8, 122.5], ["M9", 736.8, 128.5], ["M9", 736.8, 134.5],
]
sources.VSS = [
  ["M9", 54.3, 17.5], ["M9", 54.3, 23.5], ["M9", 54.3, 29.5], ["M9", 124.3, 17.5], ["M9", 124.3, 23.5], ["M9", 124.3, 29.5],
  ["M9", 194.3, 17.5], ["M9", 194.3, 23.5], ["M9", 194.3, 29.5], ["M9", 264.3, 17.5], ["M9", 264.3, 23.5], ["M9", 264.3, 29.5],
  ["M9", 334.3, 17.5], ["M9", 334.3, 23.5], ["M9", 334.3, 29.5], ["M9", 404.3, 17.5], ["M9", 404.3, 23.5], ["M9", 404.3, 29.5],
  ["M9", 474.3, 17.5], ["M9", 474.3, 23.5], ["M9", 474.3, 29.5], ["M9", 544.3, 17.5], ["M9", 544.3, 23.5], ["M9", 544.3, 29.5],
  ["M9", 614.3, 17.5], ["M9", 614.3, 23.5], ["M9", 614.3, 29.5], ["M9", 684.3, 17.5], ["M9", 684.3, 23.5], ["M9", 684.3, 29.5],
  ["M9", 754.3, 17.5], ["M9", 754.3, 23.5], ["M9", 754.3, 29.5], ["M9", 19.3, 52.5], ["M9", 19.3, 58.5], ["M9", 19.3, 64.5],
  ["M9", 89.3, 52.5], ["M9", 89.3, 58.5], ["M9", 89.3, 64.5], ["M9", 159.3, 52.5], ["M9", 159.3, 58.5], ["M9", 159.3, 64.5],
  ["M9", 229.3, 52.5], ["M9", 229.3, 58.5], ["M9", 229.3, 64.5], ["M9", 299.3, 52.5], ["M9", 299.3, 58.5], ["M9", 299.3, 64.5],
  ["M9", 369.3, 52.5], ["M9", 369.3, 58.5], ["M9", 369.3, 64.5], ["M9", 439.3, 52.5], ["M9", 439.3, 58.5], ["M9", 439.3, 64.5],
  ["M9", 509.3, 52.5], ["M9", 509.3, 58.5], ["M9", 509.3, 64.5], ["M9", 579.3, 52.5], ["M9", 579.3, 58.5], ["M9", 579.3, 64.5],
  ["M9", 649.3, 52.5], ["M9", 649.3, 58.5], ["M9", 649.3, 64.5], ["M9", 719.3, 52.5], ["M9", 719.3, 58.5], ["M9", 719.3, 64.5],
  ["M9", 54.3, 87.5], ["M9", 54.3, 93.5], ["M9", 54.3, 99.5], ["M9", 124.3, 87.5], ["M9", 124.3, 93.5], ["M9", 124.3, 99.5],
  ["M9", 194.3, 87.5], ["M9", 194.3, 93.5], ["M9", 194.3, 99.5], ["M9", 264.3, 87.5], ["M9", 264.3, 93.5], ["M9", 264.3, 99.5],
  ["M9", 334.3, 87.5], ["M9", 334.3, 93.5], ["M9", 334.3, 99.5], ["M9", 404.3, 87.5], ["M9", 404.3, 93.5], ["M9", 404.3, 99.5],
  ["M9", 474.3, 87.5], ["M9", 474.3, 93.5], ["M9", 474.3, 99.5], ["M9", 544.3, 87.5], ["M9", 544.3, 93.5], ["M9", 544.3, 99.5],
  ["M9", 614.3, 87.5], ["M9", 614.3, 93.5], ["M9", 614.3, 99.5], ["M9", 684.3, 87.5], ["M9", 684.3, 93.5], ["M9", 684.3, 99.5],
  ["M9", 754.3, 87.5], ["M9", 754.3, 93.5], ["M9", 754.3, 99.5], ["M9", 19.3, 122.5], ["M9", 19.3, 128.5], ["M9", 19.3, 134.5],
  ["M9", 89.3, 122.5], ["M9", 89.3, 128.5], ["M9", 89.3, 134.5], ["M9", 159.3, 122.5], ["M9", 159.3, 128.5], ["M9", 159.3, 134.5],
  ["M9", 229.3, 122.5], ["M9", 229.3, 128.5], ["M9", 229.3, 134.5], ["M9", 299.3, 122.5], ["M9", 299.3, 128.5], ["M9", 299.3, 134.5],
  ["M9", 369.3, 122.5], ["M9", 369.3, 128.5], ["M9", 369.3, 134.5], ["M9", 439.3, 122.5], ["M9", 439.3, 128.5], ["M9", 439.3, 134.5],
  ["M9", 509.3, 122.5], ["M9", 509.3, 128.5], ["M9", 509.3, 134.5], ["M9", 579.3, 122.5], ["M9", 579.3, 128.5], ["M9", 579.3, 134.5],
  ["M9", 649.3, 122.5], ["M9", 649.3, 128.5], ["M9", 649.3, 134.5], ["M9", 719.3, 122.5], ["M9", 719.3, 128.5], ["M9", 719.3, 134.5],
]
