# Tropea-FSYNC sign-off configuration of the corner derivative: release
# 3.0's RTL and synthesized netlist in a square outline of its own, with the
# equalizer on the south edge and the decoder on the east edge, signed off at
# the line clock (wclk 964.5 ps). Its layout is built under build/corner,
# whose synthesis folder holds release 3.0's netlist, checked by its
# checksum before the floorplan reads it.

include = "signoff/fsync_corner.limits.toml"
design = "design.json"

# the derivative's build folder, which make's BUILD names (signoff run ...
# -D build=build/other/corner), and the stage judged: the release is the
# final stage
[vars]
build = "build/corner"
stage = "final"

[files]
synth = "$build/synth/fsync.v"
def = "$build/$stage/fsync.def"
gds = "$build/$stage/fsync.gds"

# modes: both take this grade's wclk period, which bounds the crossings,
# resets and scan ports in func and the functional ports in shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { WCLK_PERIOD_PS = "964.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { WCLK_PERIOD_PS = "964.5" }

# memories: the kit gives views; the snapshot macros ship no model and the
# hold-buffer model ORs writes, so all three use the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

# clock-domain crossings of the configuration path
[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_gray", "u_req_fifo.rd_gray", "u_rsp_fifo.wr_gray", "u_rsp_fifo.rd_gray"]
gated_by = ["cfg_clear_f", "cfg_clear_w"]
reason = "Gray pointers of the two configuration FIFOs, each bit through a two-stage sync_cell that the configuration-path clear empties"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.entries", "u_rsp_fifo.entries"]
reason = "FIFO entries, read in place only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["wrst_n", "frst_n"]
modes = ["func"]
reason = "outside resets, each sampled by a reset_sync in every domain it resets"

[[crossing]]
scheme = "other"
from = ["wrst_n", "frst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the resets reach the flip-flops directly"
