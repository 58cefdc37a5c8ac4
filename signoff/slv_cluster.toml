# slv_cluster sign-off
include = "signoff/slv_cluster.limits.toml"
design = "designs/slv_cluster.json"

[vars]
tile_views = "build/tile/orfs/results/asap7/slv_tile/base"

[files]
synth = "build/cluster/synth/slv_cluster.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

# modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/slv_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slv_cluster.sdc"]

# macros
[[macro]]
name = "slv_tile"
lef = "$tile_views/slv_tile.lef"
gds = "build/tile/6_final.gds"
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
[power]
mode = "func"
workload = "test=workload +apb_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 20.53, 13.86], ["M9", 20.53, 19.86], ["M9", 20.53, 25.86], ["M9", 100.53, 13.86],
  ["M9", 100.53, 19.86], ["M9", 100.53, 25.86], ["M9", 180.53, 13.86], ["M9", 180.53, 19.86],
  ["M9", 180.53, 25.86], ["M9", 260.53, 13.86], ["M9", 260.53, 19.86], ["M9", 260.53, 25.86],
  ["M9", 340.53, 13.86], ["M9", 340.53, 19.86], ["M9", 340.53, 25.86], ["M9", 420.53, 13.86],
  ["M9", 420.53, 19.86], ["M9", 420.53, 25.86], ["M9", 500.53, 13.86], ["M9", 500.53, 19.86],
  ["M9", 500.53, 25.86], ["M9", 580.53, 13.86], ["M9", 580.53, 19.86], ["M9", 580.53, 25.86],
  ["M9", 60.53, 53.86], ["M9", 60.53, 59.86], ["M9", 60.53, 65.86], ["M9", 140.53, 53.86],
  ["M9", 140.53, 59.86], ["M9", 140.53, 65.86], ["M9", 220.53, 53.86], ["M9", 220.53, 59.86],
  ["M9", 220.53, 65.86], ["M9", 300.53, 53.86], ["M9", 300.53, 59.86], ["M9", 300.53, 65.86],
  ["M9", 380.53, 53.86], ["M9", 380.53, 59.86], ["M9", 380.53, 65.86], ["M9", 460.53, 53.86],
  ["M9", 460.53, 59.86], ["M9", 460.53, 65.86], ["M9", 540.53, 53.86], ["M9", 540.53, 59.86],
  ["M9", 540.53, 65.86], ["M9", 620.53, 53.86], ["M9", 620.53, 59.86], ["M9", 620.53, 65.86],
  ["M9", 20.53, 93.86], ["M9", 20.53, 99.86], ["M9", 20.53, 105.86], ["M9", 100.53, 93.86],
  ["M9", 100.53, 99.86], ["M9", 100.53, 105.86], ["M9", 180.53, 93.86], ["M9", 180.53, 99.86],
  ["M9", 180.53, 105.86], ["M9", 260.53, 93.86], ["M9", 260.53, 99.86], ["M9", 260.53, 105.86],
  ["M9", 340.53, 93.86], ["M9", 340.53, 99.86], ["M9", 340.53, 105.86], ["M9", 420.53, 93.86],
  ["M9", 420.53, 99.86], ["M9", 420.53, 105.86], ["M9", 500.53, 93.86], ["M9", 500.53, 99.86],
  ["M9", 500.53, 105.86], ["M9", 580.53, 93.86], ["M9", 580.53, 99.86], ["M9", 580.53, 105.86],
  ["M9", 60.53, 133.86], ["M9", 60.53, 139.86], ["M9", 60.53, 145.86], ["M9", 140.53, 133.86],
  ["M9", 140.53, 139.86], ["M9", 140.53, 145.86], ["M9", 220.53, 133.86], ["M9", 220.53, 139.86],
  ["M9", 220.53, 145.86], ["M9", 300.53, 133.86], ["M9", 300.53, 139.86], ["M9", 300.53, 145.86],
  ["M9", 380.53, 133.86], ["M9", 380.53, 139.86], ["M9", 380.53, 145.86], ["M9", 460.53, 133.86],
  ["M9", 460.53, 139.86], ["M9", 460.53, 145.86], ["M9", 540.53, 133.86], ["M9", 540.53, 139.86],
  ["M9", 540.53, 145.86], ["M9", 620.53, 133.86], ["M9", 620.53, 139.86], ["M9", 620.53, 145.86],
  ["M9", 20.53, 173.86], ["M9", 20.53, 179.86], ["M9", 20.53, 185.86], ["M9", 100.53, 173.86],
  ["M9", 100.53, 179.86], ["M9", 100.53, 185.86], ["M9", 180.53, 173.86], ["M9", 180.53, 179.86],
  ["M9", 180.53, 185.86], ["M9", 260.53, 173.86], ["M9", 260.53, 179.86], ["M9", 260.53, 185.86],
  ["M9", 340.53, 173.86], ["M9", 340.53, 179.86], ["M9", 340.53, 185.86], ["M9", 420.53, 173.86],
  ["M9", 420.53, 179.86], ["M9", 420.53, 185.86], ["M9", 500.53, 173.86], ["M9", 500.53, 179.86],
  ["M9", 500.53, 185.86], ["M9", 580.53, 173.86], ["M9", 580.53, 179.86], ["M9", 580.53, 185.86],
]
sources.VSS = [
  ["M9", 68.53, 13.86], ["M9", 68.53, 19.86], ["M9", 68.53, 25.86], ["M9", 148.53, 13.86],
  ["M9", 148.53, 19.86], ["M9", 148.53, 25.86], ["M9", 228.53, 13.86], ["M9", 228.53, 19.86],
  ["M9", 228.53, 25.86], ["M9", 308.53, 13.86], ["M9", 308.53, 19.86], ["M9", 308.53, 25.86],
  ["M9", 388.53, 13.86], ["M9", 388.53, 19.86], ["M9", 388.53, 25.86], ["M9", 468.53, 13.86],
  ["M9", 468.53, 19.86], ["M9", 468.53, 25.86], ["M9", 548.53, 13.86], ["M9", 548.53, 19.86],
  ["M9", 548.53, 25.86], ["M9", 628.53, 13.86], ["M9", 628.53, 19.86], ["M9", 628.53, 25.86],
  ["M9", 28.53, 53.86], ["M9", 28.53, 59.86], ["M9", 28.53, 65.86], ["M9", 108.53, 53.86],
  ["M9", 108.53, 59.86], ["M9", 108.53, 65.86], ["M9", 188.53, 53.86], ["M9", 188.53, 59.86],
  ["M9", 188.53, 65.86], ["M9", 268.53, 53.86], ["M9", 268.53, 59.86], ["M9", 268.53, 65.86],
  ["M9", 348.53, 53.86], ["M9", 348.53, 59.86], ["M9", 348.53, 65.86], ["M9", 428.53, 53.86],
  ["M9", 428.53, 59.86], ["M9", 428.53, 65.86], ["M9", 508.53, 53.86], ["M9", 508.53, 59.86],
  ["M9", 508.53, 65.86], ["M9", 588.53, 53.86], ["M9", 588.53, 59.86], ["M9", 588.53, 65.86],
  ["M9", 68.53, 93.86], ["M9", 68.53, 99.86], ["M9", 68.53, 105.86], ["M9", 148.53, 93.86],
  ["M9", 148.53, 99.86], ["M9", 148.53, 105.86], ["M9", 228.53, 93.86], ["M9", 228.53, 99.86],
  ["M9", 228.53, 105.86], ["M9", 308.53, 93.86], ["M9", 308.53, 99.86], ["M9", 308.53, 105.86],
  ["M9", 388.53, 93.86], ["M9", 388.53, 99.86], ["M9", 388.53, 105.86], ["M9", 468.53, 93.86],
  ["M9", 468.53, 99.86], ["M9", 468.53, 105.86], ["M9", 548.53, 93.86], ["M9", 548.53, 99.86],
  ["M9", 548.53, 105.86], ["M9", 628.53, 93.86], ["M9", 628.53, 99.86], ["M9", 628.53, 105.86],
  ["M9", 28.53, 133.86], ["M9", 28.53, 139.86], ["M9", 28.53, 145.86], ["M9", 108.53, 133.86],
  ["M9", 108.53, 139.86], ["M9", 108.53, 145.86], ["M9", 188.53, 133.86], ["M9", 188.53, 139.86],
  ["M9", 188.53, 145.86], ["M9", 268.53, 133.86], ["M9", 268.53, 139.86], ["M9", 268.53, 145.86],
  ["M9", 348.53, 133.86], ["M9", 348.53, 139.86], ["M9", 348.53, 145.86], ["M9", 428.53, 133.86],
  ["M9", 428.53, 139.86], ["M9", 428.53, 145.86], ["M9", 508.53, 133.86], ["M9", 508.53, 139.86],
  ["M9", 508.53, 145.86], ["M9", 588.53, 133.86], ["M9", 588.53, 139.86], ["M9", 588.53, 145.86],
  ["M9", 68.53, 173.86], ["M9", 68.53, 179.86], ["M9", 68.53, 185.86], ["M9", 148.53, 173.86],
  ["M9", 148.53, 179.86], ["M9", 148.53, 185.86], ["M9", 228.53, 173.86], ["M9", 228.53, 179.86],
  ["M9", 228.53, 185.86], ["M9", 308.53, 173.86], ["M9", 308.53, 179.86], ["M9", 308.53, 185.86],
  ["M9", 388.53, 173.86], ["M9", 388.53, 179.86], ["M9", 388.53, 185.86], ["M9", 468.53, 173.86],
  ["M9", 468.53, 179.86], ["M9", 468.53, 185.86], ["M9", 548.53, 173.86], ["M9", 548.53, 179.86],
  ["M9", 548.53, 185.86], ["M9", 628.53, 173.86], ["M9", 628.53, 179.86], ["M9", 628.53, 185.86],
]
