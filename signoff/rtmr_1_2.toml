include = "signoff/rtmr.limits.toml"
name = "rtmr_1_2"
design = "designs/rtmr_1_2.json"

[files]
synth = "build/eco/synth/rtmr.v"
def = "build/eco/final/rtmr.def"
gds = "build/eco/final/rtmr.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_func.sdc", "constraints/rtmr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rtmr/views/fakeregfile_32x46.lib", typical = "build/rtmr/views/fakeregfile_32x46.lib", fast = "build/rtmr/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "rtmr_lane"
lef = "build/rtmr_lane/views/rtmr_lane.lef"
gds = "build/rtmr_lane/final/rtmr_lane.gds"
lib = { slow = "build/rtmr_lane/views/rtmr_lane_slow.lib", typical = "build/rtmr_lane/views/rtmr_lane_typical.lib", fast = "build/rtmr_lane/views/rtmr_lane_fast.lib" }
report = "build/signoff/lane_1_2/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

# the same transmit budget as at the lane, from the mean arrival of the registers that the tree balances with the lanes' pin registers
[[timing.port]]
name = "phy*_tx_*"
modes = ["func"]
output_ns = [-0.08, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies in bits 31 to 12, so the upper write data and its two byte strobes are not read"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data into the lanes' chain heads, which the lanes take at SI only while scan_en is high; functional mode holds scan_en low and takes the setup checks off the scan ports at both levels, and the scan data is timed in shift mode"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_clkgen.u_reset_sync.catch_reg"]
reason = "transmit reset port, caught without a clock and synchronized by the top's synchronizer"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "rx_rst_n*"]
to = ["u_lane*.tx_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane releases its resets through synchronizers of its own, which the lane level's crossing check holds to the reset scheme"

[[crossing]]
scheme = "other"
from = ["phy*_rx_status", "phy*_rx_data"]
to = ["u_lane*.phy_rx_status", "u_lane*.phy_rx_data"]
reason = "PHY receive inputs go straight to the lane's pin registers on that lane's receive clock, where the lane level times them against the PHY budget; the flat timing check times the whole path"

# release 1.2 is a functional ECO on release 1.0's routed top
[frozen]
start = "build/rtmr/final/rtmr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: written by scripts/eco_frozen.py from the ECO stage's list
except = [
    "_07042_",
    "_07064_",
    "_07082_",
    "_07100_",
    "_07112_",
    "_07148_",
    "_07154_",
    "_07157_",
    "_07166_",
    "_07178_",
    "_07190_",
    "_07223_",
    "_07252_",
    "_07256_",
    "_07268_",
    "_07281_",
    "_07382_",
    "_07629_",
    "_07630_",
    "_07657_",
    "_07660_",
    "_07671_",
    "_07672_",
    "_07684_",
    "_07685_",
    "_07686_",
    "_07690_",
    "_07699_",
    "_07706_",
    "_07707_",
    "_07709_",
    "_07714_",
    "_07715_",
    "_07717_",
    "_07721_",
    "_07725_",
    "_07727_",
    "_07728_",
    "_07729_",
    "_07731_",
    "_07733_",
    "_07741_",
    "_07742_",
    "_07743_",
    "_07745_",
    "_07747_",
    "_07748_",
    "_07749_",
    "_07750_",
    "_07751_",
    "_07753_",
    "_07754_",
    "_07756_",
    "_07757_",
    "_07759_",
    "_07760_",
    "_07761_",
    "_07762_",
    "_07764_",
    "_07765_",
    "_07775_",
    "_07777_",
    "_07779_",
    "_07861_",
    "_07881_",
    "_07883_",
    "_07886_",
    "_07889_",
    "_07896_",
    "_07900_",
    "_07905_",
    "_07906_",
    "_07919_",
    "_07922_",
    "_07926_",
    "_07927_",
    "_07930_",
    "_07933_",
    "_07936_",
    "_07945_",
    "_07946_",
    "_07952_",
    "_07953_",
    "_07955_",
    "_07957_",
    "_07959_",
    "_07980_",
    "_07981_",
    "_07983_",
    "_07984_",
    "_07987_",
    "_07988_",
    "_07989_",
    "_07991_",
    "_07992_",
    "_07993_",
    "_07994_",
    "_07995_",
    "_07996_",
    "_07997_",
    "_07998_",
    "_07999_",
    "_08005_",
    "_08006_",
    "_08007_",
    "_08009_",
    "_08010_",
    "_08011_",
    "_08012_",
    "_08013_",
    "_08014_",
    "_08015_",
    "_08016_",
    "_08017_",
    "_08018_",
    "_08019_",
    "_08020_",
    "_08021_",
    "_08022_",
    "_08023_",
    "_08024_",
    "_08025_",
    "_08026_",
    "_08027_",
    "_08028_",
    "_08029_",
    "_08030_",
    "_08031_",
    "_08032_",
    "_08033_",
    "_08034_",
    "_08035_",
    "_08036_",
    "_08037_",
    "_08038_",
    "_08039_",
    "_08040_",
    "_08041_",
    "_08042_",
    "_08043_",
    "_08044_",
    "_08045_",
    "_08046_",
    "_08047_",
    "_08048_",
    "_08049_",
    "_08050_",
    "_08051_",
    "_08053_",
    "_08054_",
    "_08055_",
    "_08056_",
    "_08057_",
    "_08059_",
    "_08060_",
    "_08061_",
    "_08065_",
    "_08066_",
    "_08067_",
    "_08069_",
    "_08070_",
    "_08071_",
    "_08077_",
    "_08078_",
    "_08079_",
    "_08080_",
    "_08081_",
    "_08082_",
    "_08083_",
    "_08084_",
    "_08085_",
    "_08086_",
    "_08087_",
    "_08088_",
    "_08089_",
    "_08090_",
    "_08091_",
    "_08093_",
    "_08094_",
    "_08095_",
    "_08096_",
    "_08097_",
    "_08102_",
    "_08103_",
    "_08104_",
    "_08105_",
    "_08106_",
    "_08107_",
    "_08108_",
    "_08109_",
    "_08110_",
    "_08111_",
    "_08112_",
    "_08114_",
    "_08151_",
    "_08152_",
    "_08153_",
    "_08154_",
    "_08155_",
    "_08156_",
    "_08157_",
    "_08214_",
    "_08225_",
    "_08226_",
    "_08234_",
    "_08235_",
    "_08236_",
    "_08237_",
    "_08238_",
    "_08239_",
    "_08240_",
    "_08241_",
    "_08242_",
    "_08243_",
    "_08247_",
    "_08250_",
    "_08251_",
    "_08252_",
    "_08253_",
    "_08260_",
    "_08265_",
    "_08266_",
    "_08267_",
    "_08272_",
    "_08276_",
    "_08277_",
    "_08278_",
    "_08310_",
    "_08311_",
    "_08312_",
    "_08313_",
    "_08314_",
    "_08315_",
    "_08316_",
    "_08317_",
    "_08318_",
    "_08319_",
    "_08320_",
    "_08321_",
    "_08322_",
    "_08323_",
    "_08324_",
    "_08325_",
    "_08326_",
    "_08327_",
    "_08328_",
    "_08329_",
    "_08330_",
    "_08331_",
    "_08332_",
    "_08333_",
    "_08334_",
    "_08335_",
    "_08336_",
    "_08337_",
    "_08338_",
    "_08339_",
    "_08340_",
    "_08341_",
    "_08342_",
    "_08343_",
    "_08344_",
    "_08345_",
    "_08346_",
    "_08347_",
    "_08348_",
    "_08349_",
    "_08350_",
    "_08351_",
    "_08352_",
    "_08353_",
    "_08354_",
    "_08355_",
    "_08356_",
    "_08357_",
    "_08371_",
    "_08384_",
    "_08385_",
    "_08387_",
    "_08391_",
    "_08392_",
    "_08393_",
    "_08394_",
    "_08395_",
    "_08396_",
    "_08397_",
    "_08398_",
    "_08399_",
    "_08400_",
    "_08401_",
    "_08402_",
    "_08403_",
    "_08404_",
    "_08405_",
    "_08406_",
    "_08407_",
    "_08408_",
    "_08409_",
    "_08410_",
    "_08411_",
    "_08412_",
    "_08413_",
    "_08416_",
    "_08418_",
    "_08419_",
    "_08420_",
    "_08421_",
    "_08422_",
    "_08423_",
    "_08424_",
    "_08425_",
    "_08426_",
    "_08427_",
    "_08428_",
    "_08429_",
    "_08430_",
    "_08431_",
    "_08432_",
    "_08433_",
    "_08434_",
    "_08435_",
    "_08436_",
    "_08437_",
    "_08438_",
    "_08439_",
    "_08441_",
    "_08442_",
    "_08443_",
    "_08445_",
    "_08446_",
    "_08447_",
    "_08448_",
    "_08449_",
    "_08450_",
    "_08451_",
    "_08452_",
    "_08453_",
    "_08454_",
    "_08455_",
    "_08456_",
    "_08457_",
    "_08458_",
    "_08459_",
    "_08460_",
    "_08461_",
    "_08462_",
    "_08463_",
    "_08464_",
    "_08465_",
    "_08466_",
    "_08467_",
    "_08468_",
    "_08469_",
    "_08470_",
    "_08471_",
    "_08472_",
    "_08473_",
    "_08474_",
    "_08476_",
    "_08477_",
    "_08481_",
    "_08482_",
    "_08483_",
    "_08489_",
    "_08490_",
    "_08491_",
    "_08492_",
    "_08493_",
    "_08494_",
    "_08495_",
    "_08496_",
    "_08497_",
    "_08498_",
    "_08499_",
    "_08500_",
    "_08501_",
    "_08502_",
    "_08503_",
    "_08504_",
    "_08505_",
    "_08506_",
    "_08507_",
    "_08508_",
    "_08509_",
    "_08510_",
    "_08511_",
    "_08512_",
    "_08513_",
    "_08514_",
    "_08515_",
    "_08516_",
    "_08517_",
    "_08518_",
    "_08519_",
    "_08520_",
    "_08521_",
    "_08522_",
    "_08523_",
    "_08524_",
    "_08525_",
    "_08526_",
    "_08527_",
    "_08528_",
    "_08529_",
    "_08530_",
    "_08533_",
    "_08537_",
    "_08539_",
    "_08540_",
    "_08541_",
    "_08542_",
    "_08543_",
    "_08544_",
    "_08545_",
    "_08546_",
    "_08547_",
    "_08548_",
    "_08549_",
    "_08550_",
    "_08551_",
    "_08552_",
    "_08553_",
    "_08554_",
    "_08555_",
    "_08556_",
    "_08557_",
    "_08558_",
    "_08559_",
    "_08560_",
    "_08561_",
    "_08562_",
    "_08563_",
    "_08564_",
    "_08565_",
    "_08566_",
    "_08567_",
    "_08568_",
    "_08569_",
    "_08570_",
    "_08571_",
    "_08574_",
    "_08575_",
    "_08578_",
    "_08579_",
    "_08580_",
    "_08582_",
    "_08583_",
    "_08660_",
    "_08661_",
    "_08662_",
    "_08663_",
    "_08664_",
    "_08665_",
    "_08666_",
    "_08667_",
    "_08668_",
    "_08669_",
    "_08670_",
    "_08671_",
    "_08672_",
    "_08673_",
    "_08674_",
    "_08675_",
    "_08676_",
    "_08677_",
    "_08678_",
    "_08679_",
    "_08680_",
    "_08681_",
    "_08682_",
    "_08683_",
    "_08684_",
    "_08685_",
    "_08686_",
    "_08687_",
    "_08688_",
    "_08689_",
    "_08690_",
    "_08691_",
    "_08692_",
    "_08693_",
    "_08694_",
    "_08695_",
    "_08696_",
    "_08697_",
    "_08698_",
    "_08699_",
    "_08700_",
    "_08701_",
    "_08702_",
    "_08703_",
    "_08704_",
    "_08705_",
    "_08706_",
    "_08707_",
    "_08708_",
    "_08709_",
    "_08710_",
    "_08711_",
    "_08712_",
    "_08713_",
    "_08714_",
    "_08715_",
    "_08716_",
    "_08717_",
    "_08718_",
    "_08719_",
    "_08720_",
    "_08721_",
    "_08722_",
    "_08723_",
    "_08724_",
    "_08725_",
    "_08726_",
    "_08727_",
    "_08728_",
    "_08729_",
    "_08730_",
    "_08731_",
    "_08732_",
    "_08733_",
    "_08734_",
    "_08735_",
    "_08736_",
    "_08737_",
    "_08738_",
    "_08739_",
    "_08740_",
    "_08741_",
    "_08742_",
    "_08743_",
    "_08744_",
    "_08745_",
    "_08746_",
    "_08747_",
    "_08748_",
    "_08749_",
    "_08750_",
    "_08751_",
    "_08752_",
    "_08753_",
    "_08754_",
    "_08755_",
    "_08756_",
    "_08758_",
    "_08768_",
    "_08769_",
    "_08770_",
    "_08771_",
    "_08773_",
    "_08775_",
    "_08776_",
    "_08780_",
    "_08781_",
    "_08782_",
    "_08783_",
    "_08784_",
    "_08785_",
    "_08789_",
    "_08793_",
    "_08794_",
    "_08795_",
    "_08796_",
    "_08797_",
    "_08802_",
    "_08805_",
    "_08807_",
    "_08808_",
    "_08809_",
    "_08810_",
    "_08811_",
    "_08814_",
    "_08818_",
    "_08819_",
    "_08820_",
    "_08868_",
    "_08869_",
    "_08870_",
    "_08871_",
    "_08890_",
    "_08892_",
    "_08930_",
    "_08933_",
    "_08937_",
    "_09280_",
    "_09350_",
    "_10370_",
    "_10728_",
    "_10729_",
    "_10875_",
    "_10903_",
    "_10904_",
    "_10905_",
    "_10906_",
    "_10907_",
    "_10908_",
    "_10909_",
    "_10910_",
    "_10911_",
    "_10912_",
    "_10913_",
    "_10914_",
    "_10915_",
    "_10916_",
    "_10917_",
    "_10918_",
    "_10919_",
    "_10920_",
    "_10921_",
    "_10922_",
    "_10923_",
    "_10924_",
    "_10925_",
    "_10926_",
    "_10940_",
    "_10941_",
    "_10942_",
    "_10944_",
    "_10967_",
    "_10968_",
    "_10972_",
    "_10994_",
    "_10995_",
    "_10996_",
    "_10997_",
    "_10998_",
    "_11000_",
    "_11001_",
    "_11003_",
    "_11011_",
    "_11012_",
    "_11213_",
    "_11214_",
    "_11243_",
    "_11245_",
    "_11252_",
    "_11254_",
    "_11255_",
    "_11258_",
    "_11306_",
    "_11307_",
    "_11314_",
    "_11315_",
    "_11316_",
    "_11317_",
    "_11318_",
    "_11319_",
    "_11320_",
    "_11321_",
    "_11322_",
    "_11323_",
    "_11324_",
    "_11325_",
    "_11326_",
    "_11327_",
    "_11328_",
    "_11329_",
    "_11330_",
    "_11331_",
    "_11332_",
    "_11333_",
    "_11334_",
    "_11335_",
    "_11336_",
    "_11337_",
    "_11338_",
    "_11339_",
    "_11340_",
    "_11341_",
    "_11342_",
    "_11343_",
    "_11344_",
    "_11345_",
    "_11346_",
    "_11347_",
    "_11348_",
    "_11349_",
    "_11350_",
    "_11351_",
    "_11352_",
    "_11353_",
    "_11354_",
    "_11355_",
    "_11356_",
    "_11357_",
    "_11358_",
    "_11359_",
    "_11360_",
    "_11361_",
    "_11362_",
    "_11363_",
    "_11364_",
    "_11365_",
    "_11366_",
    "_11367_",
    "_11368_",
    "_11369_",
    "_11370_",
    "_11371_",
    "_11372_",
    "_11373_",
    "_11374_",
    "_11375_",
    "_11376_",
    "_11377_",
    "_11378_",
    "_11379_",
    "_11380_",
    "_11381_",
    "_11382_",
    "_11383_",
    "_11384_",
    "_11385_",
    "_11386_",
    "_11387_",
    "_11388_",
    "_11389_",
    "_11390_",
    "_11391_",
    "_11392_",
    "_11393_",
    "_11394_",
    "_11395_",
    "_11396_",
    "_11397_",
    "_11398_",
    "_11399_",
    "_11400_",
    "_11401_",
    "_11402_",
    "_11403_",
    "_11404_",
    "_11405_",
    "_11406_",
    "_11407_",
    "_11408_",
    "_11409_",
    "_11410_",
    "_11411_",
    "_11412_",
    "_11413_",
    "_11414_",
    "_11415_",
    "_11416_",
    "_11417_",
    "_11418_",
    "_11419_",
    "_11420_",
    "_11421_",
    "_11422_",
    "_11423_",
    "_11424_",
    "_11425_",
    "_11426_",
    "_11427_",
    "_11428_",
    "_11429_",
    "_11430_",
    "_11431_",
    "_11432_",
    "_11433_",
    "_11434_",
    "_11435_",
    "_11436_",
    "_11437_",
    "_11438_",
    "_11439_",
    "_11440_",
    "_11441_",
    "_11442_",
    "_11443_",
    "_11444_",
    "_11445_",
    "_11446_",
    "_11447_",
    "_11448_",
    "_11449_",
    "_11450_",
    "_11451_",
    "_11452_",
    "_11453_",
    "_11454_",
    "_11455_",
    "_11456_",
    "_11457_",
    "_11458_",
    "_11459_",
    "_11460_",
    "_11461_",
    "_11462_",
    "_11463_",
    "_11464_",
    "_11465_",
    "_11466_",
    "_11467_",
    "_11468_",
    "_11469_",
    "_11470_",
    "_11471_",
    "_11472_",
    "_11473_",
    "_11474_",
    "_11475_",
    "_11476_",
    "_11477_",
    "_11478_",
    "_11480_",
    "_11481_",
    "_11490_",
    "_11492_",
    "_11496_",
    "_11497_",
    "_11722_",
    "_11758_",
    "_11759_",
    "_11760_",
    "_11761_",
    "_11762_",
    "_11763_",
    "_11764_",
    "_11765_",
    "_11766_",
    "_11767_",
    "_11768_",
    "_11769_",
    "_11770_",
    "_11771_",
    "_11772_",
    "_11773_",
    "_11774_",
    "_11775_",
    "_11776_",
    "_11777_",
    "_11778_",
    "_11779_",
    "_11780_",
    "_11781_",
    "_11788_",
    "_11789_",
    "_11790_",
    "_11791_",
    "_11792_",
    "_11793_",
    "_11794_",
    "_11795_",
    "_11796_",
    "_11797_",
    "_11798_",
    "_11799_",
    "_11800_",
    "_11801_",
    "_11802_",
    "_11803_",
    "_11804_",
    "_11805_",
    "_11806_",
    "_11807_",
    "_11808_",
    "_11809_",
    "_11810_",
    "_11811_",
    "_11812_",
    "_11813_",
    "_11814_",
    "_11815_",
    "_11816_",
    "_11817_",
    "_11818_",
    "_11819_",
    "_11820_",
    "_11821_",
    "_11822_",
    "_11823_",
    "_11824_",
    "_11825_",
    "_11826_",
    "_11827_",
    "_11834_",
    "_11835_",
    "_11836_",
    "_11837_",
    "_11838_",
    "_11839_",
    "_11840_",
    "_11841_",
    "_11842_",
    "_11843_",
    "_11844_",
    "_11845_",
    "_11846_",
    "_11872_",
    "_11873_",
    "_11874_",
    "_11875_",
    "_11876_",
    "_11877_",
    "_11878_",
    "_11879_",
    "_11880_",
    "_11881_",
    "_11882_",
    "_11883_",
    "_11884_",
    "_11885_",
    "_11886_",
    "_11887_",
    "_11888_",
    "_11889_",
    "_11890_",
    "_11891_",
    "_11892_",
    "_11893_",
    "_11894_",
    "_11895_",
    "_11896_",
    "_11897_",
    "_11898_",
    "_11899_",
    "_11900_",
    "_11901_",
    "_11902_",
    "_11903_",
    "_11904_",
    "_11905_",
    "_11906_",
    "_11907_",
    "_11908_",
    "_11909_",
    "_11910_",
    "_11911_",
    "_11912_",
    "_11913_",
    "_11914_",
    "_11915_",
    "_11916_",
    "_11917_",
    "_11918_",
    "_11919_",
    "_11920_",
    "_11921_",
    "_11922_",
    "_11923_",
    "_11924_",
    "_11925_",
    "_11926_",
    "_11927_",
    "_11928_",
    "_11929_",
    "_11930_",
    "_11931_",
    "_11932_",
    "_11933_",
    "_11934_",
    "_11935_",
    "_11936_",
    "_11937_",
    "_11938_",
    "_11939_",
    "_11940_",
    "_11941_",
    "_11942_",
    "_11943_",
    "_11944_",
    "_11945_",
    "_11946_",
    "_11947_",
    "_11948_",
    "_11949_",
    "_11950_",
    "_11951_",
    "_11952_",
    "_11953_",
    "_11954_",
    "_11955_",
    "_11956_",
    "_11957_",
    "_11958_",
    "_11959_",
    "_11960_",
    "_11961_",
    "_11962_",
    "_11963_",
    "_11964_",
    "_11965_",
    "_11966_",
    "_11967_",
    "_11968_",
    "_11969_",
    "_11970_",
    "_11971_",
    "_11972_",
    "_11973_",
    "_11974_",
    "_11975_",
    "_11976_",
    "_11977_",
    "_11978_",
    "_11979_",
    "_11980_",
    "_11981_",
    "_11982_",
    "_11983_",
    "_11984_",
    "_11985_",
    "_11986_",
    "_11987_",
    "_11988_",
    "_11989_",
    "_11990_",
    "_11991_",
    "_11992_",
    "_11993_",
    "_11994_",
    "_11995_",
    "_11996_",
    "_11997_",
    "_11998_",
    "_11999_",
    "_12000_",
    "_12001_",
    "_12002_",
    "_12003_",
    "_12004_",
    "_12005_",
    "_12006_",
    "_12007_",
    "_12008_",
    "_12009_",
    "_12010_",
    "_12011_",
    "_12012_",
    "_12013_",
    "_12014_",
    "_12015_",
    "_12016_",
    "_12017_",
    "_12018_",
    "_12019_",
    "_12020_",
    "_12021_",
    "_12022_",
    "_12023_",
    "_12024_",
    "_12025_",
    "_12026_",
    "_12027_",
    "_12028_",
    "_12029_",
    "_12030_",
    "_12031_",
    "_12032_",
    "_12033_",
    "_12034_",
    "_12035_",
    "_12036_",
    "_12037_",
    "_12038_",
    "_12039_",
    "_12040_",
    "_12041_",
    "_12042_",
    "_12043_",
    "_12044_",
    "_12045_",
    "_12046_",
    "_12047_",
    "_12048_",
    "_12049_",
    "_12050_",
    "_12051_",
    "_12052_",
    "_12053_",
    "_12054_",
    "_12055_",
    "_12056_",
    "_12057_",
    "_12058_",
    "_12059_",
    "_12060_",
    "_12061_",
    "_12062_",
    "_12063_",
    "_12064_",
    "_12065_",
    "_12066_",
    "_12067_",
    "_12068_",
    "_12069_",
    "_12070_",
    "_12071_",
    "_12072_",
    "_12073_",
    "_12074_",
    "_12075_",
    "_12076_",
    "_12077_",
    "_12078_",
    "_12079_",
    "_12080_",
    "_12081_",
    "_12082_",
    "_12083_",
    "_12084_",
    "_12085_",
    "_12086_",
    "_12087_",
    "_12088_",
    "_12089_",
    "_12090_",
    "_12091_",
    "_12092_",
    "_12093_",
    "_12094_",
    "_12095_",
    "_12096_",
    "_12097_",
    "_12098_",
    "_12099_",
    "_12100_",
    "_12101_",
    "_12102_",
    "_12103_",
    "_12104_",
    "_12105_",
    "_12106_",
    "_12107_",
    "_12108_",
    "_12109_",
    "_12110_",
    "_12111_",
    "_12112_",
    "_12113_",
    "_12114_",
    "_12115_",
    "_12116_",
    "_12117_",
    "_12118_",
    "_12119_",
    "_12120_",
    "_12121_",
    "_12122_",
    "_12123_",
    "_12124_",
    "_12125_",
    "_12126_",
    "_12127_",
    "_12128_",
    "_12129_",
    "_12130_",
    "_12131_",
    "_12132_",
    "_12133_",
    "_12134_",
    "_12135_",
    "_12136_",
    "_12137_",
    "_12138_",
    "_12139_",
    "_12140_",
    "_12141_",
    "_12142_",
    "_12143_",
    "_12144_",
    "_12145_",
    "_12146_",
    "_12147_",
    "_12148_",
    "_12149_",
    "_12150_",
    "_12151_",
    "_12152_",
    "_12153_",
    "_12154_",
    "_12155_",
    "_12156_",
    "_12157_",
    "_12158_",
    "_12159_",
    "_12160_",
    "_12161_",
    "_12162_",
    "_12163_",
    "_12164_",
    "_12165_",
    "_12166_",
    "_12167_",
    "_12168_",
    "_12169_",
    "_12170_",
    "_12171_",
    "_12172_",
    "_12173_",
    "_12174_",
    "_12175_",
    "_12176_",
    "_12177_",
    "_12178_",
    "_12179_",
    "_12180_",
    "_12181_",
    "_12182_",
    "_12183_",
    "_12184_",
    "_12185_",
    "_12186_",
    "_12187_",
    "_12188_",
    "_12189_",
    "_12190_",
    "_12191_",
    "_12192_",
    "_12193_",
    "_12194_",
    "_12195_",
    "_12196_",
    "_12197_",
    "_12198_",
    "_12199_",
    "_12200_",
    "_12201_",
    "_12202_",
    "_12203_",
    "_12204_",
    "_12205_",
    "_12206_",
    "_12207_",
    "_12208_",
    "_12209_",
    "_12210_",
    "_12211_",
    "_12212_",
    "_12213_",
    "_12214_",
    "_12215_",
    "_12216_",
    "_12217_",
    "_12218_",
    "_12219_",
    "_12220_",
    "_12221_",
    "_12222_",
    "_12223_",
    "_12224_",
    "_12225_",
    "_12226_",
    "_12227_",
    "_12228_",
    "_12229_",
    "_12230_",
    "_12231_",
    "_12232_",
    "_12233_",
    "_12234_",
    "_12235_",
    "_12236_",
    "_12237_",
    "_12238_",
    "_12239_",
    "_12240_",
    "_12241_",
    "_12242_",
    "_12243_",
    "_12244_",
    "_12245_",
    "_12246_",
    "_12247_",
    "_12248_",
    "_12249_",
    "_12250_",
    "_12251_",
    "_12252_",
    "_12253_",
    "_12254_",
    "_12255_",
    "_12256_",
    "_12257_",
    "_12258_",
    "_12259_",
    "_12260_",
    "_12261_",
    "_12262_",
    "_12263_",
    "_12264_",
    "_12265_",
    "_12266_",
    "_12267_",
    "_12268_",
    "_12269_",
    "_12270_",
    "_12271_",
    "_12272_",
    "_12273_",
    "_12274_",
    "_12275_",
    "_12276_",
    "_12277_",
    "_12278_",
    "_12279_",
    "_12280_",
    "_12281_",
    "_12282_",
    "_12283_",
    "_12284_",
    "_12285_",
    "_12286_",
    "_12287_",
    "_12288_",
    "_12289_",
    "_12290_",
    "_12291_",
    "_12292_",
    "_12293_",
    "_12294_",
    "_12295_",
    "_12296_",
    "_12297_",
    "_12298_",
    "_12299_",
    "_12300_",
    "_12301_",
    "_12302_",
    "_12303_",
    "_12304_",
    "_12305_",
    "_12306_",
    "_12307_",
    "_12308_",
    "_12309_",
    "_12310_",
    "_12311_",
    "_12312_",
    "_12313_",
    "_12314_",
    "_12315_",
    "_12316_",
    "_12317_",
    "_12318_",
    "eco_clkbuf_1",
    "eco_clkbuf_2",
    "eco_clkbuf_3",
    "eco_clkbuf_4",
    "eco_clkbuf_5",
    "eco_clkbuf_6",
    "hold4184",
    "hold4185",
    "hold4227",
    "hold6420",
    "hold6422",
    "hold6424",
    "hold6426",
    "hold6427",
    "hold6428",
    "hold6429",
    "hold6430",
    "hold6431",
    "hold6432",
    "hold6433",
    "hold6434",
    "hold6436",
    "hold6437",
    "hold6438",
    "hold6439",
    "hold6440",
    "input43",
    "input44",
    "input46",
    "load_slew4254",
    "load_slew4340",
    "load_slew4347",
    "load_slew4348",
    "load_slew4354",
    "load_slew4486",
    "load_slew4495",
    "load_slew4504",
    "load_slew4510",
    "load_slew4517",
    "load_slew4521",
    "load_slew4523",
    "load_slew4525",
    "load_slew4529",
    "load_slew4533",
    "load_slew4550",
    "load_slew4574",
    "load_slew4599",
    "load_slew4646",
    "load_slew4693",
    "load_slew4700",
    "load_slew4701",
    "load_slew4723",
    "load_slew4737",
    "load_slew4747",
    "load_slew4767",
    "load_slew4773",
    "load_slew4786",
    "load_slew4825",
    "load_slew4833",
    "load_slew4843",
    "load_slew4857",
    "load_slew4877",
    "load_slew4886",
    "load_slew4887",
    "load_slew4924",
    "load_slew4964",
    "load_slew4965",
    "load_slew4966",
    "load_slew4967",
    "load_slew4968",
    "load_slew4969",
    "load_slew4971",
    "load_slew4998",
    "load_slew5014",
    "load_slew5016",
    "load_slew5018",
    "load_slew5020",
    "load_slew5027",
    "load_slew5041",
    "load_slew5048",
    "load_slew5049",
    "load_slew5050",
    "load_slew5051",
    "load_slew5056",
    "load_slew5057",
    "load_slew5059",
    "load_slew5073",
    "load_slew5075",
    "load_slew5083",
    "load_slew5118",
    "load_slew5132",
    "load_slew5138",
    "load_slew5139",
    "load_slew5164",
    "load_slew5173",
    "load_slew5175",
    "load_slew5195",
    "load_slew5197",
    "load_slew5199",
    "load_slew5220",
    "load_slew5222",
    "load_slew5226",
    "load_slew5229",
    "load_slew5237",
    "load_slew5239",
    "load_slew5249",
    "load_slew5262",
    "load_slew5268",
    "load_slew5286",
    "load_slew5323",
    "load_slew5328",
    "load_slew5333",
    "load_slew5335",
    "load_slew5338",
    "load_slew5347",
    "load_slew5348",
    "load_slew5351",
    "load_slew5356",
    "load_slew5363",
    "load_slew5372",
    "load_slew5382",
    "load_slew5391",
    "load_slew5405",
    "load_slew5410",
    "load_slew5411",
    "load_slew5415",
    "load_slew5419",
    "load_slew5431",
    "load_slew5434",
    "load_slew5437",
    "load_slew5449",
    "load_slew5450",
    "load_slew5467",
    "load_slew5486",
    "load_slew5503",
    "load_slew5504",
    "load_slew5506",
    "load_slew5509",
    "load_slew5552",
    "load_slew5731",
    "load_slew5737",
    "load_slew5742",
    "load_slew5746",
    "load_slew5781",
    "load_slew5787",
    "max_length2936",
    "max_length2938",
    "max_length2944",
    "max_length2945",
    "max_length4474",
    "max_length4527",
    "max_length4565",
    "max_length4724",
    "max_length4788",
    "max_length4796",
    "max_length4823",
    "max_length4919",
    "max_length4938",
    "max_length4945",
    "max_length4950",
    "max_length4960",
    "max_length4961",
    "max_length5334",
    "max_length5350",
    "max_length5428",
    "max_length5536",
    "max_length5548",
    "max_length5608",
    "max_length5641",
    "max_length5711",
    "max_length5719",
    "max_length5730",
    "max_length5738",
    "max_length5747",
    "max_length5769",
    "max_length5783",
    "output203",
    "rebuffer1029",
    "rebuffer1049",
    "rebuffer1050",
    "rebuffer1051",
    "rebuffer1058",
    "rebuffer1061",
    "rebuffer1066",
    "rebuffer1077",
    "rebuffer1097",
    "rebuffer1103",
    "rebuffer1112",
    "rebuffer1126",
    "rebuffer1139",
    "rebuffer1154",
    "rebuffer1162",
    "rebuffer1163",
    "rebuffer1178",
    "rebuffer1188",
    "rebuffer1191",
    "rebuffer1209",
    "rebuffer1220",
    "rebuffer1224",
    "rebuffer1225",
    "rebuffer1235",
    "rebuffer1245",
    "rebuffer1246",
    "rebuffer1253",
    "rebuffer1256",
    "rebuffer1261",
    "rebuffer1279",
    "rebuffer1280",
    "rebuffer1288",
    "rebuffer1290",
    "rebuffer1292",
    "rebuffer1303",
    "rebuffer1304",
    "rebuffer1314",
    "rebuffer1343",
    "rebuffer1344",
    "rebuffer1345",
    "rebuffer1346",
    "rebuffer1360",
    "rebuffer1361",
    "rebuffer1363",
    "rebuffer1371",
    "rebuffer1384",
    "rebuffer1400",
    "rebuffer1401",
    "rebuffer1431",
    "rebuffer1432",
    "rebuffer1433",
    "rebuffer1434",
    "rebuffer1510",
    "rebuffer1518",
    "rebuffer1520",
    "rebuffer1525",
    "rebuffer1568",
    "rebuffer1572",
    "rebuffer1573",
    "rebuffer1574",
    "rebuffer1576",
    "rebuffer1577",
    "rebuffer1580",
    "rebuffer1581",
    "rebuffer1601",
    "rebuffer1619",
    "rebuffer1635",
    "rebuffer1755",
    "rebuffer1758",
    "rebuffer1805",
    "rebuffer1838",
    "rebuffer1861",
    "rebuffer1866",
    "rebuffer1869",
    "rebuffer1873",
    "rebuffer1883",
    "rebuffer1891",
    "rebuffer1896",
    "rebuffer1902",
    "rebuffer1905",
    "rebuffer1907",
    "rebuffer1909",
    "rebuffer1911",
    "rebuffer1912",
    "rebuffer1913",
    "rebuffer1914",
    "rebuffer1915",
    "rebuffer1917",
    "rebuffer1918",
    "rebuffer1919",
    "rebuffer1920",
    "rebuffer1921",
    "rebuffer1922",
    "rebuffer1923",
    "rebuffer1924",
    "rebuffer1925",
    "rebuffer1926",
    "rebuffer1927",
    "rebuffer1928",
    "rebuffer1932",
    "rebuffer1933",
    "rebuffer1934",
    "rebuffer1935",
    "rebuffer1936",
    "rebuffer1937",
    "rebuffer1938",
    "rebuffer1939",
    "rebuffer1940",
    "rebuffer1941",
    "rebuffer1942",
    "rebuffer1943",
    "rebuffer1944",
    "rebuffer1946",
    "rebuffer1956",
    "rebuffer1977",
    "rebuffer1978",
    "rebuffer1979",
    "rebuffer2127",
    "rebuffer2131",
    "rebuffer2190",
    "rebuffer2196",
    "rebuffer2199",
    "rebuffer2201",
    "rebuffer2254",
    "rebuffer228",
    "rebuffer229",
    "rebuffer2292",
    "rebuffer2301",
    "rebuffer2306",
    "rebuffer2332",
    "rebuffer2333",
    "rebuffer2334",
    "rebuffer2342",
    "rebuffer2343",
    "rebuffer2344",
    "rebuffer2345",
    "rebuffer2346",
    "rebuffer2347",
    "rebuffer2348",
    "rebuffer2349",
    "rebuffer2353",
    "rebuffer2359",
    "rebuffer2364",
    "rebuffer2366",
    "rebuffer2374",
    "rebuffer2375",
    "rebuffer2376",
    "rebuffer2377",
    "rebuffer2378",
    "rebuffer2379",
    "rebuffer2380",
    "rebuffer2381",
    "rebuffer2382",
    "rebuffer2383",
    "rebuffer2384",
    "rebuffer2385",
    "rebuffer2386",
    "rebuffer2387",
    "rebuffer2388",
    "rebuffer2389",
    "rebuffer2406",
    "rebuffer2413",
    "rebuffer2414",
    "rebuffer2415",
    "rebuffer2416",
    "rebuffer2417",
    "rebuffer2418",
    "rebuffer2419",
    "rebuffer2420",
    "rebuffer2421",
    "rebuffer2422",
    "rebuffer2423",
    "rebuffer2424",
    "rebuffer2425",
    "rebuffer2426",
    "rebuffer2427",
    "rebuffer2428",
    "rebuffer2429",
    "rebuffer2430",
    "rebuffer2431",
    "rebuffer2432",
    "rebuffer2433",
    "rebuffer2450",
    "rebuffer2451",
    "rebuffer2452",
    "rebuffer2453",
    "rebuffer2454",
    "rebuffer2455",
    "rebuffer2456",
    "rebuffer2457",
    "rebuffer2458",
    "rebuffer2459",
    "rebuffer2460",
    "rebuffer2461",
    "rebuffer2462",
    "rebuffer2484",
    "rebuffer2516",
    "rebuffer2524",
    "rebuffer2548",
    "rebuffer2553",
    "rebuffer2570",
    "rebuffer2571",
    "rebuffer2572",
    "rebuffer2573",
    "rebuffer2574",
    "rebuffer2575",
    "rebuffer2576",
    "rebuffer2577",
    "rebuffer2578",
    "rebuffer2579",
    "rebuffer2580",
    "rebuffer2581",
    "rebuffer2583",
    "rebuffer2596",
    "rebuffer2597",
    "rebuffer2598",
    "rebuffer295",
    "rebuffer308",
    "rebuffer316",
    "rebuffer321",
    "rebuffer323",
    "rebuffer324",
    "rebuffer3331",
    "rebuffer3351",
    "rebuffer3352",
    "rebuffer3353",
    "rebuffer3354",
    "rebuffer3382",
    "rebuffer3383",
    "rebuffer3384",
    "rebuffer3386",
    "rebuffer3387",
    "rebuffer3388",
    "rebuffer3400",
    "rebuffer3431",
    "rebuffer3437",
    "rebuffer3479",
    "rebuffer3483",
    "rebuffer3530",
    "rebuffer3539",
    "rebuffer3555",
    "rebuffer3566",
    "rebuffer3567",
    "rebuffer3568",
    "rebuffer3569",
    "rebuffer357",
    "rebuffer3570",
    "rebuffer3571",
    "rebuffer3572",
    "rebuffer3577",
    "rebuffer3594",
    "rebuffer3602",
    "rebuffer3604",
    "rebuffer3626",
    "rebuffer3627",
    "rebuffer363",
    "rebuffer3630",
    "rebuffer3641",
    "rebuffer3646",
    "rebuffer3648",
    "rebuffer366",
    "rebuffer400",
    "rebuffer401",
    "rebuffer521",
    "rebuffer526",
    "rebuffer537",
    "rebuffer543",
    "rebuffer578",
    "rebuffer5873",
    "rebuffer5989",
    "rebuffer5994",
    "rebuffer5997",
    "rebuffer6000",
    "rebuffer6008",
    "rebuffer6011",
    "rebuffer6019",
    "rebuffer6020",
    "rebuffer6021",
    "rebuffer6025",
    "rebuffer6027",
    "rebuffer6030",
    "rebuffer6031",
    "rebuffer6033",
    "rebuffer6036",
    "rebuffer6040",
    "rebuffer6041",
    "rebuffer6042",
    "rebuffer6044",
    "rebuffer6048",
    "rebuffer6056",
    "rebuffer6057",
    "rebuffer6058",
    "rebuffer6060",
    "rebuffer6068",
    "rebuffer6084",
    "rebuffer6087",
    "rebuffer6093",
    "rebuffer6105",
    "rebuffer6106",
    "rebuffer6107",
    "rebuffer6110",
    "rebuffer6112",
    "rebuffer6113",
    "rebuffer6114",
    "rebuffer6115",
    "rebuffer6120",
    "rebuffer6122",
    "rebuffer6123",
    "rebuffer6125",
    "rebuffer6129",
    "rebuffer6130",
    "rebuffer6133",
    "rebuffer6135",
    "rebuffer6138",
    "rebuffer6139",
    "rebuffer6141",
    "rebuffer6144",
    "rebuffer6146",
    "rebuffer6155",
    "rebuffer664",
    "rebuffer807",
    "rebuffer825",
    "rebuffer853",
    "rebuffer864",
    "rebuffer867",
    "rebuffer908",
    "rebuffer918",
    "rebuffer930",
    "rebuffer957",
    "rebuffer959",
    "rebuffer964",
    "u_deskew_connector.since0[0]$_SDFFE_PP0P_",
    "u_deskew_connector.since0[1]$_SDFFE_PP0P_",
    "u_deskew_connector.since0[2]$_SDFFE_PP0P_",
    "u_deskew_connector.since0[3]$_SDFFE_PP1P_",
    "u_deskew_connector.since0[4]$_SDFFE_PP0P_",
    "u_deskew_connector.since0[5]$_SDFFE_PP0P_",
    "u_deskew_connector.since0[6]$_SDFFE_PP1P_",
    "u_deskew_connector.since1[0]$_SDFFE_PP0P_",
    "u_deskew_connector.since1[1]$_SDFFE_PP0P_",
    "u_deskew_connector.since1[2]$_SDFFE_PP0P_",
    "u_deskew_connector.since1[3]$_SDFFE_PP1P_",
    "u_deskew_connector.since1[4]$_SDFFE_PP0P_",
    "u_deskew_connector.since1[5]$_SDFFE_PP0P_",
    "u_deskew_connector.since1[6]$_SDFFE_PP1P_",
    "u_deskew_connector.steered0$_SDFFE_PP0P_",
    "u_deskew_connector.steered1$_SDFFE_PP0P_",
    "u_deskew_connector.waiting1$_SDFFE_PP0P_",
    "u_deskew_host.since0[0]$_SDFFE_PP0P_",
    "u_deskew_host.since0[1]$_SDFFE_PP0P_",
    "u_deskew_host.since0[2]$_SDFFE_PP0P_",
    "u_deskew_host.since0[3]$_SDFFE_PP1P_",
    "u_deskew_host.since0[4]$_SDFFE_PP0P_",
    "u_deskew_host.since0[5]$_SDFFE_PP0P_",
    "u_deskew_host.since0[6]$_SDFFE_PP1P_",
    "u_deskew_host.since1[0]$_SDFFE_PP0P_",
    "u_deskew_host.since1[1]$_SDFFE_PP0P_",
    "u_deskew_host.since1[2]$_SDFFE_PP0P_",
    "u_deskew_host.since1[3]$_SDFFE_PP1P_",
    "u_deskew_host.since1[4]$_SDFFE_PP0P_",
    "u_deskew_host.since1[5]$_SDFFE_PP0P_",
    "u_deskew_host.since1[6]$_SDFFE_PP1P_",
    "u_deskew_host.steered0$_SDFFE_PP0P_",
    "u_deskew_host.steered1$_SDFFE_PP0P_",
    "u_regs.ctrl_reg[1]$_SDFFE_PP0P__copy",
    "u_regs.lane_map_reg[7]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.cmd_seq0[0]$_SDFF_PP0_",
    "u_skp_coord_connector.cmd_seq0[1]$_SDFF_PP0_",
    "u_skp_coord_connector.cmd_seq0[2]$_SDFF_PP0_",
    "u_skp_coord_connector.cmd_seq1[3]$_SDFF_PP0_",
    "u_skp_coord_connector.flush[0].owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[0].owed_set[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[0].owed_set[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[0].owed_set[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[0].owed_set[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[1].owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[1].owed_set[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[1].owed_set[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[1].owed_set[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.flush[1].owed_set[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.pending_target[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.pending_target[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.pending_target[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.pending_target[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].acted$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].later_insert$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].later_owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].next_insert$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].next_owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[0].steering$_SDFF_PP0_",
    "u_skp_coord_connector.steer[1].acted$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[1].later_insert$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[1].later_owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[1].next_insert$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[1].next_owed$_SDFFE_PP0P_",
    "u_skp_coord_connector.steer[1].steering$_SDFF_PP0_",
    "u_skp_coord_host.candidate_set0[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[3]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[3]$_SDFFE_PP0P_",
    "u_skp_coord_host.cmd_seq1[2]$_SDFF_PP0_",
    "u_skp_coord_host.flush[0].owed$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[0].owed_set[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[0].owed_set[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[0].owed_set[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[0].owed_set[3]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[1].owed$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[1].owed_set[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[1].owed_set[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[1].owed_set[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.flush[1].owed_set[3]$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].acted$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].later_insert$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].later_owed$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].next_insert$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].next_owed$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[0].steering$_SDFF_PP0_",
    "u_skp_coord_host.steer[1].acted$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[1].later_insert$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[1].later_owed$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[1].next_insert$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[1].next_owed$_SDFFE_PP0P_",
    "u_skp_coord_host.steer[1].steering$_SDFF_PP0_",
    "wire5821",
    "wire5850",
]
reason = "the ECO removes the gates of the changed cones and the registers that the patch drops, adds the new registers, and its legalization moves resized cells and some of their neighbours; the exceptions are exactly those cells and registers, as the ECO stage lists them"
