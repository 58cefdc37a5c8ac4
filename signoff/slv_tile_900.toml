# slv_tile sign-off, 900 MHz grade
include = "signoff/slv_tile_900.limits.toml"
design = "designs/slv_tile_900.json"

[vars]
tile = "build/tile_900"

[files]
synth = "$tile/synth/slv_tile.v"
def = "$tile/6_final.def"
gds = "$tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slv_tile_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slv_tile_900_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

# Port budgets as shares of each mode's period, counted from the mean clock
# arrival at the port registers. The top's spine stations own the rest.
[[timing.port]]
name = "*"
input_pct = [3.2, 64.0]
output_pct = [0.0, 64.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = [
  "evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]",
  "evt_data[6]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]",
  "evt_data[12]", "evt_data[13]", "evt_data[14]", "evt_data[15]", "evt_data[16]", "evt_data[17]",
  "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]",
]
reason = "event word bits 17:0 are zero and bits 31:28 hold the tile number, which the spine decodes"

# The workload runs the clock at the grade's period.
[power]
workload = "test=workload +period_ns=1.111"
