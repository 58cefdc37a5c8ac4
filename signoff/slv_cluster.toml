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
# on the M9 straps of each bump's net under its pad; the feed points are the
# output of flow/cluster/floorplan.py --sources
[power]
mode = "func"
workload = "test=workload +apb_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 22.53, 13.86], ["M9", 22.53, 19.86], ["M9", 22.53, 25.86], ["M9", 30.53, 13.86],
  ["M9", 30.53, 19.86], ["M9", 30.53, 25.86], ["M9", 102.53, 13.86], ["M9", 102.53, 19.86],
  ["M9", 102.53, 25.86], ["M9", 110.53, 13.86], ["M9", 110.53, 19.86], ["M9", 110.53, 25.86],
  ["M9", 182.53, 13.86], ["M9", 182.53, 19.86], ["M9", 182.53, 25.86], ["M9", 190.53, 13.86],
  ["M9", 190.53, 19.86], ["M9", 190.53, 25.86], ["M9", 262.53, 13.86], ["M9", 262.53, 19.86],
  ["M9", 262.53, 25.86], ["M9", 270.53, 13.86], ["M9", 270.53, 19.86], ["M9", 270.53, 25.86],
  ["M9", 342.53, 13.86], ["M9", 342.53, 19.86], ["M9", 342.53, 25.86], ["M9", 350.53, 13.86],
  ["M9", 350.53, 19.86], ["M9", 350.53, 25.86], ["M9", 422.53, 13.86], ["M9", 422.53, 19.86],
  ["M9", 422.53, 25.86], ["M9", 430.53, 13.86], ["M9", 430.53, 19.86], ["M9", 430.53, 25.86],
  ["M9", 502.53, 13.86], ["M9", 502.53, 19.86], ["M9", 502.53, 25.86], ["M9", 510.53, 13.86],
  ["M9", 510.53, 19.86], ["M9", 510.53, 25.86], ["M9", 582.53, 13.86], ["M9", 582.53, 19.86],
  ["M9", 582.53, 25.86], ["M9", 590.53, 13.86], ["M9", 590.53, 19.86], ["M9", 590.53, 25.86],
  ["M9", 62.53, 53.86], ["M9", 62.53, 59.86], ["M9", 62.53, 65.86], ["M9", 70.53, 53.86],
  ["M9", 70.53, 59.86], ["M9", 70.53, 65.86], ["M9", 142.53, 53.86], ["M9", 142.53, 59.86],
  ["M9", 142.53, 65.86], ["M9", 150.53, 53.86], ["M9", 150.53, 59.86], ["M9", 150.53, 65.86],
  ["M9", 222.53, 53.86], ["M9", 222.53, 59.86], ["M9", 222.53, 65.86], ["M9", 230.53, 53.86],
  ["M9", 230.53, 59.86], ["M9", 230.53, 65.86], ["M9", 302.53, 53.86], ["M9", 302.53, 59.86],
  ["M9", 302.53, 65.86], ["M9", 310.53, 53.86], ["M9", 310.53, 59.86], ["M9", 310.53, 65.86],
  ["M9", 382.53, 53.86], ["M9", 382.53, 59.86], ["M9", 382.53, 65.86], ["M9", 390.53, 53.86],
  ["M9", 390.53, 59.86], ["M9", 390.53, 65.86], ["M9", 462.53, 53.86], ["M9", 462.53, 59.86],
  ["M9", 462.53, 65.86], ["M9", 470.53, 53.86], ["M9", 470.53, 59.86], ["M9", 470.53, 65.86],
  ["M9", 542.53, 53.86], ["M9", 542.53, 59.86], ["M9", 542.53, 65.86], ["M9", 550.53, 53.86],
  ["M9", 550.53, 59.86], ["M9", 550.53, 65.86], ["M9", 622.53, 53.86], ["M9", 622.53, 59.86],
  ["M9", 622.53, 65.86], ["M9", 630.53, 53.86], ["M9", 630.53, 59.86], ["M9", 630.53, 65.86],
  ["M9", 22.53, 93.86], ["M9", 22.53, 99.86], ["M9", 22.53, 105.86], ["M9", 30.53, 93.86],
  ["M9", 30.53, 99.86], ["M9", 30.53, 105.86], ["M9", 102.53, 93.86], ["M9", 102.53, 99.86],
  ["M9", 102.53, 105.86], ["M9", 110.53, 93.86], ["M9", 110.53, 99.86], ["M9", 110.53, 105.86],
  ["M9", 182.53, 93.86], ["M9", 182.53, 99.86], ["M9", 182.53, 105.86], ["M9", 190.53, 93.86],
  ["M9", 190.53, 99.86], ["M9", 190.53, 105.86], ["M9", 262.53, 93.86], ["M9", 262.53, 99.86],
  ["M9", 262.53, 105.86], ["M9", 270.53, 93.86], ["M9", 270.53, 99.86], ["M9", 270.53, 105.86],
  ["M9", 342.53, 93.86], ["M9", 342.53, 99.86], ["M9", 342.53, 105.86], ["M9", 350.53, 93.86],
  ["M9", 350.53, 99.86], ["M9", 350.53, 105.86], ["M9", 422.53, 93.86], ["M9", 422.53, 99.86],
  ["M9", 422.53, 105.86], ["M9", 430.53, 93.86], ["M9", 430.53, 99.86], ["M9", 430.53, 105.86],
  ["M9", 502.53, 93.86], ["M9", 502.53, 99.86], ["M9", 502.53, 105.86], ["M9", 510.53, 93.86],
  ["M9", 510.53, 99.86], ["M9", 510.53, 105.86], ["M9", 582.53, 93.86], ["M9", 582.53, 99.86],
  ["M9", 582.53, 105.86], ["M9", 590.53, 93.86], ["M9", 590.53, 99.86], ["M9", 590.53, 105.86],
  ["M9", 62.53, 133.86], ["M9", 62.53, 139.86], ["M9", 62.53, 145.86], ["M9", 70.53, 133.86],
  ["M9", 70.53, 139.86], ["M9", 70.53, 145.86], ["M9", 142.53, 133.86], ["M9", 142.53, 139.86],
  ["M9", 142.53, 145.86], ["M9", 150.53, 133.86], ["M9", 150.53, 139.86], ["M9", 150.53, 145.86],
  ["M9", 222.53, 133.86], ["M9", 222.53, 139.86], ["M9", 222.53, 145.86], ["M9", 230.53, 133.86],
  ["M9", 230.53, 139.86], ["M9", 230.53, 145.86], ["M9", 302.53, 133.86], ["M9", 302.53, 139.86],
  ["M9", 302.53, 145.86], ["M9", 310.53, 133.86], ["M9", 310.53, 139.86], ["M9", 310.53, 145.86],
  ["M9", 382.53, 133.86], ["M9", 382.53, 139.86], ["M9", 382.53, 145.86], ["M9", 390.53, 133.86],
  ["M9", 390.53, 139.86], ["M9", 390.53, 145.86], ["M9", 462.53, 133.86], ["M9", 462.53, 139.86],
  ["M9", 462.53, 145.86], ["M9", 470.53, 133.86], ["M9", 470.53, 139.86], ["M9", 470.53, 145.86],
  ["M9", 542.53, 133.86], ["M9", 542.53, 139.86], ["M9", 542.53, 145.86], ["M9", 550.53, 133.86],
  ["M9", 550.53, 139.86], ["M9", 550.53, 145.86], ["M9", 622.53, 133.86], ["M9", 622.53, 139.86],
  ["M9", 622.53, 145.86], ["M9", 630.53, 133.86], ["M9", 630.53, 139.86], ["M9", 630.53, 145.86],
  ["M9", 22.53, 173.86], ["M9", 22.53, 179.86], ["M9", 22.53, 185.86], ["M9", 30.53, 173.86],
  ["M9", 30.53, 179.86], ["M9", 30.53, 185.86], ["M9", 102.53, 173.86], ["M9", 102.53, 179.86],
  ["M9", 102.53, 185.86], ["M9", 110.53, 173.86], ["M9", 110.53, 179.86], ["M9", 110.53, 185.86],
  ["M9", 182.53, 173.86], ["M9", 182.53, 179.86], ["M9", 182.53, 185.86], ["M9", 190.53, 173.86],
  ["M9", 190.53, 179.86], ["M9", 190.53, 185.86], ["M9", 262.53, 173.86], ["M9", 262.53, 179.86],
  ["M9", 262.53, 185.86], ["M9", 270.53, 173.86], ["M9", 270.53, 179.86], ["M9", 270.53, 185.86],
  ["M9", 342.53, 173.86], ["M9", 342.53, 179.86], ["M9", 342.53, 185.86], ["M9", 350.53, 173.86],
  ["M9", 350.53, 179.86], ["M9", 350.53, 185.86], ["M9", 422.53, 173.86], ["M9", 422.53, 179.86],
  ["M9", 422.53, 185.86], ["M9", 430.53, 173.86], ["M9", 430.53, 179.86], ["M9", 430.53, 185.86],
  ["M9", 502.53, 173.86], ["M9", 502.53, 179.86], ["M9", 502.53, 185.86], ["M9", 510.53, 173.86],
  ["M9", 510.53, 179.86], ["M9", 510.53, 185.86], ["M9", 582.53, 173.86], ["M9", 582.53, 179.86],
  ["M9", 582.53, 185.86], ["M9", 590.53, 173.86], ["M9", 590.53, 179.86], ["M9", 590.53, 185.86],
]
sources.VSS = [
  ["M9", 58.53, 13.86], ["M9", 58.53, 19.86], ["M9", 58.53, 25.86], ["M9", 66.53, 13.86],
  ["M9", 66.53, 19.86], ["M9", 66.53, 25.86], ["M9", 138.53, 13.86], ["M9", 138.53, 19.86],
  ["M9", 138.53, 25.86], ["M9", 146.53, 13.86], ["M9", 146.53, 19.86], ["M9", 146.53, 25.86],
  ["M9", 218.53, 13.86], ["M9", 218.53, 19.86], ["M9", 218.53, 25.86], ["M9", 226.53, 13.86],
  ["M9", 226.53, 19.86], ["M9", 226.53, 25.86], ["M9", 298.53, 13.86], ["M9", 298.53, 19.86],
  ["M9", 298.53, 25.86], ["M9", 306.53, 13.86], ["M9", 306.53, 19.86], ["M9", 306.53, 25.86],
  ["M9", 378.53, 13.86], ["M9", 378.53, 19.86], ["M9", 378.53, 25.86], ["M9", 386.53, 13.86],
  ["M9", 386.53, 19.86], ["M9", 386.53, 25.86], ["M9", 458.53, 13.86], ["M9", 458.53, 19.86],
  ["M9", 458.53, 25.86], ["M9", 466.53, 13.86], ["M9", 466.53, 19.86], ["M9", 466.53, 25.86],
  ["M9", 538.53, 13.86], ["M9", 538.53, 19.86], ["M9", 538.53, 25.86], ["M9", 546.53, 13.86],
  ["M9", 546.53, 19.86], ["M9", 546.53, 25.86], ["M9", 618.53, 13.86], ["M9", 618.53, 19.86],
  ["M9", 618.53, 25.86], ["M9", 626.53, 13.86], ["M9", 626.53, 19.86], ["M9", 626.53, 25.86],
  ["M9", 18.53, 53.86], ["M9", 18.53, 59.86], ["M9", 18.53, 65.86], ["M9", 26.53, 53.86],
  ["M9", 26.53, 59.86], ["M9", 26.53, 65.86], ["M9", 98.53, 53.86], ["M9", 98.53, 59.86],
  ["M9", 98.53, 65.86], ["M9", 106.53, 53.86], ["M9", 106.53, 59.86], ["M9", 106.53, 65.86],
  ["M9", 178.53, 53.86], ["M9", 178.53, 59.86], ["M9", 178.53, 65.86], ["M9", 186.53, 53.86],
  ["M9", 186.53, 59.86], ["M9", 186.53, 65.86], ["M9", 258.53, 53.86], ["M9", 258.53, 59.86],
  ["M9", 258.53, 65.86], ["M9", 266.53, 53.86], ["M9", 266.53, 59.86], ["M9", 266.53, 65.86],
  ["M9", 338.53, 53.86], ["M9", 338.53, 59.86], ["M9", 338.53, 65.86], ["M9", 346.53, 53.86],
  ["M9", 346.53, 59.86], ["M9", 346.53, 65.86], ["M9", 418.53, 53.86], ["M9", 418.53, 59.86],
  ["M9", 418.53, 65.86], ["M9", 426.53, 53.86], ["M9", 426.53, 59.86], ["M9", 426.53, 65.86],
  ["M9", 498.53, 53.86], ["M9", 498.53, 59.86], ["M9", 498.53, 65.86], ["M9", 506.53, 53.86],
  ["M9", 506.53, 59.86], ["M9", 506.53, 65.86], ["M9", 578.53, 53.86], ["M9", 578.53, 59.86],
  ["M9", 578.53, 65.86], ["M9", 586.53, 53.86], ["M9", 586.53, 59.86], ["M9", 586.53, 65.86],
  ["M9", 58.53, 93.86], ["M9", 58.53, 99.86], ["M9", 58.53, 105.86], ["M9", 66.53, 93.86],
  ["M9", 66.53, 99.86], ["M9", 66.53, 105.86], ["M9", 138.53, 93.86], ["M9", 138.53, 99.86],
  ["M9", 138.53, 105.86], ["M9", 146.53, 93.86], ["M9", 146.53, 99.86], ["M9", 146.53, 105.86],
  ["M9", 218.53, 93.86], ["M9", 218.53, 99.86], ["M9", 218.53, 105.86], ["M9", 226.53, 93.86],
  ["M9", 226.53, 99.86], ["M9", 226.53, 105.86], ["M9", 298.53, 93.86], ["M9", 298.53, 99.86],
  ["M9", 298.53, 105.86], ["M9", 306.53, 93.86], ["M9", 306.53, 99.86], ["M9", 306.53, 105.86],
  ["M9", 378.53, 93.86], ["M9", 378.53, 99.86], ["M9", 378.53, 105.86], ["M9", 386.53, 93.86],
  ["M9", 386.53, 99.86], ["M9", 386.53, 105.86], ["M9", 458.53, 93.86], ["M9", 458.53, 99.86],
  ["M9", 458.53, 105.86], ["M9", 466.53, 93.86], ["M9", 466.53, 99.86], ["M9", 466.53, 105.86],
  ["M9", 538.53, 93.86], ["M9", 538.53, 99.86], ["M9", 538.53, 105.86], ["M9", 546.53, 93.86],
  ["M9", 546.53, 99.86], ["M9", 546.53, 105.86], ["M9", 618.53, 93.86], ["M9", 618.53, 99.86],
  ["M9", 618.53, 105.86], ["M9", 626.53, 93.86], ["M9", 626.53, 99.86], ["M9", 626.53, 105.86],
  ["M9", 18.53, 133.86], ["M9", 18.53, 139.86], ["M9", 18.53, 145.86], ["M9", 26.53, 133.86],
  ["M9", 26.53, 139.86], ["M9", 26.53, 145.86], ["M9", 98.53, 133.86], ["M9", 98.53, 139.86],
  ["M9", 98.53, 145.86], ["M9", 106.53, 133.86], ["M9", 106.53, 139.86], ["M9", 106.53, 145.86],
  ["M9", 178.53, 133.86], ["M9", 178.53, 139.86], ["M9", 178.53, 145.86], ["M9", 186.53, 133.86],
  ["M9", 186.53, 139.86], ["M9", 186.53, 145.86], ["M9", 258.53, 133.86], ["M9", 258.53, 139.86],
  ["M9", 258.53, 145.86], ["M9", 266.53, 133.86], ["M9", 266.53, 139.86], ["M9", 266.53, 145.86],
  ["M9", 338.53, 133.86], ["M9", 338.53, 139.86], ["M9", 338.53, 145.86], ["M9", 346.53, 133.86],
  ["M9", 346.53, 139.86], ["M9", 346.53, 145.86], ["M9", 418.53, 133.86], ["M9", 418.53, 139.86],
  ["M9", 418.53, 145.86], ["M9", 426.53, 133.86], ["M9", 426.53, 139.86], ["M9", 426.53, 145.86],
  ["M9", 498.53, 133.86], ["M9", 498.53, 139.86], ["M9", 498.53, 145.86], ["M9", 506.53, 133.86],
  ["M9", 506.53, 139.86], ["M9", 506.53, 145.86], ["M9", 578.53, 133.86], ["M9", 578.53, 139.86],
  ["M9", 578.53, 145.86], ["M9", 586.53, 133.86], ["M9", 586.53, 139.86], ["M9", 586.53, 145.86],
  ["M9", 58.53, 173.86], ["M9", 58.53, 179.86], ["M9", 58.53, 185.86], ["M9", 66.53, 173.86],
  ["M9", 66.53, 179.86], ["M9", 66.53, 185.86], ["M9", 138.53, 173.86], ["M9", 138.53, 179.86],
  ["M9", 138.53, 185.86], ["M9", 146.53, 173.86], ["M9", 146.53, 179.86], ["M9", 146.53, 185.86],
  ["M9", 218.53, 173.86], ["M9", 218.53, 179.86], ["M9", 218.53, 185.86], ["M9", 226.53, 173.86],
  ["M9", 226.53, 179.86], ["M9", 226.53, 185.86], ["M9", 298.53, 173.86], ["M9", 298.53, 179.86],
  ["M9", 298.53, 185.86], ["M9", 306.53, 173.86], ["M9", 306.53, 179.86], ["M9", 306.53, 185.86],
  ["M9", 378.53, 173.86], ["M9", 378.53, 179.86], ["M9", 378.53, 185.86], ["M9", 386.53, 173.86],
  ["M9", 386.53, 179.86], ["M9", 386.53, 185.86], ["M9", 458.53, 173.86], ["M9", 458.53, 179.86],
  ["M9", 458.53, 185.86], ["M9", 466.53, 173.86], ["M9", 466.53, 179.86], ["M9", 466.53, 185.86],
  ["M9", 538.53, 173.86], ["M9", 538.53, 179.86], ["M9", 538.53, 185.86], ["M9", 546.53, 173.86],
  ["M9", 546.53, 179.86], ["M9", 546.53, 185.86], ["M9", 618.53, 173.86], ["M9", 618.53, 179.86],
  ["M9", 618.53, 185.86], ["M9", 626.53, 173.86], ["M9", 626.53, 179.86], ["M9", 626.53, 185.86],
]
