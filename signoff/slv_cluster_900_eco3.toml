# slv_cluster sign-off, third ECO revision (release 1.5) on the routed 900 MHz layout of release 1.4
include = "signoff/slv_cluster_900_eco3.limits.toml"
design = "designs/slv_cluster_900_eco3.json"

[vars]
tile = "build/tile_900_eco3"
tile_views = "build/tile_900_eco3/orfs/results/asap7/slv_tile/base"
start = "build/eco2_900"
eco = "build/eco3_900"

# the netlist of the patched RTL's synthesis, and the layout after the ECO
[files]
synth = "$eco/synth/slv_cluster.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The routed top of release 1.4 at this grade (run GX1) is the start. Every
# start cell keeps its place and the tree its cells; the tiles read the
# third revision's tile, whose abstract equals the frozen tile's. Listed
# below are the gates of the old cones that the ECO removes, found in the
# start and named in build/eco3_900/removed.txt, because their registers take the
# new cones. The fillers are taken out before the new cells are legalized
# and put back by site wherever no new cell stands.
[frozen]
start = "$start/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the nine new flops, new sinks of the core and APB clock trees
  "u_apb_bank.u_core_live_sync.*",
  "u_core_regs.u_apb_live_sync.*",
  "u_core_regs.u_bank_core_live_sync.*",
  "u_core_regs.slot_open*",
  "u_probe_fifo.live_delay*",
  # removed gates of the old cones, written by flow/eco/frozen_except.py from the removed list of the ECO stage
  "_20568_",
  "_21144_",
  "_21149_",
  "_21150_",
  "_21151_",
  "_21152_",
  "_21155_",
  "_21156_",
  "_21158_",
  "_21159_",
  "_21160_",
  "_21163_",
  "_21164_",
  "_21165_",
  "_21166_",
  "_21168_",
  "_21169_",
  "_21170_",
  "_21172_",
  "_21173_",
  "_21174_",
  "_21175_",
  "_21176_",
  "_21177_",
  "_21178_",
  "_21179_",
  "_21180_",
  "_21181_",
  "_21182_",
  "_21183_",
  "_21184_",
  "_21185_",
  "_21186_",
  "_21187_",
  "_21188_",
  "_21189_",
  "_21190_",
  "_21191_",
  "_21192_",
  "_21193_",
  "_21194_",
  "_21195_",
  "_21196_",
  "_21197_",
  "_21198_",
  "_21199_",
  "_21200_",
  "_21201_",
  "_21202_",
  "_21203_",
  "_21204_",
  "_21205_",
  "_21206_",
  "_21207_",
  "_21208_",
  "_21209_",
  "_21210_",
  "_21211_",
  "_21212_",
  "_21213_",
  "_21214_",
  "_21215_",
  "_21216_",
  "_21217_",
  "_21218_",
  "_21219_",
  "_21220_",
  "_21221_",
  "_21222_",
  "_21223_",
  "_21224_",
  "_21225_",
  "_21226_",
  "_21227_",
  "_21228_",
  "_21229_",
  "_21230_",
  "_21231_",
  "_21232_",
  "_21233_",
  "_21236_",
  "_21240_",
  "_21243_",
  "_21248_",
  "_21249_",
  "_21254_",
  "_21256_",
  "_21259_",
  "_21260_",
  "_21261_",
  "_21262_",
  "_21264_",
  "_21268_",
  "_21269_",
  "_21270_",
  "_21271_",
  "_21272_",
  "_21273_",
  "_21274_",
  "_21275_",
  "_21276_",
  "_21281_",
  "_21282_",
  "_21283_",
  "_21284_",
  "_21286_",
  "_21287_",
  "_21288_",
  "_21289_",
  "_21290_",
  "_21291_",
  "_21292_",
  "_21293_",
  "_21294_",
  "_21295_",
  "_21296_",
  "_21297_",
  "_21298_",
  "_21299_",
  "_21300_",
  "_21301_",
  "_21302_",
  "_21303_",
  "_21304_",
  "_21305_",
  "_21306_",
  "_21307_",
  "_21308_",
  "_21309_",
  "_21310_",
  "_21311_",
  "_21312_",
  "_21313_",
  "_21314_",
  "_21315_",
  "_21316_",
  "_21317_",
  "_21318_",
  "_21319_",
  "_21320_",
  "_21321_",
  "_21322_",
  "_21323_",
  "_21324_",
  "_21325_",
  "_21326_",
  "_21327_",
  "_21328_",
  "_21329_",
  "_21330_",
  "_21331_",
  "_21332_",
  "_21333_",
  "_21334_",
  "_21335_",
  "_21336_",
  "_21337_",
  "_21338_",
  "_21339_",
  "_21340_",
  "_21341_",
  "_21342_",
  "_21343_",
  "_21344_",
  "_21345_",
  "_21346_",
  "_21347_",
  "_21348_",
  "_21349_",
  "_21350_",
  "_21351_",
  "_21352_",
  "_21353_",
  "_21354_",
  "_21355_",
  "_21356_",
  "_21357_",
  "_21358_",
  "_21359_",
  "_21360_",
  "_21361_",
  "_21362_",
  "_21363_",
  "_21364_",
  "_21365_",
  "_21366_",
  "_21367_",
  "_21368_",
  "_21369_",
  "_21370_",
  "_21371_",
  "_21372_",
  "_21373_",
  "_21374_",
  "_21375_",
  "_21376_",
  "_21377_",
  "_21378_",
  "_21379_",
  "_21380_",
  "_21381_",
  "_21382_",
  "_21383_",
  "_21384_",
  "_21385_",
  "_21386_",
  "_21387_",
  "_21388_",
  "_21389_",
  "_21390_",
  "_21391_",
  "_21394_",
  "_21395_",
  "_21396_",
  "_21397_",
  "_21398_",
  "_21399_",
  "_21400_",
  "_21401_",
  "_21402_",
  "_21403_",
  "_21404_",
  "_21405_",
  "_21406_",
  "_21407_",
  "_21408_",
  "_21409_",
  "_21410_",
  "_21411_",
  "_21412_",
  "_21413_",
  "_21414_",
  "_21415_",
  "_21416_",
  "_21417_",
  "_21418_",
  "_21419_",
  "_21420_",
  "_21421_",
  "_21422_",
  "_21423_",
  "_21424_",
  "_21425_",
  "_21426_",
  "_21427_",
  "_21428_",
  "_21429_",
  "_21430_",
  "_21431_",
  "_21432_",
  "_21433_",
  "_21434_",
  "_21435_",
  "_21436_",
  "_21437_",
  "_21438_",
  "_21439_",
  "_21440_",
  "_21441_",
  "_21442_",
  "_21443_",
  "_21444_",
  "_21445_",
  "_21446_",
  "_21513_",
  "_21514_",
  "_21516_",
  "_21517_",
  "_21519_",
  "_21520_",
  "_21521_",
  "_21522_",
  "_21523_",
  "_21524_",
  "_21525_",
  "_21526_",
  "_21527_",
  "_21528_",
  "_21529_",
  "_21530_",
  "_21531_",
  "_21532_",
  "_21533_",
  "_21534_",
  "_21535_",
  "_21536_",
  "_21537_",
  "_21538_",
  "_21539_",
  "_21540_",
  "_21541_",
  "_21542_",
  "_21543_",
  "_21544_",
  "_21545_",
  "_21546_",
  "_21548_",
  "_21583_",
  "_21586_",
  "_21589_",
  "_21592_",
  "_21595_",
  "_21597_",
  "_21599_",
  "_21601_",
  "_21603_",
  "_21609_",
  "_21611_",
  "_21613_",
  "_21615_",
  "_21618_",
  "_21621_",
  "_21624_",
  "_21627_",
  "_21630_",
  "_21633_",
  "_21701_",
  "_21703_",
  "_21705_",
  "_21707_",
  "_21709_",
  "_21711_",
  "_21715_",
  "_21731_",
  "_21753_",
  "_21754_",
  "_21755_",
  "_21757_",
  "_21758_",
  "_21759_",
  "_21760_",
  "_21761_",
  "_21762_",
  "_21763_",
  "_21764_",
  "_21765_",
  "_21766_",
  "_21767_",
  "_21768_",
  "_21769_",
  "_21770_",
  "_21771_",
  "_21772_",
  "_21773_",
  "_21774_",
  "_21775_",
  "_21776_",
  "_21777_",
  "_21778_",
  "_21779_",
  "_21780_",
  "_21781_",
  "_21782_",
  "_21783_",
  "_21784_",
  "_21785_",
  "_21786_",
  "_21787_",
  "_21788_",
  "_21789_",
  "_21790_",
  "_21791_",
  "_21792_",
  "_21793_",
  "_21794_",
  "_21795_",
  "_21796_",
  "_21797_",
  "_21798_",
  "_21799_",
  "_21800_",
  "_21801_",
  "_21802_",
  "_21803_",
  "_21804_",
  "_21805_",
  "_21885_",
  "_21887_",
  "_21888_",
  "_21890_",
  "_21892_",
  "_21894_",
  "_21896_",
  "_21898_",
  "_21900_",
  "_21902_",
  "_21903_",
  "_21904_",
  "_21906_",
  "_21908_",
  "_21909_",
  "_21910_",
  "_21911_",
  "_21912_",
  "_21913_",
  "_21914_",
  "_21915_",
  "_21916_",
  "_21917_",
  "_21918_",
  "_21919_",
  "_21920_",
  "_21921_",
  "_21922_",
  "_21923_",
  "_21924_",
  "_21925_",
  "_21926_",
  "_21927_",
  "_21928_",
  "_21929_",
  "_21930_",
  "_21931_",
  "_21932_",
  "_21933_",
  "_21934_",
  "_21935_",
  "_21936_",
  "_21937_",
  "_21938_",
  "_21939_",
  "_21940_",
  "_21941_",
  "_21942_",
  "_21943_",
  "_21944_",
  "_21945_",
  "_21946_",
  "_21947_",
  "_21948_",
  "_21949_",
  "_21950_",
  "_21951_",
  "_21952_",
  "_21953_",
  "_21954_",
  "_21955_",
  "_21956_",
  "_21957_",
  "_21958_",
  "_21959_",
  "_21960_",
  "_21961_",
  "_21962_",
  "_21963_",
  "_21964_",
  "_21965_",
  "_21966_",
  "_21967_",
  "_21968_",
  "_21969_",
  "_21970_",
  "_21971_",
  "_21972_",
  "_21973_",
  "_21979_",
  "_21980_",
  "_21983_",
  "_21984_",
  "_21985_",
  "_21986_",
  "_21987_",
  "_21988_",
  "_21989_",
  "_21990_",
  "_21991_",
  "_21992_",
  "_21994_",
  "_21995_",
  "_21996_",
  "_21997_",
  "_21998_",
  "_21999_",
  "_22000_",
  "_22001_",
  "_22002_",
  "_22003_",
  "_22004_",
  "_22005_",
  "_22006_",
  "_22007_",
  "_22008_",
  "_22009_",
  "_22010_",
  "_22011_",
  "_22012_",
  "_22013_",
  "_22014_",
  "_22015_",
  "_22016_",
  "_22017_",
  "_22018_",
  "_22019_",
  "_22020_",
  "_22021_",
  "_22022_",
  "_22023_",
  "_22024_",
  "_22025_",
  "_22026_",
  "_22027_",
  "_22028_",
  "_22029_",
  "_22030_",
  "_22031_",
  "_22032_",
  "_22033_",
  "_22034_",
  "_22035_",
  "_22036_",
  "_22037_",
  "_22038_",
  "_22039_",
  "_22040_",
  "_22041_",
  "_22042_",
  "_22043_",
  "_22044_",
  "_22045_",
  "_22046_",
  "_22047_",
  "_22048_",
  "_22049_",
  "_22050_",
  "_22051_",
  "_22052_",
  "_22053_",
  "_22054_",
  "_22055_",
  "_22056_",
  "_22057_",
  "_22058_",
  "_22059_",
  "_22060_",
  "_22061_",
  "_22062_",
  "_22063_",
  "_22064_",
  "_22065_",
  "_22066_",
  "_22067_",
  "_22068_",
  "_22069_",
  "_22070_",
  "_22071_",
  "_22072_",
  "_22073_",
  "_22074_",
  "_22075_",
  "_22076_",
  "_22077_",
  "_22078_",
  "_22079_",
  "_22080_",
  "_22081_",
  "_22082_",
  "_22083_",
  "_22084_",
  "_22085_",
  "_22086_",
  "_22087_",
  "_22088_",
  "_22089_",
  "_22090_",
  "_22091_",
  "_22092_",
  "_22093_",
  "_22094_",
  "_22095_",
  "_22096_",
  "_22097_",
  "_22098_",
  "_22099_",
  "_22100_",
  "_22101_",
  "_22102_",
  "_22103_",
  "_22104_",
  "_22105_",
  "_22106_",
  "_22107_",
  "_22108_",
  "_22109_",
  "_22110_",
  "_22111_",
  "_22112_",
  "_22113_",
  "_22114_",
  "_22115_",
  "_22116_",
  "_22117_",
  "_22118_",
  "_22119_",
  "_22120_",
  "_22121_",
  "_22122_",
  "_22123_",
  "_22124_",
  "_22125_",
  "_22126_",
  "_22127_",
  "_22128_",
  "_22129_",
  "_22130_",
  "_22131_",
  "_22132_",
  "_22133_",
  "_22134_",
  "_22135_",
  "_22136_",
  "_22137_",
  "_22138_",
  "_22139_",
  "_22140_",
  "_22141_",
  "_22142_",
  "_22143_",
  "_22144_",
  "_22145_",
  "_22146_",
  "_22147_",
  "_22148_",
  "_22149_",
  "_22150_",
  "_22151_",
  "_22152_",
  "_22153_",
  "_22154_",
  "_22155_",
  "_22156_",
  "_22157_",
  "_22158_",
  "_22159_",
  "_22160_",
  "_22161_",
  "_22162_",
  "_22163_",
  "_22164_",
  "_22165_",
  "_22166_",
  "_22167_",
  "_22168_",
  "_22169_",
  "_22170_",
  "_22171_",
  "_22172_",
  "_22173_",
  "_22174_",
  "_22175_",
  "_22176_",
  "_22177_",
  "_22178_",
  "_22179_",
  "_22183_",
  "_22185_",
  "_22189_",
  "_22193_",
  "_22195_",
  "_22197_",
  "_22199_",
  "_22201_",
  "_22203_",
  "_22205_",
  "_22207_",
  "_22211_",
  "_22213_",
  "_22216_",
  "_22225_",
  "_22228_",
  "_22234_",
  "_22237_",
  "_22240_",
  "_22243_",
  "_22246_",
  "_22252_",
  "_22255_",
  "_22293_",
  "_22295_",
  "_22297_",
  "_22299_",
  "_22301_",
  "_22356_",
  "_22357_",
  "_22359_",
  "_22360_",
  "_22362_",
  "_22363_",
  "_22365_",
  "_22366_",
  "_22368_",
  "_22369_",
  "_22371_",
  "_22372_",
  "_22374_",
  "_22375_",
  "_22377_",
  "_22378_",
  "_22380_",
  "_22381_",
  "_22383_",
  "_22384_",
  "_22386_",
  "_22387_",
  "_22389_",
  "_22390_",
  "_22392_",
  "_22393_",
  "_22395_",
  "_22396_",
  "_22398_",
  "_22399_",
  "_22401_",
  "_22402_",
  "_22404_",
  "_22405_",
  "_32829_",
  "_32830_",
  "_32837_",
  "_32838_",
  "_32839_",
  "_32840_",
  "_32841_",
  "_32842_",
  "_32843_",
  "_32844_",
  "_32858_",
  "_32860_",
  "_32861_",
  "_33025_",
  "_33026_",
  "_33027_",
  "_33028_",
  "_33030_",
  "_33072_",
  "_33077_",
  "_33078_",
  "_33089_",
  "_33090_",
  "_33091_",
  "_33101_",
  "_33102_",
  "_33103_",
  "_33104_",
  "_33105_",
  "_33106_",
  "_33107_",
  "_33121_",
  "_33122_",
  "_33123_",
  "_33124_",
  "eco2_20256_",
  "eco2_21190_",
  "eco2_21191_",
  "eco2_21192_",
  "eco2_21193_",
  "eco2_21194_",
  "eco2_21195_",
  "eco2_21196_",
  "eco2_21204_",
  "eco2_21205_",
  "eco2_21206_",
  "eco2_21207_",
  "eco2_21208_",
  "eco2_21214_",
  "eco2_21215_",
  "eco2_21216_",
  "eco2_21217_",
  "eco2_21218_",
  "eco2_21219_",
  "eco2_21220_",
  "eco2_21221_",
  "eco2_21222_",
  "eco2_21223_",
  "eco2_21286_",
  "eco2_21287_",
  "eco2_21288_",
  "eco2_21291_",
  "eco2_21292_",
  "eco2_21293_",
  "eco2_21294_",
  "eco2_21295_",
  "eco2_21296_",
  "eco2_21299_",
  "eco2_21300_",
  "eco2_21301_",
  "eco2_21303_",
  "eco2_21304_",
  "eco2_21305_",
  "eco2_21306_",
  "eco2_21307_",
  "eco2_21308_",
  "eco2_21309_",
  "eco2_21313_",
  "eco2_21315_",
  "eco2_21316_",
  "eco2_21317_",
  "eco2_21318_",
  "eco2_21319_",
  "eco2_21320_",
  "eco2_21321_",
  "eco2_21322_",
  "eco2_21324_",
  "eco2_21325_",
  "eco2_21326_",
  "eco2_21327_",
  "eco2_21334_",
  "eco2_21335_",
  "eco2_21336_",
  "eco2_21448_",
  "eco2_21645_",
  "eco2_21658_",
  "eco2_21661_",
  "eco2_21662_",
  "eco2_21665_",
  "eco2_21666_",
  "eco2_21669_",
  "eco2_21670_",
  "eco2_21762_",
  "eco2_21765_",
  "eco2_21786_",
  "eco2_21787_",
  "eco2_21792_",
  "eco2_21793_",
  "eco2_21794_",
  "eco2_21795_",
  "eco2_21796_",
  "eco2_21797_",
  "eco2_21798_",
  "eco2_21799_",
  "eco2_21800_",
  "eco2_21801_",
  "eco2_21806_",
  "eco2_23431_",
  "eco2_23566_",
  "eco2_23567_",
  "eco2_32917_",
  "eco2_32918_",
  "eco2_32919_",
  "eco2_32920_",
  "eco2_32921_",
  "eco2_32938_",
  "eco2_32939_",
  "eco2_32940_",
  "eco2_32941_",
  "eco2_32942_",
  "eco2_32943_",
  "eco2_32944_",
  "eco2_32945_",
  "eco2_32946_",
  "eco2_32947_",
  "eco2_32948_",
  "eco2_33182_",
  "eco2_33183_",
  "eco2_33184_",
  "eco2_33185_",
  "eco2_33192_",
  "eco2_33193_",
  "eco2_33198_",
  "eco2_33199_",
  "eco2_33200_",
  "eco2_33201_",
  "eco2_33202_",
  "eco2_33203_",
  "eco2_33204_",
  "eco2_33205_",
  "eco2_33206_",
  "rebuffer3495",
  "rebuffer3589",
  "rebuffer3602",
  "rebuffer3746",
  "rebuffer3747",
  "rebuffer3749",
  "rebuffer3750",
  "rebuffer3889",
  "rebuffer4624",
  "rebuffer4625",
  "rebuffer4626",
  "rebuffer4627",
  "rebuffer4869",
  "rebuffer4870",
  "rebuffer4871",
  "rebuffer4872",
  "rebuffer4873",
  "rebuffer4874",
  "rebuffer4875",
  "rebuffer4876",
  "rebuffer4877",
  "rebuffer4878",
  "rebuffer4879",
  "rebuffer4880",
  "rebuffer4881",
  "rebuffer4882",
  "rebuffer4883",
  "rebuffer4884",
  "rebuffer4885",
  "rebuffer4886",
  "rebuffer4887",
  "rebuffer4888",
  "rebuffer4889",
  "rebuffer4890",
  "rebuffer4891",
  "rebuffer4892",
  "rebuffer4893",
  "rebuffer4894",
  "rebuffer4895",
  "rebuffer4896",
  "rebuffer4897",
  "rebuffer4898",
  "rebuffer4899",
  "rebuffer4900",
  "rebuffer4901",
  "rebuffer4902",
  "rebuffer4903",
  "rebuffer4904",
  "rebuffer4905",
  "rebuffer4906",
  "rebuffer4907",
  "rebuffer4908",
  "rebuffer4909",
  "rebuffer4910",
  "rebuffer4911",
  "rebuffer4912",
  "rebuffer4913",
  "rebuffer4914",
  "rebuffer4915",
  "rebuffer4916",
  "rebuffer4917",
  "rebuffer4918",
  "rebuffer4919",
  "rebuffer4920",
  "rebuffer4921",
  "rebuffer4922",
  "rebuffer4923",
  "rebuffer4924",
  "rebuffer4925",
  "rebuffer4926",
  "rebuffer4927",
  "rebuffer4928",
  "rebuffer4929",
  "rebuffer4930",
  "rebuffer4931",
  "rebuffer4932",
  "rebuffer4933",
  "rebuffer4934",
  "rebuffer4935",
  "rebuffer4936",
  "rebuffer4937",
  "rebuffer4938",
  "rebuffer4939",
  "rebuffer4940",
  "rebuffer4941",
  "rebuffer6559",
  "rebuffer6560",
  "rebuffer6561",
  "rebuffer6567",
  "rebuffer6568",
  "rebuffer6569",
  "rebuffer6639",
  "rebuffer6640",
  "rebuffer6641",
  "rebuffer6648",
  "rebuffer6814",
  "rebuffer6877",
  "rebuffer6878",
  "rebuffer7451",
  "rebuffer8048",
  "rebuffer8049",
  "rebuffer8579",
  "rebuffer8649",
  "remap9262",
  # end of the removed gates
]
reason = "the old cones' gates and their buffers are removed because their registers take the resynthesized cones; the nine new flops of the synchronizers, the probe port's reset copy and the host slot's mark are new sinks of the clock trees"

# modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/slv_cluster_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slv_cluster_900.sdc"]

# The cluster is placed twice on the chip, so its outline is held below the
# specification's bound.
[[goal]]
figure = "die_area_um2"
max = 120000

# No start cell moves, and the ECO adds at most twice the new cones: 1051
# gates and 9 flops in the resynthesized netlist (build/eco3_900/cones/cones.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2120

# The revision's own runs of the cluster bench that need no flop inside the
# cluster. Its design file holds the twelve runs that a bench may have, so
# these join coverage and mutants as a bench of their own.
[[extra_bench]]
top = "slv_cluster_tb"
files = ["build/eco3_900/src/tb/slv_cluster_tb.sv"]
plusargs = ["+test=short_reset_probe", "+test=host_step"]

# macros; the grade's tile is judged by its own run, not by the 800 MHz tile's
[[macro]]
name = "slv_tile"
lef = "$tile_views/slv_tile.lef"
gds = "$tile/6_final.gds"
report = "build/signoff/slv_tile_900_eco3/report.json"
lib = { slow = "$tile_views/slv_tile_slow.lib", typical = "$tile_views/slv_tile_typ.lib", fast = "$tile_views/slv_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

# ports that the specification's budgets leave to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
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
scheme = "synchroniser"
from = ["u_apb_bank.u_core_live_sync*"]
reason = "the core reset as the APB side has seen it, back into the core domain, which holds busy until then"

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

# power on the workload at the grade's period, fed at the bump array of the power
# plan (40 um checkerboard, 16 um pads)
# on the M9 straps of each bump's net under its pad; the feed points are the
# output of flow/cluster/floorplan.py --sources
[power]
mode = "func"
workload = "test=workload +apb_ns=10 +period_ns=1.111"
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
