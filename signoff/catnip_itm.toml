include = ["signoff/catnip_itm.limits.toml", "signoff/catnip_itm.bumps.toml"]
design = "design.json"

# the flow's build folder; another folder of the same flow is judged with -D block=FOLDER
[vars]
block = "build/catnip_itm"

[files]
synth = "$block/synth.v"
odb = "$block/eco.odb"
gds = "$block/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/catnip_itm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catnip_itm.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/catnip_itm.capture.sdc"]

# scan ports: the video budgets while they idle in the vclk modes, the tester's 2 ns each way in shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# video ports while scan shifts: the tester's budget
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by location after global placement; the rtl ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and is synchronized by u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset pin drives the reset directly, changed by the tester while the clocks stand"

# hand-off views: the committed abstract, timing models and mode SDCs equal the ones that make views
# (flow/views.mk) builds from the block's final database
[[rebuilt]]
committed = "views/catnip_itm.lef"
built = "$block/views/catnip_itm.lef"

[[rebuilt]]
committed = "views/catnip_itm_ss.lib"
built = "$block/views/catnip_itm_ss.lib"

[[rebuilt]]
committed = "views/catnip_itm_ff.lib"
built = "$block/views/catnip_itm_ff.lib"

[[rebuilt]]
committed = "views/catnip_itm.func.sdc"
built = "$block/views/catnip_itm.func.sdc"

[[rebuilt]]
committed = "views/catnip_itm.shift.sdc"
built = "$block/views/catnip_itm.shift.sdc"

[[rebuilt]]
committed = "views/catnip_itm.capture.sdc"
built = "$block/views/catnip_itm.capture.sdc"
