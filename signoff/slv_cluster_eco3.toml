# slv_cluster sign-off, third ECO revision (release 1.5) on the routed layout of release 1.4
include = "signoff/slv_cluster_eco3.limits.toml"
design = "designs/slv_cluster_eco3.json"

[vars]
tile = "build/tile_eco3"
tile_views = "build/tile_eco3/orfs/results/asap7/slv_tile/base"
start = "build/eco2"
eco = "build/eco3"

# the netlist of the patched RTL's synthesis, and the layout after the ECO
[files]
synth = "$eco/synth/slv_cluster.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The routed top of release 1.4 at this grade (run X1) is the start. Every
# start cell keeps its place and the tree its cells; the tiles read the
# third revision's tile, whose abstract equals the frozen tile's. Listed
# below are the gates of the old cones that the ECO removes, found in the
# start and named in build/eco3/removed.txt, because their registers take the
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
  "_20506_",
  "_20508_",
  "_21087_",
  "_21088_",
  "_21089_",
  "_21090_",
  "_21091_",
  "_21092_",
  "_21093_",
  "_21094_",
  "_21096_",
  "_21113_",
  "_21114_",
  "_21145_",
  "_21146_",
  "_21147_",
  "_21149_",
  "_21150_",
  "_21151_",
  "_21155_",
  "_21156_",
  "_21157_",
  "_21158_",
  "_21159_",
  "_21160_",
  "_21161_",
  "_21162_",
  "_21163_",
  "_21164_",
  "_21165_",
  "_21166_",
  "_21167_",
  "_21168_",
  "_21169_",
  "_21170_",
  "_21171_",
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
  "_21248_",
  "_21249_",
  "_21250_",
  "_21256_",
  "_21258_",
  "_21267_",
  "_21268_",
  "_21269_",
  "_21369_",
  "_21370_",
  "_21371_",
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
  "_21392_",
  "_21393_",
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
  "_21502_",
  "_21505_",
  "_21506_",
  "_21509_",
  "_21512_",
  "_21515_",
  "_21518_",
  "_21521_",
  "_21524_",
  "_21526_",
  "_21527_",
  "_21529_",
  "_21530_",
  "_21563_",
  "_21564_",
  "_21566_",
  "_21567_",
  "_21568_",
  "_21569_",
  "_21570_",
  "_21571_",
  "_21572_",
  "_21573_",
  "_21574_",
  "_21575_",
  "_21576_",
  "_21577_",
  "_21578_",
  "_21579_",
  "_21580_",
  "_21581_",
  "_21582_",
  "_21583_",
  "_21584_",
  "_21585_",
  "_21586_",
  "_21587_",
  "_21588_",
  "_21589_",
  "_21590_",
  "_21591_",
  "_21592_",
  "_21593_",
  "_21594_",
  "_21595_",
  "_21596_",
  "_21597_",
  "_21598_",
  "_21599_",
  "_21600_",
  "_21601_",
  "_21602_",
  "_21603_",
  "_21604_",
  "_21605_",
  "_21606_",
  "_21607_",
  "_21608_",
  "_21609_",
  "_21610_",
  "_21611_",
  "_21612_",
  "_21613_",
  "_21614_",
  "_21615_",
  "_21698_",
  "_21700_",
  "_21704_",
  "_21710_",
  "_21713_",
  "_21714_",
  "_21716_",
  "_21735_",
  "_21736_",
  "_21737_",
  "_21738_",
  "_21739_",
  "_21740_",
  "_21743_",
  "_21744_",
  "_21745_",
  "_21746_",
  "_21747_",
  "_21748_",
  "_21749_",
  "_21750_",
  "_21751_",
  "_21752_",
  "_21753_",
  "_21754_",
  "_21755_",
  "_21756_",
  "_21757_",
  "_21758_",
  "_21759_",
  "_21760_",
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
  "_21806_",
  "_21808_",
  "_21809_",
  "_21810_",
  "_21812_",
  "_21813_",
  "_21814_",
  "_21815_",
  "_21816_",
  "_21817_",
  "_21818_",
  "_21819_",
  "_21820_",
  "_21821_",
  "_21822_",
  "_21823_",
  "_21824_",
  "_21825_",
  "_21826_",
  "_21827_",
  "_21828_",
  "_21829_",
  "_21830_",
  "_21831_",
  "_21832_",
  "_21833_",
  "_21834_",
  "_21835_",
  "_21836_",
  "_21837_",
  "_21838_",
  "_21839_",
  "_21840_",
  "_21841_",
  "_21842_",
  "_21843_",
  "_21844_",
  "_21845_",
  "_21846_",
  "_21847_",
  "_21848_",
  "_21849_",
  "_21850_",
  "_21851_",
  "_21852_",
  "_21853_",
  "_21854_",
  "_21855_",
  "_21856_",
  "_21857_",
  "_21858_",
  "_21859_",
  "_21860_",
  "_21861_",
  "_21862_",
  "_21863_",
  "_21864_",
  "_21865_",
  "_21866_",
  "_21867_",
  "_21868_",
  "_21869_",
  "_21870_",
  "_21871_",
  "_21872_",
  "_21873_",
  "_21874_",
  "_21875_",
  "_21876_",
  "_21877_",
  "_21878_",
  "_21879_",
  "_21880_",
  "_21881_",
  "_21882_",
  "_21883_",
  "_21884_",
  "_21885_",
  "_21886_",
  "_21887_",
  "_21888_",
  "_21889_",
  "_21890_",
  "_21891_",
  "_21892_",
  "_21893_",
  "_21894_",
  "_21895_",
  "_21896_",
  "_21897_",
  "_21898_",
  "_21899_",
  "_21900_",
  "_21901_",
  "_21902_",
  "_21903_",
  "_21904_",
  "_21905_",
  "_21906_",
  "_21907_",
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
  "_21974_",
  "_21975_",
  "_21976_",
  "_21977_",
  "_21978_",
  "_21979_",
  "_21980_",
  "_21981_",
  "_21982_",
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
  "_21993_",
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
  "_22009_",
  "_22013_",
  "_22015_",
  "_22017_",
  "_22019_",
  "_22021_",
  "_22023_",
  "_22025_",
  "_22029_",
  "_22031_",
  "_22033_",
  "_22039_",
  "_22051_",
  "_22054_",
  "_22057_",
  "_22060_",
  "_22063_",
  "_22069_",
  "_22075_",
  "_22078_",
  "_22084_",
  "_22087_",
  "_22094_",
  "_22096_",
  "_22098_",
  "_22100_",
  "_22102_",
  "_22157_",
  "_22158_",
  "_22160_",
  "_22161_",
  "_22163_",
  "_22164_",
  "_22166_",
  "_22167_",
  "_22169_",
  "_22170_",
  "_22172_",
  "_22173_",
  "_22175_",
  "_22176_",
  "_22178_",
  "_22179_",
  "_22181_",
  "_22182_",
  "_22184_",
  "_22185_",
  "_22187_",
  "_22188_",
  "_22190_",
  "_22191_",
  "_22193_",
  "_22194_",
  "_22196_",
  "_22197_",
  "_22199_",
  "_22200_",
  "_22202_",
  "_22203_",
  "_22205_",
  "_22206_",
  "_32788_",
  "_32790_",
  "_32793_",
  "_32794_",
  "_32797_",
  "_32798_",
  "_32799_",
  "_32800_",
  "_32801_",
  "_32802_",
  "_32804_",
  "_32806_",
  "_32807_",
  "_32915_",
  "_32926_",
  "_32927_",
  "_32935_",
  "_32980_",
  "_32986_",
  "_32997_",
  "eco2_20241_",
  "eco2_21173_",
  "eco2_21174_",
  "eco2_21175_",
  "eco2_21176_",
  "eco2_21177_",
  "eco2_21178_",
  "eco2_21179_",
  "eco2_21180_",
  "eco2_21181_",
  "eco2_21182_",
  "eco2_21183_",
  "eco2_21184_",
  "eco2_21193_",
  "eco2_21194_",
  "eco2_21195_",
  "eco2_21196_",
  "eco2_21197_",
  "eco2_21198_",
  "eco2_21199_",
  "eco2_21200_",
  "eco2_21201_",
  "eco2_21202_",
  "eco2_21269_",
  "eco2_21270_",
  "eco2_21271_",
  "eco2_21274_",
  "eco2_21275_",
  "eco2_21277_",
  "eco2_21278_",
  "eco2_21279_",
  "eco2_21283_",
  "eco2_21284_",
  "eco2_21286_",
  "eco2_21287_",
  "eco2_21288_",
  "eco2_21289_",
  "eco2_21290_",
  "eco2_21291_",
  "eco2_21292_",
  "eco2_21296_",
  "eco2_21298_",
  "eco2_21299_",
  "eco2_21301_",
  "eco2_21302_",
  "eco2_21303_",
  "eco2_21304_",
  "eco2_21307_",
  "eco2_21308_",
  "eco2_21309_",
  "eco2_21317_",
  "eco2_21318_",
  "eco2_21319_",
  "eco2_21559_",
  "eco2_21575_",
  "eco2_21576_",
  "eco2_21579_",
  "eco2_21580_",
  "eco2_21583_",
  "eco2_21584_",
  "eco2_21676_",
  "eco2_21679_",
  "eco2_21700_",
  "eco2_21701_",
  "eco2_21702_",
  "eco2_21703_",
  "eco2_21706_",
  "eco2_21707_",
  "eco2_21710_",
  "eco2_21711_",
  "eco2_21712_",
  "eco2_21713_",
  "eco2_21714_",
  "eco2_21715_",
  "eco2_21718_",
  "eco2_22494_",
  "eco2_22495_",
  "eco2_22496_",
  "eco2_23448_",
  "eco2_23587_",
  "eco2_32919_",
  "eco2_32920_",
  "eco2_32921_",
  "eco2_32934_",
  "eco2_32935_",
  "eco2_32936_",
  "eco2_32937_",
  "eco2_32938_",
  "eco2_32939_",
  "eco2_32940_",
  "eco2_32941_",
  "eco2_32942_",
  "eco2_32943_",
  "eco2_32944_",
  "eco2_33109_",
  "eco2_33152_",
  "eco2_33153_",
  "eco2_33154_",
  "eco2_33155_",
  "eco2_33166_",
  "eco2_33167_",
  "eco2_33168_",
  "eco2_33169_",
  "eco2_33170_",
  "eco2_33171_",
  "eco2_33172_",
  "eco2_33173_",
  "eco2_33174_",
  "eco2_33175_",
  "eco2_33176_",
  "eco_20242_",
  "eco_20596_",
  "eco_20597_",
  "eco_21173_",
  "eco_21174_",
  "eco_21179_",
  "eco_21180_",
  "eco_21181_",
  "eco_21182_",
  "eco_21183_",
  "eco_21184_",
  "eco_21185_",
  "eco_21186_",
  "eco_21187_",
  "eco_21188_",
  "eco_21189_",
  "eco_21190_",
  "eco_21244_",
  "eco_21245_",
  "eco_21246_",
  "eco_21247_",
  "eco_21248_",
  "eco_21249_",
  "eco_21250_",
  "eco_21251_",
  "eco_21253_",
  "eco_21254_",
  "eco_21255_",
  "eco_21257_",
  "eco_21259_",
  "eco_21261_",
  "eco_21263_",
  "eco_21265_",
  "eco_21267_",
  "eco_21269_",
  "eco_21271_",
  "eco_21273_",
  "eco_21275_",
  "eco_21277_",
  "eco_21279_",
  "eco_21281_",
  "eco_21283_",
  "eco_21316_",
  "eco_21317_",
  "eco_21319_",
  "eco_21320_",
  "eco_21321_",
  "eco_21322_",
  "eco_21323_",
  "eco_21324_",
  "eco_21325_",
  "eco_21328_",
  "eco_21329_",
  "eco_21332_",
  "eco_21333_",
  "eco_21334_",
  "eco_21335_",
  "eco_21336_",
  "eco_21337_",
  "eco_21338_",
  "eco_21339_",
  "eco_21340_",
  "eco_21341_",
  "eco_21342_",
  "eco_21343_",
  "eco_21344_",
  "eco_21347_",
  "eco_21348_",
  "eco_21349_",
  "eco_21350_",
  "eco_21351_",
  "eco_21352_",
  "eco_21353_",
  "eco_21354_",
  "eco_21355_",
  "eco_21356_",
  "eco_21359_",
  "eco_21360_",
  "eco_21361_",
  "eco_21362_",
  "eco_21363_",
  "eco_21365_",
  "eco_21366_",
  "eco_21367_",
  "eco_21368_",
  "eco_21372_",
  "eco_21373_",
  "eco_21374_",
  "eco_21375_",
  "eco_21376_",
  "eco_21377_",
  "eco_21378_",
  "eco_21379_",
  "eco_21380_",
  "eco_21381_",
  "eco_21382_",
  "eco_21383_",
  "eco_21384_",
  "eco_21385_",
  "eco_21386_",
  "eco_21387_",
  "eco_21388_",
  "eco_21389_",
  "eco_21390_",
  "eco_21391_",
  "eco_21392_",
  "eco_21393_",
  "eco_21394_",
  "eco_21395_",
  "eco_21396_",
  "eco_21397_",
  "eco_21398_",
  "eco_21399_",
  "eco_21400_",
  "eco_21401_",
  "eco_21402_",
  "eco_21403_",
  "eco_21404_",
  "eco_21405_",
  "eco_21406_",
  "eco_21407_",
  "eco_21408_",
  "eco_21409_",
  "eco_21410_",
  "eco_21411_",
  "eco_21412_",
  "eco_21413_",
  "eco_21414_",
  "eco_21415_",
  "eco_21416_",
  "eco_21417_",
  "eco_21418_",
  "eco_21419_",
  "eco_21420_",
  "eco_21421_",
  "eco_21422_",
  "eco_21423_",
  "eco_21424_",
  "eco_21425_",
  "eco_21426_",
  "eco_21427_",
  "eco_21428_",
  "eco_21429_",
  "eco_21430_",
  "eco_21431_",
  "eco_21432_",
  "eco_21433_",
  "eco_21434_",
  "eco_21435_",
  "eco_21436_",
  "eco_21437_",
  "eco_21438_",
  "eco_21439_",
  "eco_21440_",
  "eco_21441_",
  "eco_21442_",
  "eco_21443_",
  "eco_21444_",
  "eco_21445_",
  "eco_21446_",
  "eco_21447_",
  "eco_21448_",
  "eco_21449_",
  "eco_21450_",
  "eco_21451_",
  "eco_21452_",
  "eco_21453_",
  "eco_21454_",
  "eco_21455_",
  "eco_21456_",
  "eco_21457_",
  "eco_21458_",
  "eco_21459_",
  "eco_21460_",
  "eco_21461_",
  "eco_21462_",
  "eco_21463_",
  "eco_21464_",
  "eco_21465_",
  "eco_21466_",
  "eco_21467_",
  "eco_21468_",
  "eco_21469_",
  "eco_21470_",
  "eco_21471_",
  "eco_21472_",
  "eco_21533_",
  "eco_21534_",
  "eco_21535_",
  "eco_21602_",
  "eco_21603_",
  "eco_21604_",
  "eco_21605_",
  "eco_21606_",
  "eco_21607_",
  "eco_21608_",
  "eco_21609_",
  "eco_21610_",
  "eco_21611_",
  "eco_21612_",
  "eco_21613_",
  "eco_21614_",
  "eco_21615_",
  "eco_21616_",
  "eco_21617_",
  "eco_21618_",
  "eco_21619_",
  "eco_21620_",
  "eco_21621_",
  "eco_21622_",
  "eco_21623_",
  "eco_21624_",
  "eco_21638_",
  "eco_21639_",
  "eco_21640_",
  "eco_21665_",
  "eco_21666_",
  "eco_21667_",
  "eco_21668_",
  "eco_21669_",
  "eco_21670_",
  "eco_21671_",
  "eco_21672_",
  "eco_21673_",
  "eco_21704_",
  "eco_21706_",
  "eco_21707_",
  "eco_21709_",
  "eco_21710_",
  "eco_21712_",
  "eco_21713_",
  "eco_21715_",
  "eco_21716_",
  "eco_21718_",
  "eco_21719_",
  "eco_21720_",
  "eco_21722_",
  "eco_21727_",
  "eco_21728_",
  "eco_21730_",
  "eco_21731_",
  "eco_21732_",
  "eco_21734_",
  "eco_21735_",
  "eco_21736_",
  "eco_21738_",
  "eco_21739_",
  "eco_21741_",
  "eco_21742_",
  "eco_21744_",
  "eco_21745_",
  "eco_21747_",
  "eco_21748_",
  "eco_21750_",
  "eco_21751_",
  "eco_21753_",
  "eco_21754_",
  "eco_21756_",
  "eco_33093_",
  "eco_33094_",
  "eco_33095_",
  "eco_33096_",
  "eco_33097_",
  "eco_33161_",
  "eco_33162_",
  "eco_33163_",
  "eco_33164_",
  "eco_33165_",
  "eco_33166_",
  "eco_33178_",
  "eco_33179_",
  "eco_33180_",
  "rebuffer3341",
  "rebuffer3342",
  "rebuffer3343",
  "rebuffer3344",
  "rebuffer3345",
  "rebuffer3346",
  "rebuffer3397",
  "rebuffer3398",
  "rebuffer3543",
  "rebuffer3545",
  "rebuffer3580",
  "rebuffer3581",
  "rebuffer3608",
  "rebuffer3609",
  "rebuffer4779",
  "rebuffer4780",
  "rebuffer4781",
  "rebuffer4782",
  "rebuffer4785",
  "rebuffer4786",
  "rebuffer4787",
  "rebuffer4788",
  "rebuffer4789",
  "rebuffer4790",
  "rebuffer4793",
  "rebuffer4794",
  "rebuffer4795",
  "rebuffer4796",
  "rebuffer4797",
  "rebuffer4798",
  "rebuffer4799",
  "rebuffer4800",
  "rebuffer4801",
  "rebuffer4802",
  "rebuffer4803",
  "rebuffer4804",
  "rebuffer4805",
  "rebuffer4806",
  "rebuffer4807",
  "rebuffer4808",
  "rebuffer6695",
  "rebuffer6859",
  "rebuffer6860",
  "rebuffer6861",
  "rebuffer6862",
  "rebuffer6946",
  "rebuffer6947",
  "rebuffer6989",
  "rebuffer6990",
  "rebuffer7019",
  "rebuffer7047",
  "rebuffer7065",
  "rebuffer843",
  "remap8916",
  "remap8917",
  "remap8918",
  "remap8919",
  "remap8920",
  "remap8921",
  "remap8922",
  "remap8923",
  # end of the removed gates
]
reason = "the old cones' gates and their buffers are removed because their registers take the resynthesized cones; the nine new flops of the synchronizers, the probe port's reset copy and the host slot's mark are new sinks of the clock trees"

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

# No start cell moves, and the ECO adds at most twice the new cones: 1028
# gates and 9 flops in the resynthesized netlist (build/eco3/cones/cones.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2074

# The revision's own runs of the cluster bench that need no flop inside the
# cluster. Its design file holds the twelve runs that a bench may have, so
# these join coverage and mutants as a bench of their own.
[[extra_bench]]
top = "slv_cluster_tb"
files = ["build/eco3/src/tb/slv_cluster_tb.sv"]
plusargs = ["+test=short_reset_probe", "+test=host_step"]

# macros
[[macro]]
name = "slv_tile"
lef = "$tile_views/slv_tile.lef"
gds = "$tile/6_final.gds"
report = "build/signoff/slv_tile_eco3/report.json"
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
