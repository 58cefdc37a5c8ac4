# slv_tile sign-off, third ECO revision (release 1.5) on the routed 900 MHz tile of release 1.3
include = "signoff/slv_tile_900_eco3.limits.toml"
design = "designs/slv_tile_900_eco3.json"

[vars]
tile = "build/tile_900"
eco = "build/tile_900_eco3"

# the netlist of the patched RTL's synthesis, and the layout after the ECO
[files]
synth = "$eco/synth/slv_tile.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The routed tile is the start. Every start cell keeps its place, the tree
# its cells and the pins their places, so the top keeps its floorplan and
# wires. Listed below are the gates of the old cones that the ECO removes,
# found in the start and named in build/tile_900_eco3/removed.txt, because their
# registers take the new cones. The fillers are taken out before the new
# cells are legalized and put back by site wherever no new cell stands.
[frozen]
start = "$tile/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed gates of the old cones, written by flow/eco/frozen_except.py from the removed list of the ECO stage
  "_26201_",
  "_26202_",
  "_26203_",
  "_26205_",
  "_26206_",
  "_26207_",
  "_26208_",
  "_26209_",
  "_26210_",
  "_26211_",
  "_26212_",
  "_26213_",
  "_26214_",
  "_26215_",
  "_26216_",
  "_26217_",
  "_26218_",
  "_26219_",
  "_26220_",
  "_26221_",
  "_26222_",
  "_26223_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26228_",
  "_26229_",
  "_26230_",
  "_26231_",
  "_26232_",
  "_26233_",
  "_26234_",
  "_26235_",
  "_26236_",
  "_26237_",
  "_26238_",
  "_26239_",
  "_26240_",
  "_26241_",
  "_26242_",
  "_26243_",
  "_26244_",
  "_26245_",
  "_32670_",
  "_32747_",
  "_37753_",
  "_37763_",
  "_37764_",
  "_37765_",
  "_37766_",
  "_37767_",
  "_37768_",
  "_37769_",
  "_37770_",
  "_37771_",
  "_37772_",
  "_37773_",
  "_37774_",
  "_37775_",
  "_37776_",
  "_37777_",
  "_37778_",
  "_37779_",
  "_37780_",
  "_37781_",
  "_37782_",
  "_37783_",
  "_37784_",
  "_37785_",
  "_37786_",
  "_37787_",
  "_37788_",
  "_37789_",
  "_37790_",
  "_37791_",
  "_37792_",
  "_37793_",
  "_37794_",
  "_37795_",
  "_37796_",
  "_37797_",
  "_37798_",
  "_37799_",
  "_37800_",
  "_37801_",
  "_37802_",
  "_37803_",
  "_37804_",
  "_37805_",
  "_37806_",
  "_37807_",
  "_37808_",
  "_37809_",
  "_37810_",
  "_37811_",
  "_37812_",
  "_37813_",
  "_37814_",
  "_37815_",
  "_37816_",
  "_37817_",
  "_37818_",
  "_37819_",
  "_37820_",
  "_37821_",
  "_37822_",
  "_37823_",
  "_37824_",
  "_37825_",
  "_37826_",
  "_37827_",
  "_37828_",
  "_37829_",
  "_37830_",
  "_37831_",
  "_37832_",
  "_37833_",
  "_37834_",
  "_37835_",
  "_37836_",
  "_37837_",
  "_37838_",
  "_37839_",
  "_37840_",
  "_37841_",
  "_37842_",
  "_37843_",
  "_37844_",
  "_37845_",
  "_37846_",
  "_37847_",
  "_37848_",
  "_37849_",
  "_37850_",
  "_37851_",
  "_37852_",
  "_37853_",
  "_37854_",
  "_37855_",
  "_37856_",
  "_37857_",
  "_37858_",
  "_37859_",
  "_37860_",
  "_37861_",
  "_37862_",
  "_37863_",
  "_37864_",
  "_37865_",
  "_37866_",
  "_37867_",
  "_37869_",
  "_37870_",
  "_37871_",
  "_37872_",
  "_37873_",
  "_37874_",
  "_37875_",
  "_37876_",
  "_37877_",
  "_37878_",
  "_37879_",
  "_37880_",
  "_37881_",
  "_37882_",
  "_37883_",
  "_37884_",
  "_37885_",
  "_37886_",
  "_37887_",
  "_37888_",
  "_37889_",
  "_37890_",
  "_37891_",
  "_37892_",
  "_37893_",
  "_37894_",
  "_37895_",
  "_37896_",
  "_37897_",
  "_37898_",
  "_37899_",
  "_37900_",
  "_37901_",
  "_37902_",
  "_37903_",
  "_37904_",
  "_37905_",
  "_37906_",
  "_37907_",
  "_37908_",
  "_37909_",
  "_37910_",
  "_37911_",
  "_37912_",
  "_37913_",
  "_39645_",
  "_39648_",
  "_39649_",
  "_39650_",
  "_39651_",
  "_39652_",
  "_39653_",
  "_39654_",
  "_39655_",
  "_39656_",
  "_39657_",
  "_39658_",
  "_39659_",
  "_39660_",
  "_39661_",
  "_39662_",
  "_39663_",
  "_39664_",
  "_39665_",
  "_39666_",
  "_39667_",
  "_39668_",
  "_39669_",
  "_39670_",
  "_39671_",
  "_39672_",
  "_39673_",
  "_39674_",
  "_39675_",
  "_39676_",
  "_39677_",
  "_39678_",
  "_39679_",
  "_39680_",
  "_39681_",
  "_39682_",
  "_39683_",
  "_39684_",
  "_39685_",
  "_39686_",
  "_39687_",
  "_39688_",
  "_39689_",
  "_39690_",
  "_39691_",
  "_39692_",
  "_39693_",
  "_39694_",
  "_39695_",
  "_39696_",
  "_39697_",
  "_39698_",
  "_39699_",
  "_39700_",
  "_39701_",
  "_39702_",
  "_39703_",
  "_39704_",
  "_39705_",
  "_39706_",
  "_39709_",
  "_39710_",
  "_39713_",
  "_39714_",
  "_39715_",
  "_39716_",
  "_39717_",
  "_39718_",
  "_39719_",
  "_39720_",
  "_39722_",
  "_39723_",
  "_39724_",
  "_39725_",
  "_39726_",
  "_39727_",
  "_39728_",
  "_39729_",
  "_39730_",
  "_39731_",
  "_39732_",
  "_39733_",
  "_39734_",
  "_39736_",
  "_39737_",
  "_40359_",
  "_40360_",
  "_40361_",
  "_40362_",
  "_40363_",
  "_40364_",
  "_40365_",
  "_41124_",
  "_41125_",
  "_41126_",
  "_41271_",
  "_41272_",
  "_41273_",
  "_41274_",
  "_41275_",
  "_41276_",
  "_41277_",
  "_41278_",
  "averager.buffer.read_pointer\\[0\\]$_SDFFE_PP0P_",
  "averager.buffer.read_pointer\\[1\\]$_SDFFE_PP0P_",
  "averager.buffer.write_pointer\\[0\\]$_SDFFE_PP0P_",
  "averager.buffer.write_pointer\\[1\\]$_SDFFE_PP0P_",
  "rebuffer1529",
  "rebuffer1530",
  "rebuffer2216",
  "rebuffer2238",
  "rebuffer2239",
  "rebuffer2260",
  "remap2732",
  # end of the removed gates
]
reason = "the old cones' gates and their buffers are removed because their registers take the resynthesized cones"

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

# No start cell moves, and the ECO adds at most twice the new cones: 398
# gates and no flops in the resynthesized netlist (build/tile_900_eco3/cones/cones.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 796
