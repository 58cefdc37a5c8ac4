# slv_cluster sign-off
include = "signoff/slv_cluster.limits.toml"
design = "designs/slv_cluster.json"

[vars]
tile = "build/tile"
tile_views = "build/tile/orfs/results/asap7/slv_tile/base"
cluster = "build/cluster"

[files]
synth = "$cluster/synth/slv_cluster.v"
def = "$cluster/6_final.def"
gds = "$cluster/6_final.gds"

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

# macros
[[macro]]
name = "slv_tile"
lef = "$tile_views/slv_tile.lef"
gds = "$tile/6_final.gds"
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

# The trace stages and the event input register are clocked one tree level
# ahead of the other registers, so that the inputs' hold check does not need
# delay cells for the derates of two clock paths. Their port paths are still
# timed against their own arrivals.
[[timing.offset]]
name = ["u_trace_south.*", "u_trace_north.*", "u_event_dist.in_data*", "u_event_dist.in_valid*"]
reason = "port stages clocked one clock-tree level early for the hold of the trace and event inputs"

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
  ["M9", 22.23, 8.61], ["M9", 22.23, 14.61], ["M9", 22.23, 20.61], ["M9", 30.23, 8.61],
  ["M9", 30.23, 14.61], ["M9", 30.23, 20.61], ["M9", 102.23, 8.61], ["M9", 102.23, 14.61],
  ["M9", 102.23, 20.61], ["M9", 110.23, 8.61], ["M9", 110.23, 14.61], ["M9", 110.23, 20.61],
  ["M9", 182.23, 8.61], ["M9", 182.23, 14.61], ["M9", 182.23, 20.61], ["M9", 190.23, 8.61],
  ["M9", 190.23, 14.61], ["M9", 190.23, 20.61], ["M9", 262.23, 8.61], ["M9", 262.23, 14.61],
  ["M9", 262.23, 20.61], ["M9", 270.23, 8.61], ["M9", 270.23, 14.61], ["M9", 270.23, 20.61],
  ["M9", 342.23, 8.61], ["M9", 342.23, 14.61], ["M9", 342.23, 20.61], ["M9", 350.23, 8.61],
  ["M9", 350.23, 14.61], ["M9", 350.23, 20.61], ["M9", 422.23, 8.61], ["M9", 422.23, 14.61],
  ["M9", 422.23, 20.61], ["M9", 430.23, 8.61], ["M9", 430.23, 14.61], ["M9", 430.23, 20.61],
  ["M9", 502.23, 8.61], ["M9", 502.23, 14.61], ["M9", 502.23, 20.61], ["M9", 510.23, 8.61],
  ["M9", 510.23, 14.61], ["M9", 510.23, 20.61], ["M9", 582.23, 8.61], ["M9", 582.23, 14.61],
  ["M9", 582.23, 20.61], ["M9", 590.23, 8.61], ["M9", 590.23, 14.61], ["M9", 590.23, 20.61],
  ["M9", 62.23, 48.61], ["M9", 62.23, 54.61], ["M9", 62.23, 60.61], ["M9", 70.23, 48.61],
  ["M9", 70.23, 54.61], ["M9", 70.23, 60.61], ["M9", 142.23, 48.61], ["M9", 142.23, 54.61],
  ["M9", 142.23, 60.61], ["M9", 150.23, 48.61], ["M9", 150.23, 54.61], ["M9", 150.23, 60.61],
  ["M9", 222.23, 48.61], ["M9", 222.23, 54.61], ["M9", 222.23, 60.61], ["M9", 230.23, 48.61],
  ["M9", 230.23, 54.61], ["M9", 230.23, 60.61], ["M9", 302.23, 48.61], ["M9", 302.23, 54.61],
  ["M9", 302.23, 60.61], ["M9", 310.23, 48.61], ["M9", 310.23, 54.61], ["M9", 310.23, 60.61],
  ["M9", 382.23, 48.61], ["M9", 382.23, 54.61], ["M9", 382.23, 60.61], ["M9", 390.23, 48.61],
  ["M9", 390.23, 54.61], ["M9", 390.23, 60.61], ["M9", 462.23, 48.61], ["M9", 462.23, 54.61],
  ["M9", 462.23, 60.61], ["M9", 470.23, 48.61], ["M9", 470.23, 54.61], ["M9", 470.23, 60.61],
  ["M9", 542.23, 48.61], ["M9", 542.23, 54.61], ["M9", 542.23, 60.61], ["M9", 550.23, 48.61],
  ["M9", 550.23, 54.61], ["M9", 550.23, 60.61], ["M9", 22.23, 88.61], ["M9", 22.23, 94.61],
  ["M9", 22.23, 100.61], ["M9", 30.23, 88.61], ["M9", 30.23, 94.61], ["M9", 30.23, 100.61],
  ["M9", 102.23, 88.61], ["M9", 102.23, 94.61], ["M9", 102.23, 100.61], ["M9", 110.23, 88.61],
  ["M9", 110.23, 94.61], ["M9", 110.23, 100.61], ["M9", 182.23, 88.61], ["M9", 182.23, 94.61],
  ["M9", 182.23, 100.61], ["M9", 190.23, 88.61], ["M9", 190.23, 94.61], ["M9", 190.23, 100.61],
  ["M9", 262.23, 88.61], ["M9", 262.23, 94.61], ["M9", 262.23, 100.61], ["M9", 270.23, 88.61],
  ["M9", 270.23, 94.61], ["M9", 270.23, 100.61], ["M9", 342.23, 88.61], ["M9", 342.23, 94.61],
  ["M9", 342.23, 100.61], ["M9", 350.23, 88.61], ["M9", 350.23, 94.61], ["M9", 350.23, 100.61],
  ["M9", 422.23, 88.61], ["M9", 422.23, 94.61], ["M9", 422.23, 100.61], ["M9", 430.23, 88.61],
  ["M9", 430.23, 94.61], ["M9", 430.23, 100.61], ["M9", 502.23, 88.61], ["M9", 502.23, 94.61],
  ["M9", 502.23, 100.61], ["M9", 510.23, 88.61], ["M9", 510.23, 94.61], ["M9", 510.23, 100.61],
  ["M9", 582.23, 88.61], ["M9", 582.23, 94.61], ["M9", 582.23, 100.61], ["M9", 590.23, 88.61],
  ["M9", 590.23, 94.61], ["M9", 590.23, 100.61], ["M9", 62.23, 128.61], ["M9", 62.23, 134.61],
  ["M9", 62.23, 140.61], ["M9", 70.23, 128.61], ["M9", 70.23, 134.61], ["M9", 70.23, 140.61],
  ["M9", 142.23, 128.61], ["M9", 142.23, 134.61], ["M9", 142.23, 140.61], ["M9", 150.23, 128.61],
  ["M9", 150.23, 134.61], ["M9", 150.23, 140.61], ["M9", 222.23, 128.61], ["M9", 222.23, 134.61],
  ["M9", 222.23, 140.61], ["M9", 230.23, 128.61], ["M9", 230.23, 134.61], ["M9", 230.23, 140.61],
  ["M9", 302.23, 128.61], ["M9", 302.23, 134.61], ["M9", 302.23, 140.61], ["M9", 310.23, 128.61],
  ["M9", 310.23, 134.61], ["M9", 310.23, 140.61], ["M9", 382.23, 128.61], ["M9", 382.23, 134.61],
  ["M9", 382.23, 140.61], ["M9", 390.23, 128.61], ["M9", 390.23, 134.61], ["M9", 390.23, 140.61],
  ["M9", 462.23, 128.61], ["M9", 462.23, 134.61], ["M9", 462.23, 140.61], ["M9", 470.23, 128.61],
  ["M9", 470.23, 134.61], ["M9", 470.23, 140.61], ["M9", 542.23, 128.61], ["M9", 542.23, 134.61],
  ["M9", 542.23, 140.61], ["M9", 550.23, 128.61], ["M9", 550.23, 134.61], ["M9", 550.23, 140.61],
  ["M9", 22.23, 168.61], ["M9", 22.23, 174.61], ["M9", 22.23, 180.61], ["M9", 30.23, 168.61],
  ["M9", 30.23, 174.61], ["M9", 30.23, 180.61], ["M9", 102.23, 168.61], ["M9", 102.23, 174.61],
  ["M9", 102.23, 180.61], ["M9", 110.23, 168.61], ["M9", 110.23, 174.61], ["M9", 110.23, 180.61],
  ["M9", 182.23, 168.61], ["M9", 182.23, 174.61], ["M9", 182.23, 180.61], ["M9", 190.23, 168.61],
  ["M9", 190.23, 174.61], ["M9", 190.23, 180.61], ["M9", 262.23, 168.61], ["M9", 262.23, 174.61],
  ["M9", 262.23, 180.61], ["M9", 270.23, 168.61], ["M9", 270.23, 174.61], ["M9", 270.23, 180.61],
  ["M9", 342.23, 168.61], ["M9", 342.23, 174.61], ["M9", 342.23, 180.61], ["M9", 350.23, 168.61],
  ["M9", 350.23, 174.61], ["M9", 350.23, 180.61], ["M9", 422.23, 168.61], ["M9", 422.23, 174.61],
  ["M9", 422.23, 180.61], ["M9", 430.23, 168.61], ["M9", 430.23, 174.61], ["M9", 430.23, 180.61],
  ["M9", 502.23, 168.61], ["M9", 502.23, 174.61], ["M9", 502.23, 180.61], ["M9", 510.23, 168.61],
  ["M9", 510.23, 174.61], ["M9", 510.23, 180.61], ["M9", 582.23, 168.61], ["M9", 582.23, 174.61],
  ["M9", 582.23, 180.61], ["M9", 590.23, 168.61], ["M9", 590.23, 174.61], ["M9", 590.23, 180.61],
]
sources.VSS = [
  ["M9", 58.23, 8.61], ["M9", 58.23, 14.61], ["M9", 58.23, 20.61], ["M9", 66.23, 8.61],
  ["M9", 66.23, 14.61], ["M9", 66.23, 20.61], ["M9", 138.23, 8.61], ["M9", 138.23, 14.61],
  ["M9", 138.23, 20.61], ["M9", 146.23, 8.61], ["M9", 146.23, 14.61], ["M9", 146.23, 20.61],
  ["M9", 218.23, 8.61], ["M9", 218.23, 14.61], ["M9", 218.23, 20.61], ["M9", 226.23, 8.61],
  ["M9", 226.23, 14.61], ["M9", 226.23, 20.61], ["M9", 298.23, 8.61], ["M9", 298.23, 14.61],
  ["M9", 298.23, 20.61], ["M9", 306.23, 8.61], ["M9", 306.23, 14.61], ["M9", 306.23, 20.61],
  ["M9", 378.23, 8.61], ["M9", 378.23, 14.61], ["M9", 378.23, 20.61], ["M9", 386.23, 8.61],
  ["M9", 386.23, 14.61], ["M9", 386.23, 20.61], ["M9", 458.23, 8.61], ["M9", 458.23, 14.61],
  ["M9", 458.23, 20.61], ["M9", 466.23, 8.61], ["M9", 466.23, 14.61], ["M9", 466.23, 20.61],
  ["M9", 538.23, 8.61], ["M9", 538.23, 14.61], ["M9", 538.23, 20.61], ["M9", 546.23, 8.61],
  ["M9", 546.23, 14.61], ["M9", 546.23, 20.61], ["M9", 18.23, 48.61], ["M9", 18.23, 54.61],
  ["M9", 18.23, 60.61], ["M9", 26.23, 48.61], ["M9", 26.23, 54.61], ["M9", 26.23, 60.61],
  ["M9", 98.23, 48.61], ["M9", 98.23, 54.61], ["M9", 98.23, 60.61], ["M9", 106.23, 48.61],
  ["M9", 106.23, 54.61], ["M9", 106.23, 60.61], ["M9", 178.23, 48.61], ["M9", 178.23, 54.61],
  ["M9", 178.23, 60.61], ["M9", 186.23, 48.61], ["M9", 186.23, 54.61], ["M9", 186.23, 60.61],
  ["M9", 258.23, 48.61], ["M9", 258.23, 54.61], ["M9", 258.23, 60.61], ["M9", 266.23, 48.61],
  ["M9", 266.23, 54.61], ["M9", 266.23, 60.61], ["M9", 338.23, 48.61], ["M9", 338.23, 54.61],
  ["M9", 338.23, 60.61], ["M9", 346.23, 48.61], ["M9", 346.23, 54.61], ["M9", 346.23, 60.61],
  ["M9", 418.23, 48.61], ["M9", 418.23, 54.61], ["M9", 418.23, 60.61], ["M9", 426.23, 48.61],
  ["M9", 426.23, 54.61], ["M9", 426.23, 60.61], ["M9", 498.23, 48.61], ["M9", 498.23, 54.61],
  ["M9", 498.23, 60.61], ["M9", 506.23, 48.61], ["M9", 506.23, 54.61], ["M9", 506.23, 60.61],
  ["M9", 578.23, 48.61], ["M9", 578.23, 54.61], ["M9", 578.23, 60.61], ["M9", 586.23, 48.61],
  ["M9", 586.23, 54.61], ["M9", 586.23, 60.61], ["M9", 58.23, 88.61], ["M9", 58.23, 94.61],
  ["M9", 58.23, 100.61], ["M9", 66.23, 88.61], ["M9", 66.23, 94.61], ["M9", 66.23, 100.61],
  ["M9", 138.23, 88.61], ["M9", 138.23, 94.61], ["M9", 138.23, 100.61], ["M9", 146.23, 88.61],
  ["M9", 146.23, 94.61], ["M9", 146.23, 100.61], ["M9", 218.23, 88.61], ["M9", 218.23, 94.61],
  ["M9", 218.23, 100.61], ["M9", 226.23, 88.61], ["M9", 226.23, 94.61], ["M9", 226.23, 100.61],
  ["M9", 298.23, 88.61], ["M9", 298.23, 94.61], ["M9", 298.23, 100.61], ["M9", 306.23, 88.61],
  ["M9", 306.23, 94.61], ["M9", 306.23, 100.61], ["M9", 378.23, 88.61], ["M9", 378.23, 94.61],
  ["M9", 378.23, 100.61], ["M9", 386.23, 88.61], ["M9", 386.23, 94.61], ["M9", 386.23, 100.61],
  ["M9", 458.23, 88.61], ["M9", 458.23, 94.61], ["M9", 458.23, 100.61], ["M9", 466.23, 88.61],
  ["M9", 466.23, 94.61], ["M9", 466.23, 100.61], ["M9", 538.23, 88.61], ["M9", 538.23, 94.61],
  ["M9", 538.23, 100.61], ["M9", 546.23, 88.61], ["M9", 546.23, 94.61], ["M9", 546.23, 100.61],
  ["M9", 18.23, 128.61], ["M9", 18.23, 134.61], ["M9", 18.23, 140.61], ["M9", 26.23, 128.61],
  ["M9", 26.23, 134.61], ["M9", 26.23, 140.61], ["M9", 98.23, 128.61], ["M9", 98.23, 134.61],
  ["M9", 98.23, 140.61], ["M9", 106.23, 128.61], ["M9", 106.23, 134.61], ["M9", 106.23, 140.61],
  ["M9", 178.23, 128.61], ["M9", 178.23, 134.61], ["M9", 178.23, 140.61], ["M9", 186.23, 128.61],
  ["M9", 186.23, 134.61], ["M9", 186.23, 140.61], ["M9", 258.23, 128.61], ["M9", 258.23, 134.61],
  ["M9", 258.23, 140.61], ["M9", 266.23, 128.61], ["M9", 266.23, 134.61], ["M9", 266.23, 140.61],
  ["M9", 338.23, 128.61], ["M9", 338.23, 134.61], ["M9", 338.23, 140.61], ["M9", 346.23, 128.61],
  ["M9", 346.23, 134.61], ["M9", 346.23, 140.61], ["M9", 418.23, 128.61], ["M9", 418.23, 134.61],
  ["M9", 418.23, 140.61], ["M9", 426.23, 128.61], ["M9", 426.23, 134.61], ["M9", 426.23, 140.61],
  ["M9", 498.23, 128.61], ["M9", 498.23, 134.61], ["M9", 498.23, 140.61], ["M9", 506.23, 128.61],
  ["M9", 506.23, 134.61], ["M9", 506.23, 140.61], ["M9", 578.23, 128.61], ["M9", 578.23, 134.61],
  ["M9", 578.23, 140.61], ["M9", 586.23, 128.61], ["M9", 586.23, 134.61], ["M9", 586.23, 140.61],
  ["M9", 58.23, 168.61], ["M9", 58.23, 174.61], ["M9", 58.23, 180.61], ["M9", 66.23, 168.61],
  ["M9", 66.23, 174.61], ["M9", 66.23, 180.61], ["M9", 138.23, 168.61], ["M9", 138.23, 174.61],
  ["M9", 138.23, 180.61], ["M9", 146.23, 168.61], ["M9", 146.23, 174.61], ["M9", 146.23, 180.61],
  ["M9", 218.23, 168.61], ["M9", 218.23, 174.61], ["M9", 218.23, 180.61], ["M9", 226.23, 168.61],
  ["M9", 226.23, 174.61], ["M9", 226.23, 180.61], ["M9", 298.23, 168.61], ["M9", 298.23, 174.61],
  ["M9", 298.23, 180.61], ["M9", 306.23, 168.61], ["M9", 306.23, 174.61], ["M9", 306.23, 180.61],
  ["M9", 378.23, 168.61], ["M9", 378.23, 174.61], ["M9", 378.23, 180.61], ["M9", 386.23, 168.61],
  ["M9", 386.23, 174.61], ["M9", 386.23, 180.61], ["M9", 458.23, 168.61], ["M9", 458.23, 174.61],
  ["M9", 458.23, 180.61], ["M9", 466.23, 168.61], ["M9", 466.23, 174.61], ["M9", 466.23, 180.61],
  ["M9", 538.23, 168.61], ["M9", 538.23, 174.61], ["M9", 538.23, 180.61], ["M9", 546.23, 168.61],
  ["M9", 546.23, 174.61], ["M9", 546.23, 180.61],
]
