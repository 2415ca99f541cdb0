include = "signoff/core.limits.toml"
design = "designs/core-drop.json"
cells = 30000

[vars]
result = "start"
results = "build/core-drop/results/ihp-sg13g2/core"
odb = "${results}/${result}/6_final.odb"
gds = "${results}/${result}/6_final.gds"

[files]
synth = "${results}/base/1_2_yosys.v"
odb = "${odb}"
gds = "${gds}"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[mode]]
name = "func"
sdc = ["tests/cases/core/flow/func.sdc"]

[[mode]]
name = "test"
sdc = ["tests/cases/core/flow/test.sdc"]

[decks]
density = true
# as at a release of over 10,000 cells: the kit's extra rules take most of a run's time at this size
extra_rules = false

[frozen]
start = "build/core/results/ihp-sg13g2/core/start/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the netlist drop adds the counter flip-flops and their clock leaf buffers, and removes the cells that its patch left without loads"
except = [
  "u_core.u_pipeline.counters.*", "eco_clkbuf_*", "_10988_", "_11031_", "_11043_", "_11044_", "_11045_", "_11050_",
  "_11051_", "_11053_", "_11054_", "_11055_", "_11063_", "_11064_", "_11065_", "_11066_", "_11072_", "_11073_",
  "_11081_", "_11082_", "_11083_", "_11089_", "_11090_", "_11091_", "_11092_", "_11094_", "_11095_", "_11096_",
  "_11102_", "_11103_", "_11104_", "_11105_", "_11113_", "_11114_", "_11120_", "_11121_", "_11129_", "_11130_",
  "_11139_", "_11140_", "_11141_", "_11150_", "_11152_", "_11153_", "_11154_", "_11160_", "_11162_", "_11163_",
  "_11164_", "_11166_", "_11168_", "_11169_", "_11170_", "_11171_", "_11172_", "_11173_", "_11179_", "_11180_",
  "_11188_", "_11189_", "_11190_", "_11193_", "_11194_", "_11195_", "_11196_", "_11197_", "_11198_", "_11200_",
  "_11201_", "_11202_", "_11203_", "_11204_", "_11205_", "_11206_", "_11207_", "_11208_", "_11213_", "_11214_",
  "_11218_", "_11219_", "_11224_", "_11225_", "_11226_", "_11234_", "_11235_", "_11236_", "_11243_", "_11244_",
  "_11245_", "_11247_", "_11248_", "_11249_", "_11255_", "_11258_", "_11259_", "_11271_", "_11272_", "_11273_",
  "_11275_", "_11276_", "_11277_", "_11279_", "_11280_", "_11281_", "_11284_", "_11285_", "_11286_", "_11287_",
  "_11288_", "_11289_", "_11290_", "_11292_", "_11293_", "_11322_", "_11372_", "_11384_", "_11405_", "_11421_",
  "_11458_", "_11459_", "_11461_", "_11462_", "_11463_", "_11464_", "_11668_", "_11692_", "_11703_", "_11729_",
  "_11741_", "_11889_", "_12425_", "_12426_", "_12427_", "_12428_", "_12453_", "_12483_", "_12486_", "_12487_",
  "_12490_", "_12491_", "_12492_", "_12493_", "_12494_", "_12499_", "_12501_", "_12503_", "_12510_", "_12511_",
  "_12512_", "_12514_", "_12517_", "_12518_", "_12519_", "_12521_", "_12522_", "_12524_", "_12525_", "_12526_",
  "_12527_", "_12528_", "_12533_", "_12535_", "_12537_", "_12543_", "_12544_", "_12545_", "_12547_", "_12548_",
  "_12549_", "_12550_", "_12552_", "_12553_", "_12562_", "_12568_", "_12569_", "_12570_", "_12572_", "_12573_",
  "_12574_", "_12577_", "_12578_", "_12583_", "_12584_", "_12585_", "_12587_", "_12588_", "_12589_", "_12590_",
  "_12592_", "_12593_", "_12596_", "_12597_", "_12598_", "_12599_", "_12600_", "_12601_", "_12604_", "_12605_",
  "_12608_", "_12609_", "_12613_", "_12616_", "_12617_", "_12620_", "_12621_", "_12622_", "_12623_", "_12624_",
  "_12625_", "_12714_", "_12715_", "_12716_", "_12717_", "_12719_", "_12722_", "_12723_", "_14803_", "_14804_",
  "_14806_", "_14807_", "_14813_", "_14814_", "_14816_", "_14822_", "_14823_", "_14824_", "_14834_", "_14835_",
  "_14837_", "_14838_", "_14839_", "_14846_", "_14847_", "_14848_", "_14851_", "_14852_", "_14854_", "_14855_",
  "_14856_", "_14858_", "_14861_", "_14862_", "_14863_", "_14864_", "_14865_", "_14869_", "_14870_", "_14871_",
  "_14872_", "_14873_", "_14877_", "_14878_", "_14879_", "_14880_", "_14881_", "_14884_", "_14885_", "_14886_",
  "_14887_", "_14890_", "_14891_", "_14893_", "_14894_", "_14895_", "_14896_", "_14897_", "_14898_", "_14899_",
  "_14900_", "_14901_", "_14902_", "_14903_", "_14904_", "_14905_", "_14907_", "_14908_", "_14910_", "_14911_",
  "_14912_", "_14913_", "_14914_", "_14915_", "_14916_", "_14917_", "_14918_", "_14919_", "_14921_", "_14922_",
  "_14923_", "_14924_", "_14925_", "_14926_", "_14929_", "_14930_", "_14931_", "_14932_", "_14934_", "_14936_",
  "_14937_", "_14938_", "_14939_", "_14940_", "_14941_", "_14942_", "_14943_", "_14944_", "_14945_", "_14946_",
  "_14947_", "_14948_", "_14949_", "_14950_", "_14951_", "_14952_", "_14953_", "_14954_", "_14955_", "_14956_",
  "_14958_", "_14959_", "_14976_", "_14982_", "_14983_", "_14986_", "_14987_", "_14988_", "_14989_", "_14990_",
  "_14992_", "_14993_", "_14996_", "_14997_", "_15001_", "_15002_", "_15006_", "_15585_", "_15586_", "_15587_",
  "_15588_", "_15590_", "_15622_", "_15623_", "_15624_", "_15626_", "_15627_", "_15628_", "_18382_", "_18384_",
  "_18385_", "_18386_", "_18388_", "_18416_", "_18418_", "_18419_", "_18424_", "_18425_", "_18439_", "_18440_",
  "_18445_", "_18446_", "_18447_", "_18451_", "_18452_", "_18454_", "_18457_", "_18491_", "_18492_", "_18493_",
  "_18494_", "_18496_", "_18497_", "_18498_", "_18501_", "_18502_", "_18504_", "_18507_", "_18510_", "_18511_",
  "_18512_", "_18513_", "_18515_", "_18516_", "_18517_", "_18520_", "_18521_", "_18523_", "_18526_", "_18529_",
  "_18530_", "_18531_", "_18532_", "_18534_", "_18535_", "_18536_", "_18539_", "_18540_", "_18543_", "_18544_",
  "_18546_", "_18547_", "_18548_", "_18550_", "_18553_", "_18554_", "_18555_", "_18557_", "_18558_", "_18559_",
  "_18560_", "_18563_", "_18564_", "_18565_", "_18567_", "_18568_", "_18569_", "_18570_", "_18573_", "_18574_",
  "_18575_", "_18577_", "_18578_", "_18579_", "_18580_", "_18583_", "_18587_", "_18588_", "_18589_", "_18590_",
  "_18593_", "_18594_", "_18595_", "_18597_", "_18598_", "_18599_", "_18600_", "_18603_", "_18604_", "_18605_",
  "_18607_", "_18608_", "_18609_", "_18610_", "_18614_", "_18615_", "_18616_", "_18618_", "_18619_", "_18620_",
  "_18621_", "_18624_", "_18625_", "_18626_", "_18628_", "_18629_", "_18630_", "_18631_", "_18634_", "_18635_",
  "_18636_", "_18638_", "_18639_", "_18640_", "_18641_", "_18644_", "_20851_", "_20852_", "_20861_", "_20863_",
  "_20866_", "_20867_", "_20872_", "_20873_", "_20874_", "_20875_", "_20876_", "_20966_", "_20967_", "_20968_",
  "_20969_", "_20970_", "_20971_", "_21061_", "_21338_", "_21339_", "_21340_", "_21341_", "_21342_", "_21343_",
  "_21344_", "_21345_", "_21346_", "_21347_", "_21348_", "_21349_", "_21352_", "_21353_", "_21354_", "_21355_",
  "_21356_", "_21357_", "_21358_", "_21359_", "_21360_", "_21361_", "_21362_", "_21363_", "_21364_", "_21365_",
  "_21366_", "_21367_", "_21368_", "_21369_", "_21370_", "_21371_", "_21374_", "_21375_", "_21376_", "_21377_",
  "_21378_", "_21379_", "_21380_", "_21381_", "_21382_", "_21383_", "_21385_", "_21386_", "_21387_", "_21388_",
  "_21389_", "_21390_", "_21391_", "_21392_", "_21393_", "_21394_", "_21395_", "_21396_", "_21397_", "_21398_",
  "_21399_", "_21400_", "_21403_", "_21404_", "_21405_", "_21406_", "_21407_", "_21408_", "_21409_", "_21410_",
  "_21411_", "_21412_", "_21413_", "_21414_", "_21415_", "_21416_", "_21417_", "_21418_", "_21419_", "_21420_",
  "_21421_", "_21423_", "_21424_", "_21425_", "_21426_", "_21427_", "_21429_", "_21430_", "_21431_", "_21434_",
  "_21435_", "_21436_", "_21437_", "_21438_", "_21439_", "_21440_", "_21441_", "_21442_", "_21443_", "_21444_",
  "_21445_", "_21446_", "_21447_", "_21448_", "_21449_", "_21450_", "_21451_", "_21452_", "_21453_", "_21454_",
  "_21455_", "_21456_", "_21457_", "_21458_", "_21460_", "_21461_", "_21462_", "_21463_", "_21464_", "_21465_",
  "_21466_", "_21467_", "_21468_", "_21469_", "_22121_", "_22122_", "_22123_", "_22127_", "_22128_", "hold7463",
  "hold7468", "hold7477", "hold7489", "hold7497", "hold7500", "hold7502", "hold7506", "hold7509", "hold7519",
  "hold7524", "hold7525", "hold7527", "hold7530", "hold7535", "hold7537", "hold7538", "hold7541", "hold7551",
  "hold7561", "hold7562", "hold7577", "hold7584", "hold7585", "hold7590", "hold7594", "hold7598", "hold7600",
  "hold7602", "hold7605", "hold7611", "hold7627", "hold8903", "place5527", "place5528", "place5529", "place5530",
  "place5531", "place5532", "place5533", "place5534", "place5535", "place5538", "place5539", "place5540",
  "place5541", "place5542", "place5543", "place5544", "place5545", "place5546", "place5547", "place5548",
  "place5549", "place5550", "place5552", "place5553", "place5554", "place5555", "place5557", "place5558",
  "place5559", "place5560", "place5561", "place5568", "place5569", "place5570", "place5619", "place5620",
  "place5621", "place5622", "place5623", "place5624", "place5625", "place5626", "place5627", "place5628",
  "place5629", "place5635", "place5636", "place5637", "place5638", "place5658", "place5659", "place5660",
  "place5661", "place5662", "place5663", "place5664", "place5665", "place5666", "place5667", "place5668",
  "place5784", "place5829", "place5830", "place5831", "place5832", "place5833", "place5834", "place5835",
  "place5837", "place5868", "place5923", "place5961", "place5962", "place5963", "place5964", "place5969",
  "place5970", "place6000", "place6001", "place6002", "place6003", "place6071", "place6384", "place6385",
  "place6386", "place6605", "place6606", "place6607", "place6686", "place6687", "place6689", "place6691",
  "place6692", "place6694", "place6695", "place6696", "place6697", "place6698", "place6699", "place6712", "wire6827",
  "wire6829", "wire6830", "wire6831", "wire6834", "wire6835", "wire6838", "wire6839", "wire6840", "wire6841",
  "wire6842", "wire6843", "wire6846", "wire6847", "wire6848", "wire6851", "wire6854", "wire6855", "wire6856",
  "wire6857", "wire6858", "wire6859", "wire6860", "wire6861", "wire6862", "wire6863", "wire6864", "wire6865",
  "wire6866", "wire6867", "wire6868", "wire6869", "wire6870", "wire6871", "wire6872", "wire6873", "wire6874",
  "wire6875", "wire6876", "wire6877", "wire6878", "wire6879", "wire6880", "wire6881", "wire6882", "wire6883",
  "wire6884", "wire6885", "wire6886", "wire6887", "wire6888", "wire6889", "wire6890", "wire6891", "wire6892",
  "wire6893", "wire6894", "wire6895", "wire6896", "wire6897", "wire6898", "wire6899", "wire6900", "wire6901",
  "wire6902", "wire6903", "wire6904", "wire6905", "wire6906", "wire6907", "wire6908", "wire6909", "wire6910",
  "wire6911", "wire6912", "wire6913", "wire6914", "wire6915", "wire6916", "wire6917", "wire6918", "wire6919",
  "wire6920", "wire6921", "wire8887", "wire8888", "wire8889", "wire8890", "wire8891"
]
