# Tropea-FSYNC sign-off configuration of release 1.3

include = "signoff/fsync_eco.limits.toml"
name = "fsync_eco"

# the patched copy under build/loss_hold/copy, whose design file names only
# files inside it; the build folder, which make's BUILD names
design = "build/loss_hold/design.json"

[vars]
build = "build"

[files]
synth = "$build/loss_hold/synth/fsync.v"
def = "$build/loss_hold/final/fsync.def"
gds = "$build/loss_hold/final/fsync.gds"

# a metal-only change of function: release 1.2's final layout of the same
# build, copied before the change, keeps its cells, places and pins
[frozen]
start = "$build/loss_hold/start/fsync.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 adds LOSS_HOLD and ID 2 on release 1.2's spare cells, in metal only; logic is left out because the function changes, and the equivalence check judges the new netlist against the resynthesized RTL"

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the copy's models, as release 1.2's
[[macro]]
name = "fakeram_256x128"
model = ["build/loss_hold/copy/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/loss_hold/copy/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/loss_hold/copy/tb/models/fakeram7_64x28.sv"]

# scan is stitched in the layout, and the change adds one flip-flop to chain 2
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement; the change of function puts its spare flip-flop into chain 2"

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
