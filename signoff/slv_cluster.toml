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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched through the tiles after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches behind each tile's scan output"

# power, fed at the bump array of the power plan (40 um checkerboard, 16 um pads)
[power]
mode = "func"
sources.VDD = [
  ["M9", 19.56, 13.59], ["M9", 19.56, 19.59], ["M9", 19.56, 25.59], ["M9", 99.56, 13.59],
  ["M9", 99.56, 19.59], ["M9", 99.56, 25.59], ["M9", 179.56, 13.59], ["M9", 179.56, 19.59],
  ["M9", 179.56, 25.59], ["M9", 259.56, 13.59], ["M9", 259.56, 19.59], ["M9", 259.56, 25.59],
  ["M9", 339.56, 13.59], ["M9", 339.56, 19.59], ["M9", 339.56, 25.59], ["M9", 419.56, 13.59],
  ["M9", 419.56, 19.59], ["M9", 419.56, 25.59], ["M9", 499.56, 13.59], ["M9", 499.56, 19.59],
  ["M9", 499.56, 25.59], ["M9", 579.56, 13.59], ["M9", 579.56, 19.59], ["M9", 579.56, 25.59],
  ["M9", 59.56, 53.59], ["M9", 59.56, 59.59], ["M9", 59.56, 65.59], ["M9", 139.56, 53.59],
  ["M9", 139.56, 59.59], ["M9", 139.56, 65.59], ["M9", 219.56, 53.59], ["M9", 219.56, 59.59],
  ["M9", 219.56, 65.59], ["M9", 299.56, 53.59], ["M9", 299.56, 59.59], ["M9", 299.56, 65.59],
  ["M9", 379.56, 53.59], ["M9", 379.56, 59.59], ["M9", 379.56, 65.59], ["M9", 459.56, 53.59],
  ["M9", 459.56, 59.59], ["M9", 459.56, 65.59], ["M9", 539.56, 53.59], ["M9", 539.56, 59.59],
  ["M9", 539.56, 65.59], ["M9", 619.56, 53.59], ["M9", 619.56, 59.59], ["M9", 619.56, 65.59],
  ["M9", 19.56, 93.59], ["M9", 19.56, 99.59], ["M9", 19.56, 105.59], ["M9", 99.56, 93.59],
  ["M9", 99.56, 99.59], ["M9", 99.56, 105.59], ["M9", 179.56, 93.59], ["M9", 179.56, 99.59],
  ["M9", 179.56, 105.59], ["M9", 259.56, 93.59], ["M9", 259.56, 99.59], ["M9", 259.56, 105.59],
  ["M9", 339.56, 93.59], ["M9", 339.56, 99.59], ["M9", 339.56, 105.59], ["M9", 419.56, 93.59],
  ["M9", 419.56, 99.59], ["M9", 419.56, 105.59], ["M9", 499.56, 93.59], ["M9", 499.56, 99.59],
  ["M9", 499.56, 105.59], ["M9", 579.56, 93.59], ["M9", 579.56, 99.59], ["M9", 579.56, 105.59],
  ["M9", 59.56, 133.59], ["M9", 59.56, 139.59], ["M9", 59.56, 145.59], ["M9", 139.56, 133.59],
  ["M9", 139.56, 139.59], ["M9", 139.56, 145.59], ["M9", 219.56, 133.59], ["M9", 219.56, 139.59],
  ["M9", 219.56, 145.59], ["M9", 299.56, 133.59], ["M9", 299.56, 139.59], ["M9", 299.56, 145.59],
  ["M9", 379.56, 133.59], ["M9", 379.56, 139.59], ["M9", 379.56, 145.59], ["M9", 459.56, 133.59],
  ["M9", 459.56, 139.59], ["M9", 459.56, 145.59], ["M9", 539.56, 133.59], ["M9", 539.56, 139.59],
  ["M9", 539.56, 145.59], ["M9", 619.56, 133.59], ["M9", 619.56, 139.59], ["M9", 619.56, 145.59],
  ["M9", 19.56, 173.59], ["M9", 19.56, 179.59], ["M9", 19.56, 185.59], ["M9", 99.56, 173.59],
  ["M9", 99.56, 179.59], ["M9", 99.56, 185.59], ["M9", 179.56, 173.59], ["M9", 179.56, 179.59],
  ["M9", 179.56, 185.59], ["M9", 259.56, 173.59], ["M9", 259.56, 179.59], ["M9", 259.56, 185.59],
  ["M9", 339.56, 173.59], ["M9", 339.56, 179.59], ["M9", 339.56, 185.59], ["M9", 419.56, 173.59],
  ["M9", 419.56, 179.59], ["M9", 419.56, 185.59], ["M9", 499.56, 173.59], ["M9", 499.56, 179.59],
  ["M9", 499.56, 185.59], ["M9", 579.56, 173.59], ["M9", 579.56, 179.59], ["M9", 579.56, 185.59],
]
sources.VSS = [
  ["M9", 67.56, 13.59], ["M9", 67.56, 19.59], ["M9", 67.56, 25.59], ["M9", 147.56, 13.59],
  ["M9", 147.56, 19.59], ["M9", 147.56, 25.59], ["M9", 227.56, 13.59], ["M9", 227.56, 19.59],
  ["M9", 227.56, 25.59], ["M9", 307.56, 13.59], ["M9", 307.56, 19.59], ["M9", 307.56, 25.59],
  ["M9", 387.56, 13.59], ["M9", 387.56, 19.59], ["M9", 387.56, 25.59], ["M9", 467.56, 13.59],
  ["M9", 467.56, 19.59], ["M9", 467.56, 25.59], ["M9", 547.56, 13.59], ["M9", 547.56, 19.59],
  ["M9", 547.56, 25.59], ["M9", 627.56, 13.59], ["M9", 627.56, 19.59], ["M9", 627.56, 25.59],
  ["M9", 27.56, 53.59], ["M9", 27.56, 59.59], ["M9", 27.56, 65.59], ["M9", 107.56, 53.59],
  ["M9", 107.56, 59.59], ["M9", 107.56, 65.59], ["M9", 187.56, 53.59], ["M9", 187.56, 59.59],
  ["M9", 187.56, 65.59], ["M9", 267.56, 53.59], ["M9", 267.56, 59.59], ["M9", 267.56, 65.59],
  ["M9", 347.56, 53.59], ["M9", 347.56, 59.59], ["M9", 347.56, 65.59], ["M9", 427.56, 53.59],
  ["M9", 427.56, 59.59], ["M9", 427.56, 65.59], ["M9", 507.56, 53.59], ["M9", 507.56, 59.59],
  ["M9", 507.56, 65.59], ["M9", 587.56, 53.59], ["M9", 587.56, 59.59], ["M9", 587.56, 65.59],
  ["M9", 67.56, 93.59], ["M9", 67.56, 99.59], ["M9", 67.56, 105.59], ["M9", 147.56, 93.59],
  ["M9", 147.56, 99.59], ["M9", 147.56, 105.59], ["M9", 227.56, 93.59], ["M9", 227.56, 99.59],
  ["M9", 227.56, 105.59], ["M9", 307.56, 93.59], ["M9", 307.56, 99.59], ["M9", 307.56, 105.59],
  ["M9", 387.56, 93.59], ["M9", 387.56, 99.59], ["M9", 387.56, 105.59], ["M9", 467.56, 93.59],
  ["M9", 467.56, 99.59], ["M9", 467.56, 105.59], ["M9", 547.56, 93.59], ["M9", 547.56, 99.59],
  ["M9", 547.56, 105.59], ["M9", 627.56, 93.59], ["M9", 627.56, 99.59], ["M9", 627.56, 105.59],
  ["M9", 27.56, 133.59], ["M9", 27.56, 139.59], ["M9", 27.56, 145.59], ["M9", 107.56, 133.59],
  ["M9", 107.56, 139.59], ["M9", 107.56, 145.59], ["M9", 187.56, 133.59], ["M9", 187.56, 139.59],
  ["M9", 187.56, 145.59], ["M9", 267.56, 133.59], ["M9", 267.56, 139.59], ["M9", 267.56, 145.59],
  ["M9", 347.56, 133.59], ["M9", 347.56, 139.59], ["M9", 347.56, 145.59], ["M9", 427.56, 133.59],
  ["M9", 427.56, 139.59], ["M9", 427.56, 145.59], ["M9", 507.56, 133.59], ["M9", 507.56, 139.59],
  ["M9", 507.56, 145.59], ["M9", 587.56, 133.59], ["M9", 587.56, 139.59], ["M9", 587.56, 145.59],
  ["M9", 67.56, 173.59], ["M9", 67.56, 179.59], ["M9", 67.56, 185.59], ["M9", 147.56, 173.59],
  ["M9", 147.56, 179.59], ["M9", 147.56, 185.59], ["M9", 227.56, 173.59], ["M9", 227.56, 179.59],
  ["M9", 227.56, 185.59], ["M9", 307.56, 173.59], ["M9", 307.56, 179.59], ["M9", 307.56, 185.59],
  ["M9", 387.56, 173.59], ["M9", 387.56, 179.59], ["M9", 387.56, 185.59], ["M9", 467.56, 173.59],
  ["M9", 467.56, 179.59], ["M9", 467.56, 185.59], ["M9", 547.56, 173.59], ["M9", 547.56, 179.59],
  ["M9", 547.56, 185.59], ["M9", 627.56, 173.59], ["M9", 627.56, 179.59], ["M9", 627.56, 185.59],
]
