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
    "_07005_",
    "_07006_",
    "_07094_",
    "_07382_",
    "_07684_",
    "_07685_",
    "_07704_",
    "_07729_",
    "_07743_",
    "_07745_",
    "_07747_",
    "_07749_",
    "_07751_",
    "_07755_",
    "_07757_",
    "_07765_",
    "_07913_",
    "_07983_",
    "_07984_",
    "_07987_",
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
    "_08006_",
    "_08007_",
    "_08009_",
    "_08010_",
    "_08011_",
    "_08012_",
    "_08013_",
    "_08014_",
    "_08015_",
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
    "_08060_",
    "_08061_",
    "_08065_",
    "_08066_",
    "_08067_",
    "_08068_",
    "_08070_",
    "_08071_",
    "_08082_",
    "_08088_",
    "_08089_",
    "_08093_",
    "_08095_",
    "_08096_",
    "_08097_",
    "_08101_",
    "_08106_",
    "_08107_",
    "_08108_",
    "_08109_",
    "_08111_",
    "_08112_",
    "_08113_",
    "_08114_",
    "_08151_",
    "_08152_",
    "_08154_",
    "_08155_",
    "_08156_",
    "_08157_",
    "_08214_",
    "_08220_",
    "_08221_",
    "_08223_",
    "_08225_",
    "_08226_",
    "_08230_",
    "_08232_",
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
    "_08244_",
    "_08245_",
    "_08247_",
    "_08249_",
    "_08250_",
    "_08251_",
    "_08252_",
    "_08253_",
    "_08258_",
    "_08260_",
    "_08263_",
    "_08265_",
    "_08266_",
    "_08267_",
    "_08269_",
    "_08270_",
    "_08271_",
    "_08272_",
    "_08274_",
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
    "_08325_",
    "_08326_",
    "_08327_",
    "_08328_",
    "_08329_",
    "_08331_",
    "_08332_",
    "_08333_",
    "_08334_",
    "_08335_",
    "_08336_",
    "_08337_",
    "_08338_",
    "_08339_",
    "_08341_",
    "_08342_",
    "_08343_",
    "_08344_",
    "_08345_",
    "_08346_",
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
    "_08383_",
    "_08384_",
    "_08385_",
    "_08386_",
    "_08387_",
    "_08390_",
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
    "_08402_",
    "_08403_",
    "_08404_",
    "_08405_",
    "_08406_",
    "_08408_",
    "_08409_",
    "_08410_",
    "_08412_",
    "_08413_",
    "_08416_",
    "_08418_",
    "_08419_",
    "_08420_",
    "_08421_",
    "_08422_",
    "_08424_",
    "_08425_",
    "_08426_",
    "_08427_",
    "_08428_",
    "_08430_",
    "_08431_",
    "_08432_",
    "_08433_",
    "_08434_",
    "_08435_",
    "_08437_",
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
    "_08470_",
    "_08471_",
    "_08472_",
    "_08473_",
    "_08481_",
    "_08482_",
    "_08483_",
    "_08489_",
    "_08490_",
    "_08494_",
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
    "_08526_",
    "_08527_",
    "_08528_",
    "_08529_",
    "_08530_",
    "_08533_",
    "_08537_",
    "_08538_",
    "_08539_",
    "_08544_",
    "_08546_",
    "_08547_",
    "_08548_",
    "_08549_",
    "_08554_",
    "_08555_",
    "_08556_",
    "_08557_",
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
    "_08581_",
    "_08582_",
    "_08583_",
    "_08584_",
    "_08585_",
    "_08586_",
    "_08587_",
    "_08588_",
    "_08589_",
    "_08596_",
    "_08597_",
    "_08598_",
    "_08600_",
    "_08601_",
    "_08602_",
    "_08603_",
    "_08605_",
    "_08606_",
    "_08607_",
    "_08609_",
    "_08610_",
    "_08611_",
    "_08612_",
    "_08613_",
    "_08616_",
    "_08617_",
    "_08618_",
    "_08619_",
    "_08620_",
    "_08621_",
    "_08623_",
    "_08624_",
    "_08625_",
    "_08626_",
    "_08627_",
    "_08632_",
    "_08633_",
    "_08634_",
    "_08636_",
    "_08637_",
    "_08638_",
    "_08639_",
    "_08640_",
    "_08642_",
    "_08644_",
    "_08645_",
    "_08646_",
    "_08647_",
    "_08648_",
    "_08650_",
    "_08651_",
    "_08652_",
    "_08654_",
    "_08655_",
    "_08656_",
    "_08657_",
    "_08658_",
    "_08659_",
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
    "_08673_",
    "_08674_",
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
    "_08700_",
    "_08701_",
    "_08703_",
    "_08705_",
    "_08707_",
    "_08710_",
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
    "_08733_",
    "_08734_",
    "_08735_",
    "_08736_",
    "_08737_",
    "_08738_",
    "_08739_",
    "_08741_",
    "_08742_",
    "_08743_",
    "_08744_",
    "_08746_",
    "_08749_",
    "_08752_",
    "_08753_",
    "_08756_",
    "_08758_",
    "_08764_",
    "_08767_",
    "_08768_",
    "_08769_",
    "_08770_",
    "_08771_",
    "_08773_",
    "_08775_",
    "_08776_",
    "_08778_",
    "_08780_",
    "_08781_",
    "_08782_",
    "_08783_",
    "_08784_",
    "_08785_",
    "_08786_",
    "_08787_",
    "_08788_",
    "_08789_",
    "_08790_",
    "_08791_",
    "_08792_",
    "_08793_",
    "_08794_",
    "_08795_",
    "_08796_",
    "_08800_",
    "_08802_",
    "_08805_",
    "_08807_",
    "_08808_",
    "_08809_",
    "_08812_",
    "_08814_",
    "_08816_",
    "_08818_",
    "_08819_",
    "_08820_",
    "_08821_",
    "_08823_",
    "_08824_",
    "_08825_",
    "_08826_",
    "_08827_",
    "_08828_",
    "_08829_",
    "_08831_",
    "_08832_",
    "_08834_",
    "_08835_",
    "_08836_",
    "_08837_",
    "_08840_",
    "_08841_",
    "_08842_",
    "_08844_",
    "_08845_",
    "_08846_",
    "_08847_",
    "_08849_",
    "_08850_",
    "_08851_",
    "_08852_",
    "_08853_",
    "_08854_",
    "_08855_",
    "_08857_",
    "_08858_",
    "_08859_",
    "_08860_",
    "_08861_",
    "_08866_",
    "_08867_",
    "_08868_",
    "_08869_",
    "_08871_",
    "_08872_",
    "_08873_",
    "_08874_",
    "_08876_",
    "_08878_",
    "_08879_",
    "_08880_",
    "_08881_",
    "_08882_",
    "_08883_",
    "_08884_",
    "_08885_",
    "_08886_",
    "_08887_",
    "_08888_",
    "_08890_",
    "_08891_",
    "_08892_",
    "_08893_",
    "_08894_",
    "_08895_",
    "_08896_",
    "_08903_",
    "_08904_",
    "_08905_",
    "_08906_",
    "_08907_",
    "_08908_",
    "_08909_",
    "_08910_",
    "_08911_",
    "_08913_",
    "_08915_",
    "_08916_",
    "_08917_",
    "_08918_",
    "_08919_",
    "_08920_",
    "_08921_",
    "_08924_",
    "_08925_",
    "_08926_",
    "_08927_",
    "_08928_",
    "_08929_",
    "_08932_",
    "_08933_",
    "_08934_",
    "_08935_",
    "_08936_",
    "_08937_",
    "_08938_",
    "_08939_",
    "_08940_",
    "_08941_",
    "_08942_",
    "_08944_",
    "_08945_",
    "_08947_",
    "_08948_",
    "_08951_",
    "_08952_",
    "_08953_",
    "_08954_",
    "_08955_",
    "_08956_",
    "_08957_",
    "_08958_",
    "_08961_",
    "_08962_",
    "_08963_",
    "_08964_",
    "_08965_",
    "_08966_",
    "_10903_",
    "_10904_",
    "_10906_",
    "_10907_",
    "_10908_",
    "_10910_",
    "_10912_",
    "_10913_",
    "_10914_",
    "_10915_",
    "_10916_",
    "_10918_",
    "_10919_",
    "_10920_",
    "_10922_",
    "_10924_",
    "_10925_",
    "_10926_",
    "_10940_",
    "_10942_",
    "_10944_",
    "_10968_",
    "_10972_",
    "_10998_",
    "_11000_",
    "_11003_",
    "_11011_",
    "_11012_",
    "_11254_",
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
    "_11349_",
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
    "_11388_",
    "_11390_",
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
    "_11424_",
    "_11425_",
    "_11428_",
    "_11430_",
    "_11431_",
    "_11433_",
    "_11434_",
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
    "_11473_",
    "_11475_",
    "_11476_",
    "_11477_",
    "_11478_",
    "_11479_",
    "_11480_",
    "_11481_",
    "_11486_",
    "_11488_",
    "_11490_",
    "_11492_",
    "_11495_",
    "_11496_",
    "_11497_",
    "_11502_",
    "_11504_",
    "_11699_",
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
    "_11783_",
    "_11784_",
    "_11785_",
    "_11786_",
    "_11787_",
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
    "_11829_",
    "_11830_",
    "_11832_",
    "_11833_",
    "_11835_",
    "_11836_",
    "_11837_",
    "_11838_",
    "_11839_",
    "_11840_",
    "_11841_",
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
    "_11886_",
    "_11894_",
    "_11897_",
    "_11898_",
    "_11899_",
    "_11903_",
    "_11908_",
    "_11912_",
    "_11916_",
    "_11920_",
    "_11925_",
    "_11927_",
    "_11928_",
    "_11929_",
    "_11931_",
    "_11932_",
    "_11933_",
    "_11937_",
    "_11941_",
    "_11943_",
    "_11944_",
    "_11945_",
    "_11947_",
    "_11948_",
    "_11949_",
    "_11953_",
    "_11957_",
    "_11961_",
    "_11965_",
    "_11969_",
    "_11971_",
    "_11972_",
    "_11973_",
    "_11977_",
    "_11981_",
    "_11985_",
    "_11987_",
    "_11988_",
    "_11989_",
    "_11993_",
    "_11997_",
    "_12001_",
    "_12005_",
    "_12007_",
    "_12008_",
    "_12009_",
    "_12011_",
    "_12012_",
    "_12013_",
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
    "_12031_",
    "_12033_",
    "_12034_",
    "_12035_",
    "_12037_",
    "_12039_",
    "_12041_",
    "_12043_",
    "_12045_",
    "_12047_",
    "_12048_",
    "_12049_",
    "_12050_",
    "_12051_",
    "_12053_",
    "_12055_",
    "_12056_",
    "_12057_",
    "_12058_",
    "_12059_",
    "_12061_",
    "_12063_",
    "_12065_",
    "_12067_",
    "_12069_",
    "_12070_",
    "_12071_",
    "_12073_",
    "_12075_",
    "_12077_",
    "_12078_",
    "_12079_",
    "_12081_",
    "_12083_",
    "_12085_",
    "_12087_",
    "_12088_",
    "_12089_",
    "_12090_",
    "_12091_",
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
    "_12109_",
    "_12116_",
    "_12119_",
    "_12120_",
    "_12121_",
    "_12125_",
    "_12131_",
    "_12135_",
    "_12139_",
    "_12142_",
    "_12143_",
    "_12148_",
    "_12150_",
    "_12151_",
    "_12152_",
    "_12154_",
    "_12155_",
    "_12156_",
    "_12160_",
    "_12164_",
    "_12166_",
    "_12167_",
    "_12168_",
    "_12170_",
    "_12171_",
    "_12172_",
    "_12176_",
    "_12180_",
    "_12184_",
    "_12188_",
    "_12191_",
    "_12192_",
    "_12194_",
    "_12195_",
    "_12196_",
    "_12200_",
    "_12204_",
    "_12208_",
    "_12210_",
    "_12211_",
    "_12212_",
    "_12216_",
    "_12220_",
    "_12224_",
    "_12228_",
    "_12230_",
    "_12231_",
    "_12232_",
    "_12234_",
    "_12235_",
    "_12236_",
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
    "_12252_",
    "_12253_",
    "_12254_",
    "_12256_",
    "_12257_",
    "_12258_",
    "_12260_",
    "_12262_",
    "_12264_",
    "_12266_",
    "_12268_",
    "_12270_",
    "_12271_",
    "_12272_",
    "_12273_",
    "_12274_",
    "_12276_",
    "_12278_",
    "_12279_",
    "_12280_",
    "_12281_",
    "_12282_",
    "_12284_",
    "_12286_",
    "_12288_",
    "_12290_",
    "_12292_",
    "_12293_",
    "_12294_",
    "_12296_",
    "_12298_",
    "_12300_",
    "_12301_",
    "_12302_",
    "_12304_",
    "_12306_",
    "_12308_",
    "_12310_",
    "_12311_",
    "_12312_",
    "_12313_",
    "_12314_",
    "_12316_",
    "_12317_",
    "_12318_",
    "eco_clkbuf_1",
    "eco_clkbuf_2",
    "eco_clkbuf_3",
    "eco_clkbuf_4",
    "eco_clkbuf_5",
    "eco_clkbuf_6",
    "load_slew4340",
    "load_slew4343",
    "load_slew4347",
    "load_slew4495",
    "load_slew4723",
    "load_slew4964",
    "load_slew4965",
    "load_slew4966",
    "load_slew4967",
    "load_slew4968",
    "load_slew4969",
    "load_slew4971",
    "load_slew5070",
    "load_slew5138",
    "load_slew5220",
    "load_slew5351",
    "load_slew5356",
    "load_slew5405",
    "load_slew5410",
    "load_slew5411",
    "load_slew5415",
    "load_slew5746",
    "max_length2936",
    "max_length2938",
    "max_length4752",
    "max_length5536",
    "max_length5747",
    "rebuffer1039",
    "rebuffer1126",
    "rebuffer1303",
    "rebuffer1304",
    "rebuffer1314",
    "rebuffer1384",
    "rebuffer1400",
    "rebuffer1401",
    "rebuffer1432",
    "rebuffer1433",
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
    "rebuffer1635",
    "rebuffer1808",
    "rebuffer1840",
    "rebuffer1861",
    "rebuffer1866",
    "rebuffer1867",
    "rebuffer1869",
    "rebuffer1870",
    "rebuffer1871",
    "rebuffer1872",
    "rebuffer1873",
    "rebuffer1879",
    "rebuffer1880",
    "rebuffer1881",
    "rebuffer1882",
    "rebuffer1883",
    "rebuffer1884",
    "rebuffer1885",
    "rebuffer1886",
    "rebuffer1887",
    "rebuffer1888",
    "rebuffer1889",
    "rebuffer1890",
    "rebuffer1891",
    "rebuffer1892",
    "rebuffer1893",
    "rebuffer1894",
    "rebuffer1896",
    "rebuffer1897",
    "rebuffer1898",
    "rebuffer1899",
    "rebuffer1900",
    "rebuffer1902",
    "rebuffer1903",
    "rebuffer1904",
    "rebuffer1905",
    "rebuffer1906",
    "rebuffer1907",
    "rebuffer1908",
    "rebuffer1909",
    "rebuffer1910",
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
    "rebuffer2255",
    "rebuffer229",
    "rebuffer2292",
    "rebuffer2301",
    "rebuffer2332",
    "rebuffer2333",
    "rebuffer2334",
    "rebuffer2342",
    "rebuffer2346",
    "rebuffer2347",
    "rebuffer2348",
    "rebuffer2375",
    "rebuffer2376",
    "rebuffer2377",
    "rebuffer2378",
    "rebuffer2379",
    "rebuffer2380",
    "rebuffer2381",
    "rebuffer2384",
    "rebuffer2385",
    "rebuffer2386",
    "rebuffer2387",
    "rebuffer2389",
    "rebuffer2416",
    "rebuffer2417",
    "rebuffer2418",
    "rebuffer2419",
    "rebuffer2422",
    "rebuffer2423",
    "rebuffer2424",
    "rebuffer2425",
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
    "rebuffer2569",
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
    "rebuffer2594",
    "rebuffer2596",
    "rebuffer2597",
    "rebuffer2598",
    "rebuffer295",
    "rebuffer308",
    "rebuffer3331",
    "rebuffer3351",
    "rebuffer3354",
    "rebuffer3388",
    "rebuffer3467",
    "rebuffer3545",
    "rebuffer3566",
    "rebuffer3567",
    "rebuffer3568",
    "rebuffer3569",
    "rebuffer3570",
    "rebuffer3571",
    "rebuffer3572",
    "rebuffer537",
    "rebuffer578",
    "rebuffer5863",
    "rebuffer5871",
    "rebuffer6092",
    "rebuffer818",
    "rebuffer825",
    "rebuffer826",
    "rebuffer849",
    "rebuffer864",
    "rebuffer908",
    "rebuffer918",
    "rebuffer930",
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
    "u_skp_coord_connector.candidate_set0[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set0[3]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[0]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[1]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[2]$_SDFFE_PP0P_",
    "u_skp_coord_connector.candidate_set1[3]$_SDFFE_PP0P_",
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
    "u_skp_coord_connector.x2_mode$_SDFF_PP0_",
    "u_skp_coord_host.candidate_set0[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set0[3]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[0]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[1]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[2]$_SDFFE_PP0P_",
    "u_skp_coord_host.candidate_set1[3]$_SDFFE_PP0P_",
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
    "u_skp_coord_host.x2_mode$_SDFF_PP0_",
    "wire5821",
]
reason = "the ECO removes the gates of the changed cones and the registers that the patch drops, adds the new registers, and its legalization moves resized cells and some of their neighbours; the exceptions are exactly those cells and registers, as the ECO stage lists them"
