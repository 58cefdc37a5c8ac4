# slv_tile sign-off, third ECO revision (release 1.5) on the routed tile of release 1.1
include = "signoff/slv_tile_eco3.limits.toml"
design = "designs/slv_tile_eco3.json"

[vars]
tile = "build/tile"
eco = "build/tile_eco3"

# the netlist of the patched RTL's synthesis, and the layout after the ECO
[files]
synth = "$eco/synth/slv_tile.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The routed tile is the start. Every start cell keeps its place, the tree
# its cells and the pins their places, so the top keeps its floorplan and
# wires. Listed below are the gates of the old cones that the ECO removes,
# found in the start and named in build/tile_eco3/removed.txt, because their
# registers take the new cones. The fillers are taken out before the new
# cells are legalized and put back by site wherever no new cell stands.
[frozen]
start = "$tile/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed gates of the old cones, written by flow/eco/frozen_except.py from the removed list of the ECO stage
  "_26065_",
  "_26066_",
  "_26067_",
  "_26069_",
  "_26070_",
  "_26071_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26076_",
  "_26077_",
  "_26078_",
  "_26079_",
  "_26080_",
  "_26081_",
  "_26082_",
  "_26083_",
  "_26084_",
  "_26085_",
  "_26086_",
  "_26087_",
  "_26088_",
  "_26089_",
  "_26090_",
  "_26091_",
  "_26092_",
  "_26093_",
  "_26094_",
  "_26095_",
  "_26096_",
  "_26097_",
  "_26098_",
  "_26099_",
  "_26100_",
  "_26101_",
  "_26102_",
  "_26103_",
  "_26104_",
  "_26105_",
  "_26106_",
  "_26107_",
  "_32204_",
  "_36949_",
  "_36950_",
  "_36951_",
  "_36952_",
  "_36953_",
  "_36954_",
  "_36955_",
  "_36956_",
  "_36957_",
  "_36958_",
  "_36959_",
  "_36960_",
  "_36961_",
  "_36962_",
  "_36963_",
  "_36964_",
  "_36965_",
  "_36966_",
  "_36967_",
  "_36968_",
  "_36969_",
  "_36970_",
  "_36971_",
  "_36972_",
  "_36973_",
  "_36974_",
  "_36975_",
  "_36976_",
  "_36977_",
  "_36978_",
  "_36979_",
  "_36980_",
  "_36981_",
  "_36982_",
  "_36983_",
  "_36984_",
  "_36985_",
  "_36986_",
  "_36987_",
  "_36988_",
  "_36989_",
  "_36990_",
  "_36991_",
  "_36992_",
  "_36993_",
  "_36994_",
  "_36995_",
  "_36996_",
  "_36997_",
  "_36998_",
  "_36999_",
  "_37000_",
  "_37001_",
  "_37002_",
  "_37003_",
  "_37004_",
  "_37006_",
  "_37007_",
  "_37008_",
  "_37009_",
  "_37010_",
  "_37011_",
  "_37012_",
  "_37013_",
  "_37014_",
  "_37015_",
  "_37016_",
  "_37017_",
  "_37018_",
  "_37019_",
  "_37020_",
  "_37021_",
  "_37022_",
  "_37023_",
  "_37024_",
  "_37025_",
  "_37026_",
  "_37027_",
  "_37028_",
  "_37029_",
  "_37030_",
  "_37031_",
  "_37032_",
  "_37033_",
  "_37034_",
  "_37035_",
  "_37036_",
  "_37037_",
  "_37038_",
  "_37039_",
  "_37040_",
  "_37041_",
  "_37042_",
  "_37043_",
  "_37044_",
  "_37045_",
  "_37046_",
  "_37047_",
  "_37048_",
  "_37049_",
  "_37050_",
  "_37051_",
  "_37052_",
  "_37053_",
  "_37054_",
  "_37056_",
  "_37057_",
  "_37058_",
  "_37059_",
  "_37060_",
  "_37061_",
  "_37062_",
  "_37063_",
  "_37064_",
  "_37065_",
  "_37066_",
  "_37067_",
  "_37068_",
  "_37069_",
  "_37070_",
  "_37071_",
  "_37072_",
  "_37073_",
  "_37074_",
  "_37075_",
  "_37076_",
  "_37077_",
  "_37078_",
  "_37079_",
  "_37080_",
  "_37081_",
  "_37082_",
  "_37083_",
  "_37084_",
  "_37085_",
  "_37086_",
  "_37087_",
  "_37088_",
  "_37089_",
  "_37090_",
  "_37091_",
  "_37092_",
  "_37093_",
  "_37094_",
  "_37095_",
  "_37096_",
  "_37097_",
  "_37098_",
  "_38706_",
  "_38709_",
  "_38710_",
  "_38711_",
  "_38712_",
  "_38713_",
  "_38714_",
  "_38715_",
  "_38716_",
  "_38717_",
  "_38718_",
  "_38719_",
  "_38720_",
  "_38721_",
  "_38722_",
  "_38723_",
  "_38724_",
  "_38725_",
  "_38726_",
  "_38727_",
  "_38728_",
  "_38729_",
  "_38730_",
  "_38731_",
  "_38732_",
  "_38733_",
  "_38734_",
  "_38735_",
  "_38736_",
  "_38737_",
  "_38738_",
  "_38739_",
  "_38740_",
  "_38741_",
  "_38742_",
  "_38743_",
  "_38744_",
  "_38745_",
  "_38746_",
  "_38747_",
  "_38748_",
  "_38749_",
  "_38750_",
  "_38751_",
  "_38752_",
  "_38753_",
  "_38754_",
  "_38755_",
  "_38756_",
  "_38757_",
  "_38758_",
  "_38759_",
  "_38760_",
  "_38761_",
  "_38762_",
  "_38763_",
  "_38764_",
  "_38765_",
  "_38766_",
  "_38767_",
  "_38768_",
  "_38769_",
  "_38770_",
  "_38771_",
  "_38773_",
  "_38774_",
  "_38775_",
  "_38776_",
  "_38777_",
  "_38778_",
  "_38779_",
  "_38780_",
  "_38781_",
  "_38782_",
  "_38783_",
  "_38784_",
  "_38785_",
  "_38786_",
  "_38787_",
  "_38788_",
  "_38789_",
  "_38790_",
  "_38791_",
  "_38792_",
  "_38793_",
  "_38794_",
  "_38796_",
  "_38797_",
  "_38798_",
  "_39388_",
  "_39389_",
  "_39390_",
  "_39391_",
  "_39392_",
  "_39393_",
  "_39394_",
  "_40104_",
  "_40105_",
  "_40106_",
  "_40253_",
  "_40254_",
  "_40255_",
  "_40256_",
  "_40257_",
  "_40258_",
  "_40259_",
  "averager.buffer.read_pointer\\[0\\]$_SDFFE_PP0P_",
  "averager.buffer.read_pointer\\[1\\]$_SDFFE_PP0P_",
  "averager.buffer.write_pointer\\[0\\]$_SDFFE_PP0P_",
  "averager.buffer.write_pointer\\[1\\]$_SDFFE_PP0P_",
  "rebuffer1137",
  "rebuffer2071",
  "rebuffer2072",
  "rebuffer2319",
  "rebuffer894",
  "rebuffer896",
  "remap2611",
  "remap2619",
  # end of the removed gates
]
reason = "the old cones' gates and their buffers are removed because their registers take the resynthesized cones"

[[mode]]
name = "func"
sdc = ["constraints/slv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slv_tile_shift.sdc"]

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

# No start cell moves, and the ECO adds at most twice the new cones: 384
# gates and no flops in the resynthesized netlist (build/tile_eco3/cones/cones.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 768
