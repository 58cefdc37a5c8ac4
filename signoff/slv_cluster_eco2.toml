# slv_cluster sign-off, second ECO revision (release 1.4) on the routed layout of release 1.2
include = "signoff/slv_cluster_eco2.limits.toml"
design = "designs/slv_cluster_eco2.json"

[vars]
tile = "build/tile"
tile_views = "build/tile/orfs/results/asap7/slv_tile/base"
cluster = "build/cluster"

start = "build/eco"
eco = "build/eco2"

# the netlist of the patched RTL's synthesis, and the layout after the ECO
[files]
synth = "$eco/synth/slv_cluster.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The routed top of release 1.2 (run E2) is the start. Every start cell keeps
# its place and the tree its cells. Listed below are the gates of the old
# cones that the ECO removes, found in the start and named in
# build/eco2/removed.txt, because their registers take the new cones. The
# fillers are taken out before the new cells are legalized and put back by
# site wherever no new cell stands.
[frozen]
start = "$start/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed gates of the old cones, written by flow/eco/frozen_except.py from the removed list of the ECO stage
  "_21236_",
  "_21538_",
  "_21539_",
  "_21541_",
  "_21543_",
  "_21545_",
  "_21547_",
  "_21550_",
  "_21553_",
  "_21556_",
  "_21559_",
  "eco_20241_",
  "eco_21252_",
  "eco_21475_",
  "eco_21625_",
  "eco_21626_",
  "eco_21627_",
  "eco_21628_",
  "eco_21629_",
  "eco_21630_",
  "eco_21631_",
  "eco_21632_",
  "eco_21633_",
  "eco_21634_",
  "eco_21635_",
  "eco_21636_",
  "eco_23419_",
  "eco_23557_",
  "eco_32900_",
  "eco_32901_",
  "eco_32902_",
  "eco_32903_",
  "eco_32904_",
  "eco_32922_",
  "eco_32923_",
  "eco_32924_",
  "eco_32925_",
  "eco_32926_",
  "eco_32927_",
  "eco_32928_",
  "eco_32929_",
  "eco_32930_",
  "eco_32931_",
  "eco_32932_",
  "eco_32933_",
  "eco_33167_",
  "eco_33168_",
  "eco_33169_",
  "eco_33170_",
  "eco_33171_",
  "eco_33172_",
  "eco_33173_",
  "eco_33174_",
  "eco_33175_",
  "eco_33176_",
  "eco_33177_",
  "rebuffer834",
  # end of the removed gates
]
reason = "the old cones' gates and their buffers are removed because their registers take the resynthesized cones"

# modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/slv_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slv_cluster.sdc"]

# The cluster is placed twice on the chip, so its outline is held below the
# specification's bound.
[[goal]]
figure = "die_area_um2"
max = 120000

# No start cell moves, and the ECO adds at most twice the new cones: 146
# gates and no flop in the resynthesized netlist (build/eco2/cones/cones.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 292

# macros
[[macro]]
name = "slv_tile"
lef = "$tile_views/slv_tile.lef"
gds = "$tile/6_final.gds"
report = "build/signoff/slv_tile/report.json"
lib = { slow = "$tile_views/slv_tile_slow.lib", typical = "$tile_views/slv_tile_typ.lib", fast = "$tile_views/slv_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

# ports that the specification's budgets leave to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# The shift mode keeps the functional budgets, against the shift clocks.
[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pr_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The south trace stage and the event input register are clocked one tree
# level ahead of the other registers, so that the inputs' hold check does not
# need delay cells for the derates of two clock paths. Their port paths are
# still timed against their own arrivals.
[[timing.offset]]
name = ["u_trace_south.*", "u_event_dist.in_data*", "u_event_dist.in_valid*"]
reason = "input stages clocked one clock-tree level early for the hold of the trace and event inputs"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, into a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, into a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bank.request*"]
reason = "APB handshake request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge*", "u_core_regs.busy*"]
reason = "APB handshake acknowledge and busy back into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bank.hold_address*", "u_apb_bank.hold_write*"]
reason = "address and write data are held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data*", "u_core_regs.response_error*"]
reason = "read data and error are held until the synchronized acknowledge is seen"

# scan
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched through the tiles after the first placement; the stitch drives the tiles' scan inputs, which the tiles ignore while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches behind each tile's scan output"

# power, fed at the bump array of the power plan (40 um checkerboard, 16 um pads)
# on the M9 straps of each bump's net under its pad; the feed points are the
# output of flow/cluster/floorplan.py --sources
[power]
mode = "func"
workload = "test=workload +apb_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 19.23, 10.04], ["M9", 19.23, 16.04], ["M9", 19.23, 22.04], ["M9", 27.23, 10.04],
  ["M9", 27.23, 16.04], ["M9", 27.23, 22.04], ["M9", 99.23, 10.04], ["M9", 99.23, 16.04],
  ["M9", 99.23, 22.04], ["M9", 107.23, 10.04], ["M9", 107.23, 16.04], ["M9", 107.23, 22.04],
  ["M9", 179.23, 10.04], ["M9", 179.23, 16.04], ["M9", 179.23, 22.04], ["M9", 187.23, 10.04],
  ["M9", 187.23, 16.04], ["M9", 187.23, 22.04], ["M9", 259.23, 10.04], ["M9", 259.23, 16.04],
  ["M9", 259.23, 22.04], ["M9", 267.23, 10.04], ["M9", 267.23, 16.04], ["M9", 267.23, 22.04],
  ["M9", 339.23, 10.04], ["M9", 339.23, 16.04], ["M9", 339.23, 22.04], ["M9", 347.23, 10.04],
  ["M9", 347.23, 16.04], ["M9", 347.23, 22.04], ["M9", 419.23, 10.04], ["M9", 419.23, 16.04],
  ["M9", 419.23, 22.04], ["M9", 427.23, 10.04], ["M9", 427.23, 16.04], ["M9", 427.23, 22.04],
  ["M9", 499.23, 10.04], ["M9", 499.23, 16.04], ["M9", 499.23, 22.04], ["M9", 507.23, 10.04],
  ["M9", 507.23, 16.04], ["M9", 507.23, 22.04], ["M9", 579.23, 10.04], ["M9", 579.23, 16.04],
  ["M9", 579.23, 22.04], ["M9", 587.23, 10.04], ["M9", 587.23, 16.04], ["M9", 587.23, 22.04],
  ["M9", 59.23, 50.04], ["M9", 59.23, 56.04], ["M9", 59.23, 62.04], ["M9", 67.23, 50.04],
  ["M9", 67.23, 56.04], ["M9", 67.23, 62.04], ["M9", 139.23, 50.04], ["M9", 139.23, 56.04],
  ["M9", 139.23, 62.04], ["M9", 147.23, 50.04], ["M9", 147.23, 56.04], ["M9", 147.23, 62.04],
  ["M9", 219.23, 50.04], ["M9", 219.23, 56.04], ["M9", 219.23, 62.04], ["M9", 227.23, 50.04],
  ["M9", 227.23, 56.04], ["M9", 227.23, 62.04], ["M9", 299.23, 50.04], ["M9", 299.23, 56.04],
  ["M9", 299.23, 62.04], ["M9", 307.23, 50.04], ["M9", 307.23, 56.04], ["M9", 307.23, 62.04],
  ["M9", 379.23, 50.04], ["M9", 379.23, 56.04], ["M9", 379.23, 62.04], ["M9", 387.23, 50.04],
  ["M9", 387.23, 56.04], ["M9", 387.23, 62.04], ["M9", 459.23, 50.04], ["M9", 459.23, 56.04],
  ["M9", 459.23, 62.04], ["M9", 467.23, 50.04], ["M9", 467.23, 56.04], ["M9", 467.23, 62.04],
  ["M9", 539.23, 50.04], ["M9", 539.23, 56.04], ["M9", 539.23, 62.04], ["M9", 547.23, 50.04],
  ["M9", 547.23, 56.04], ["M9", 547.23, 62.04], ["M9", 19.23, 90.04], ["M9", 19.23, 96.04],
  ["M9", 19.23, 102.04], ["M9", 27.23, 90.04], ["M9", 27.23, 96.04], ["M9", 27.23, 102.04],
  ["M9", 99.23, 90.04], ["M9", 99.23, 96.04], ["M9", 99.23, 102.04], ["M9", 107.23, 90.04],
  ["M9", 107.23, 96.04], ["M9", 107.23, 102.04], ["M9", 179.23, 90.04], ["M9", 179.23, 96.04],
  ["M9", 179.23, 102.04], ["M9", 187.23, 90.04], ["M9", 187.23, 96.04], ["M9", 187.23, 102.04],
  ["M9", 259.23, 90.04], ["M9", 259.23, 96.04], ["M9", 259.23, 102.04], ["M9", 267.23, 90.04],
  ["M9", 267.23, 96.04], ["M9", 267.23, 102.04], ["M9", 339.23, 90.04], ["M9", 339.23, 96.04],
  ["M9", 339.23, 102.04], ["M9", 347.23, 90.04], ["M9", 347.23, 96.04], ["M9", 347.23, 102.04],
  ["M9", 419.23, 90.04], ["M9", 419.23, 96.04], ["M9", 419.23, 102.04], ["M9", 427.23, 90.04],
  ["M9", 427.23, 96.04], ["M9", 427.23, 102.04], ["M9", 499.23, 90.04], ["M9", 499.23, 96.04],
  ["M9", 499.23, 102.04], ["M9", 507.23, 90.04], ["M9", 507.23, 96.04], ["M9", 507.23, 102.04],
  ["M9", 579.23, 90.04], ["M9", 579.23, 96.04], ["M9", 579.23, 102.04], ["M9", 587.23, 90.04],
  ["M9", 587.23, 96.04], ["M9", 587.23, 102.04], ["M9", 59.23, 130.04], ["M9", 59.23, 136.04],
  ["M9", 59.23, 142.04], ["M9", 67.23, 130.04], ["M9", 67.23, 136.04], ["M9", 67.23, 142.04],
  ["M9", 139.23, 130.04], ["M9", 139.23, 136.04], ["M9", 139.23, 142.04], ["M9", 147.23, 130.04],
  ["M9", 147.23, 136.04], ["M9", 147.23, 142.04], ["M9", 219.23, 130.04], ["M9", 219.23, 136.04],
  ["M9", 219.23, 142.04], ["M9", 227.23, 130.04], ["M9", 227.23, 136.04], ["M9", 227.23, 142.04],
  ["M9", 299.23, 130.04], ["M9", 299.23, 136.04], ["M9", 299.23, 142.04], ["M9", 307.23, 130.04],
  ["M9", 307.23, 136.04], ["M9", 307.23, 142.04], ["M9", 379.23, 130.04], ["M9", 379.23, 136.04],
  ["M9", 379.23, 142.04], ["M9", 387.23, 130.04], ["M9", 387.23, 136.04], ["M9", 387.23, 142.04],
  ["M9", 459.23, 130.04], ["M9", 459.23, 136.04], ["M9", 459.23, 142.04], ["M9", 467.23, 130.04],
  ["M9", 467.23, 136.04], ["M9", 467.23, 142.04], ["M9", 539.23, 130.04], ["M9", 539.23, 136.04],
  ["M9", 539.23, 142.04], ["M9", 547.23, 130.04], ["M9", 547.23, 136.04], ["M9", 547.23, 142.04],
  ["M9", 19.23, 170.04], ["M9", 19.23, 176.04], ["M9", 19.23, 182.04], ["M9", 27.23, 170.04],
  ["M9", 27.23, 176.04], ["M9", 27.23, 182.04], ["M9", 99.23, 170.04], ["M9", 99.23, 176.04],
  ["M9", 99.23, 182.04], ["M9", 107.23, 170.04], ["M9", 107.23, 176.04], ["M9", 107.23, 182.04],
  ["M9", 179.23, 170.04], ["M9", 179.23, 176.04], ["M9", 179.23, 182.04], ["M9", 187.23, 170.04],
  ["M9", 187.23, 176.04], ["M9", 187.23, 182.04], ["M9", 259.23, 170.04], ["M9", 259.23, 176.04],
  ["M9", 259.23, 182.04], ["M9", 267.23, 170.04], ["M9", 267.23, 176.04], ["M9", 267.23, 182.04],
  ["M9", 339.23, 170.04], ["M9", 339.23, 176.04], ["M9", 339.23, 182.04], ["M9", 347.23, 170.04],
  ["M9", 347.23, 176.04], ["M9", 347.23, 182.04], ["M9", 419.23, 170.04], ["M9", 419.23, 176.04],
  ["M9", 419.23, 182.04], ["M9", 427.23, 170.04], ["M9", 427.23, 176.04], ["M9", 427.23, 182.04],
  ["M9", 499.23, 170.04], ["M9", 499.23, 176.04], ["M9", 499.23, 182.04], ["M9", 507.23, 170.04],
  ["M9", 507.23, 176.04], ["M9", 507.23, 182.04], ["M9", 579.23, 170.04], ["M9", 579.23, 176.04],
  ["M9", 579.23, 182.04], ["M9", 587.23, 170.04], ["M9", 587.23, 176.04], ["M9", 587.23, 182.04],
]
sources.VSS = [
  ["M9", 55.23, 10.04], ["M9", 55.23, 16.04], ["M9", 55.23, 22.04], ["M9", 63.23, 10.04],
  ["M9", 63.23, 16.04], ["M9", 63.23, 22.04], ["M9", 135.23, 10.04], ["M9", 135.23, 16.04],
  ["M9", 135.23, 22.04], ["M9", 143.23, 10.04], ["M9", 143.23, 16.04], ["M9", 143.23, 22.04],
  ["M9", 215.23, 10.04], ["M9", 215.23, 16.04], ["M9", 215.23, 22.04], ["M9", 223.23, 10.04],
  ["M9", 223.23, 16.04], ["M9", 223.23, 22.04], ["M9", 295.23, 10.04], ["M9", 295.23, 16.04],
  ["M9", 295.23, 22.04], ["M9", 303.23, 10.04], ["M9", 303.23, 16.04], ["M9", 303.23, 22.04],
  ["M9", 375.23, 10.04], ["M9", 375.23, 16.04], ["M9", 375.23, 22.04], ["M9", 383.23, 10.04],
  ["M9", 383.23, 16.04], ["M9", 383.23, 22.04], ["M9", 455.23, 10.04], ["M9", 455.23, 16.04],
  ["M9", 455.23, 22.04], ["M9", 463.23, 10.04], ["M9", 463.23, 16.04], ["M9", 463.23, 22.04],
  ["M9", 535.23, 10.04], ["M9", 535.23, 16.04], ["M9", 535.23, 22.04], ["M9", 543.23, 10.04],
  ["M9", 543.23, 16.04], ["M9", 543.23, 22.04], ["M9", 15.23, 50.04], ["M9", 15.23, 56.04],
  ["M9", 15.23, 62.04], ["M9", 23.23, 50.04], ["M9", 23.23, 56.04], ["M9", 23.23, 62.04],
  ["M9", 95.23, 50.04], ["M9", 95.23, 56.04], ["M9", 95.23, 62.04], ["M9", 103.23, 50.04],
  ["M9", 103.23, 56.04], ["M9", 103.23, 62.04], ["M9", 175.23, 50.04], ["M9", 175.23, 56.04],
  ["M9", 175.23, 62.04], ["M9", 183.23, 50.04], ["M9", 183.23, 56.04], ["M9", 183.23, 62.04],
  ["M9", 255.23, 50.04], ["M9", 255.23, 56.04], ["M9", 255.23, 62.04], ["M9", 263.23, 50.04],
  ["M9", 263.23, 56.04], ["M9", 263.23, 62.04], ["M9", 335.23, 50.04], ["M9", 335.23, 56.04],
  ["M9", 335.23, 62.04], ["M9", 343.23, 50.04], ["M9", 343.23, 56.04], ["M9", 343.23, 62.04],
  ["M9", 415.23, 50.04], ["M9", 415.23, 56.04], ["M9", 415.23, 62.04], ["M9", 423.23, 50.04],
  ["M9", 423.23, 56.04], ["M9", 423.23, 62.04], ["M9", 495.23, 50.04], ["M9", 495.23, 56.04],
  ["M9", 495.23, 62.04], ["M9", 503.23, 50.04], ["M9", 503.23, 56.04], ["M9", 503.23, 62.04],
  ["M9", 575.23, 50.04], ["M9", 575.23, 56.04], ["M9", 575.23, 62.04], ["M9", 583.23, 50.04],
  ["M9", 583.23, 56.04], ["M9", 583.23, 62.04], ["M9", 55.23, 90.04], ["M9", 55.23, 96.04],
  ["M9", 55.23, 102.04], ["M9", 63.23, 90.04], ["M9", 63.23, 96.04], ["M9", 63.23, 102.04],
  ["M9", 135.23, 90.04], ["M9", 135.23, 96.04], ["M9", 135.23, 102.04], ["M9", 143.23, 90.04],
  ["M9", 143.23, 96.04], ["M9", 143.23, 102.04], ["M9", 215.23, 90.04], ["M9", 215.23, 96.04],
  ["M9", 215.23, 102.04], ["M9", 223.23, 90.04], ["M9", 223.23, 96.04], ["M9", 223.23, 102.04],
  ["M9", 295.23, 90.04], ["M9", 295.23, 96.04], ["M9", 295.23, 102.04], ["M9", 303.23, 90.04],
  ["M9", 303.23, 96.04], ["M9", 303.23, 102.04], ["M9", 375.23, 90.04], ["M9", 375.23, 96.04],
  ["M9", 375.23, 102.04], ["M9", 383.23, 90.04], ["M9", 383.23, 96.04], ["M9", 383.23, 102.04],
  ["M9", 455.23, 90.04], ["M9", 455.23, 96.04], ["M9", 455.23, 102.04], ["M9", 463.23, 90.04],
  ["M9", 463.23, 96.04], ["M9", 463.23, 102.04], ["M9", 535.23, 90.04], ["M9", 535.23, 96.04],
  ["M9", 535.23, 102.04], ["M9", 543.23, 90.04], ["M9", 543.23, 96.04], ["M9", 543.23, 102.04],
  ["M9", 15.23, 130.04], ["M9", 15.23, 136.04], ["M9", 15.23, 142.04], ["M9", 23.23, 130.04],
  ["M9", 23.23, 136.04], ["M9", 23.23, 142.04], ["M9", 95.23, 130.04], ["M9", 95.23, 136.04],
  ["M9", 95.23, 142.04], ["M9", 103.23, 130.04], ["M9", 103.23, 136.04], ["M9", 103.23, 142.04],
  ["M9", 175.23, 130.04], ["M9", 175.23, 136.04], ["M9", 175.23, 142.04], ["M9", 183.23, 130.04],
  ["M9", 183.23, 136.04], ["M9", 183.23, 142.04], ["M9", 255.23, 130.04], ["M9", 255.23, 136.04],
  ["M9", 255.23, 142.04], ["M9", 263.23, 130.04], ["M9", 263.23, 136.04], ["M9", 263.23, 142.04],
  ["M9", 335.23, 130.04], ["M9", 335.23, 136.04], ["M9", 335.23, 142.04], ["M9", 343.23, 130.04],
  ["M9", 343.23, 136.04], ["M9", 343.23, 142.04], ["M9", 415.23, 130.04], ["M9", 415.23, 136.04],
  ["M9", 415.23, 142.04], ["M9", 423.23, 130.04], ["M9", 423.23, 136.04], ["M9", 423.23, 142.04],
  ["M9", 495.23, 130.04], ["M9", 495.23, 136.04], ["M9", 495.23, 142.04], ["M9", 503.23, 130.04],
  ["M9", 503.23, 136.04], ["M9", 503.23, 142.04], ["M9", 575.23, 130.04], ["M9", 575.23, 136.04],
  ["M9", 575.23, 142.04], ["M9", 583.23, 130.04], ["M9", 583.23, 136.04], ["M9", 583.23, 142.04],
  ["M9", 55.23, 170.04], ["M9", 55.23, 176.04], ["M9", 55.23, 182.04], ["M9", 63.23, 170.04],
  ["M9", 63.23, 176.04], ["M9", 63.23, 182.04], ["M9", 135.23, 170.04], ["M9", 135.23, 176.04],
  ["M9", 135.23, 182.04], ["M9", 143.23, 170.04], ["M9", 143.23, 176.04], ["M9", 143.23, 182.04],
  ["M9", 215.23, 170.04], ["M9", 215.23, 176.04], ["M9", 215.23, 182.04], ["M9", 223.23, 170.04],
  ["M9", 223.23, 176.04], ["M9", 223.23, 182.04], ["M9", 295.23, 170.04], ["M9", 295.23, 176.04],
  ["M9", 295.23, 182.04], ["M9", 303.23, 170.04], ["M9", 303.23, 176.04], ["M9", 303.23, 182.04],
  ["M9", 375.23, 170.04], ["M9", 375.23, 176.04], ["M9", 375.23, 182.04], ["M9", 383.23, 170.04],
  ["M9", 383.23, 176.04], ["M9", 383.23, 182.04], ["M9", 455.23, 170.04], ["M9", 455.23, 176.04],
  ["M9", 455.23, 182.04], ["M9", 463.23, 170.04], ["M9", 463.23, 176.04], ["M9", 463.23, 182.04],
  ["M9", 535.23, 170.04], ["M9", 535.23, 176.04], ["M9", 535.23, 182.04], ["M9", 543.23, 170.04],
  ["M9", 543.23, 176.04], ["M9", 543.23, 182.04],
]
