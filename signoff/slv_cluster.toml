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
  ["M9", 21.53, 13.86], ["M9", 21.53, 19.86], ["M9", 21.53, 25.86], ["M9", 101.53, 13.86],
  ["M9", 101.53, 19.86], ["M9", 101.53, 25.86], ["M9", 181.53, 13.86], ["M9", 181.53, 19.86],
  ["M9", 181.53, 25.86], ["M9", 261.53, 13.86], ["M9", 261.53, 19.86], ["M9", 261.53, 25.86],
  ["M9", 341.53, 13.86], ["M9", 341.53, 19.86], ["M9", 341.53, 25.86], ["M9", 421.53, 13.86],
  ["M9", 421.53, 19.86], ["M9", 421.53, 25.86], ["M9", 501.53, 13.86], ["M9", 501.53, 19.86],
  ["M9", 501.53, 25.86], ["M9", 581.53, 13.86], ["M9", 581.53, 19.86], ["M9", 581.53, 25.86],
  ["M9", 61.53, 53.86], ["M9", 61.53, 59.86], ["M9", 61.53, 65.86], ["M9", 141.53, 53.86],
  ["M9", 141.53, 59.86], ["M9", 141.53, 65.86], ["M9", 221.53, 53.86], ["M9", 221.53, 59.86],
  ["M9", 221.53, 65.86], ["M9", 301.53, 53.86], ["M9", 301.53, 59.86], ["M9", 301.53, 65.86],
  ["M9", 381.53, 53.86], ["M9", 381.53, 59.86], ["M9", 381.53, 65.86], ["M9", 461.53, 53.86],
  ["M9", 461.53, 59.86], ["M9", 461.53, 65.86], ["M9", 541.53, 53.86], ["M9", 541.53, 59.86],
  ["M9", 541.53, 65.86], ["M9", 621.53, 53.86], ["M9", 621.53, 59.86], ["M9", 621.53, 65.86],
  ["M9", 21.53, 93.86], ["M9", 21.53, 99.86], ["M9", 21.53, 105.86], ["M9", 101.53, 93.86],
  ["M9", 101.53, 99.86], ["M9", 101.53, 105.86], ["M9", 181.53, 93.86], ["M9", 181.53, 99.86],
  ["M9", 181.53, 105.86], ["M9", 261.53, 93.86], ["M9", 261.53, 99.86], ["M9", 261.53, 105.86],
  ["M9", 341.53, 93.86], ["M9", 341.53, 99.86], ["M9", 341.53, 105.86], ["M9", 421.53, 93.86],
  ["M9", 421.53, 99.86], ["M9", 421.53, 105.86], ["M9", 501.53, 93.86], ["M9", 501.53, 99.86],
  ["M9", 501.53, 105.86], ["M9", 581.53, 93.86], ["M9", 581.53, 99.86], ["M9", 581.53, 105.86],
  ["M9", 61.53, 133.86], ["M9", 61.53, 139.86], ["M9", 61.53, 145.86], ["M9", 141.53, 133.86],
  ["M9", 141.53, 139.86], ["M9", 141.53, 145.86], ["M9", 221.53, 133.86], ["M9", 221.53, 139.86],
  ["M9", 221.53, 145.86], ["M9", 301.53, 133.86], ["M9", 301.53, 139.86], ["M9", 301.53, 145.86],
  ["M9", 381.53, 133.86], ["M9", 381.53, 139.86], ["M9", 381.53, 145.86], ["M9", 461.53, 133.86],
  ["M9", 461.53, 139.86], ["M9", 461.53, 145.86], ["M9", 541.53, 133.86], ["M9", 541.53, 139.86],
  ["M9", 541.53, 145.86], ["M9", 621.53, 133.86], ["M9", 621.53, 139.86], ["M9", 621.53, 145.86],
  ["M9", 21.53, 173.86], ["M9", 21.53, 179.86], ["M9", 21.53, 185.86], ["M9", 101.53, 173.86],
  ["M9", 101.53, 179.86], ["M9", 101.53, 185.86], ["M9", 181.53, 173.86], ["M9", 181.53, 179.86],
  ["M9", 181.53, 185.86], ["M9", 261.53, 173.86], ["M9", 261.53, 179.86], ["M9", 261.53, 185.86],
  ["M9", 341.53, 173.86], ["M9", 341.53, 179.86], ["M9", 341.53, 185.86], ["M9", 421.53, 173.86],
  ["M9", 421.53, 179.86], ["M9", 421.53, 185.86], ["M9", 501.53, 173.86], ["M9", 501.53, 179.86],
  ["M9", 501.53, 185.86], ["M9", 581.53, 173.86], ["M9", 581.53, 179.86], ["M9", 581.53, 185.86],
]
sources.VSS = [
  ["M9", 67.53, 13.86], ["M9", 67.53, 19.86], ["M9", 67.53, 25.86], ["M9", 147.53, 13.86],
  ["M9", 147.53, 19.86], ["M9", 147.53, 25.86], ["M9", 227.53, 13.86], ["M9", 227.53, 19.86],
  ["M9", 227.53, 25.86], ["M9", 307.53, 13.86], ["M9", 307.53, 19.86], ["M9", 307.53, 25.86],
  ["M9", 387.53, 13.86], ["M9", 387.53, 19.86], ["M9", 387.53, 25.86], ["M9", 467.53, 13.86],
  ["M9", 467.53, 19.86], ["M9", 467.53, 25.86], ["M9", 547.53, 13.86], ["M9", 547.53, 19.86],
  ["M9", 547.53, 25.86], ["M9", 627.53, 13.86], ["M9", 627.53, 19.86], ["M9", 627.53, 25.86],
  ["M9", 27.53, 53.86], ["M9", 27.53, 59.86], ["M9", 27.53, 65.86], ["M9", 107.53, 53.86],
  ["M9", 107.53, 59.86], ["M9", 107.53, 65.86], ["M9", 187.53, 53.86], ["M9", 187.53, 59.86],
  ["M9", 187.53, 65.86], ["M9", 267.53, 53.86], ["M9", 267.53, 59.86], ["M9", 267.53, 65.86],
  ["M9", 347.53, 53.86], ["M9", 347.53, 59.86], ["M9", 347.53, 65.86], ["M9", 427.53, 53.86],
  ["M9", 427.53, 59.86], ["M9", 427.53, 65.86], ["M9", 507.53, 53.86], ["M9", 507.53, 59.86],
  ["M9", 507.53, 65.86], ["M9", 587.53, 53.86], ["M9", 587.53, 59.86], ["M9", 587.53, 65.86],
  ["M9", 67.53, 93.86], ["M9", 67.53, 99.86], ["M9", 67.53, 105.86], ["M9", 147.53, 93.86],
  ["M9", 147.53, 99.86], ["M9", 147.53, 105.86], ["M9", 227.53, 93.86], ["M9", 227.53, 99.86],
  ["M9", 227.53, 105.86], ["M9", 307.53, 93.86], ["M9", 307.53, 99.86], ["M9", 307.53, 105.86],
  ["M9", 387.53, 93.86], ["M9", 387.53, 99.86], ["M9", 387.53, 105.86], ["M9", 467.53, 93.86],
  ["M9", 467.53, 99.86], ["M9", 467.53, 105.86], ["M9", 547.53, 93.86], ["M9", 547.53, 99.86],
  ["M9", 547.53, 105.86], ["M9", 627.53, 93.86], ["M9", 627.53, 99.86], ["M9", 627.53, 105.86],
  ["M9", 27.53, 133.86], ["M9", 27.53, 139.86], ["M9", 27.53, 145.86], ["M9", 107.53, 133.86],
  ["M9", 107.53, 139.86], ["M9", 107.53, 145.86], ["M9", 187.53, 133.86], ["M9", 187.53, 139.86],
  ["M9", 187.53, 145.86], ["M9", 267.53, 133.86], ["M9", 267.53, 139.86], ["M9", 267.53, 145.86],
  ["M9", 347.53, 133.86], ["M9", 347.53, 139.86], ["M9", 347.53, 145.86], ["M9", 427.53, 133.86],
  ["M9", 427.53, 139.86], ["M9", 427.53, 145.86], ["M9", 507.53, 133.86], ["M9", 507.53, 139.86],
  ["M9", 507.53, 145.86], ["M9", 587.53, 133.86], ["M9", 587.53, 139.86], ["M9", 587.53, 145.86],
  ["M9", 67.53, 173.86], ["M9", 67.53, 179.86], ["M9", 67.53, 185.86], ["M9", 147.53, 173.86],
  ["M9", 147.53, 179.86], ["M9", 147.53, 185.86], ["M9", 227.53, 173.86], ["M9", 227.53, 179.86],
  ["M9", 227.53, 185.86], ["M9", 307.53, 173.86], ["M9", 307.53, 179.86], ["M9", 307.53, 185.86],
  ["M9", 387.53, 173.86], ["M9", 387.53, 179.86], ["M9", 387.53, 185.86], ["M9", 467.53, 173.86],
  ["M9", 467.53, 179.86], ["M9", 467.53, 185.86], ["M9", 547.53, 173.86], ["M9", 547.53, 179.86],
  ["M9", 547.53, 185.86], ["M9", 627.53, 173.86], ["M9", 627.53, 179.86], ["M9", 627.53, 185.86],
]
