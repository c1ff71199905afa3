# ----------------------------------------------------------------------------
# dp_bam_power.toml   sign-off configuration of the release 1.2 recovery
# ----------------------------------------------------------------------------

include = "signoff/dp_bam.limits.toml"
design  = "build/eco/design.json"

# The recovery changes no function, so the layout is proved against the
# synthesis of release 1.1's patched RTL.
[files]
synth = "build/eco/synth/dp_bam.synth.v"
def   = "build/power/pnr/dp_bam.final.def"
gds   = "build/power/pnr/dp_bam.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/pnr/dp_bam.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the recovery removes hold buffers and changes masters in place, and the stage lists every cell that it removed, changed or moved"
# Begin of the list written by scripts/frozen_except.py
except = [
  "_33207_",
  "_33579_",
  "_33580_",
  "_33581_",
  "_33582_",
  "_33583_",
  "_33584_",
  "_33585_",
  "_33591_",
  "_33592_",
  "_33593_",
  "_33594_",
  "_33595_",
  "_33596_",
  "_33603_",
  "_33605_",
  "_33608_",
  "_33609_",
  "_33610_",
  "_33611_",
  "_33614_",
  "_33621_",
  "_33622_",
  "_33637_",
  "_33653_",
  "_33656_",
  "_33702_",
  "_33703_",
  "_33713_",
  "_33724_",
  "_33726_",
  "_33730_",
  "_33736_",
  "_33902_",
  "_33908_",
  "_33917_",
  "_33920_",
  "_33921_",
  "_33944_",
  "_33945_",
  "_33948_",
  "_33956_",
  "_33957_",
  "_33958_",
  "_33959_",
  "_33961_",
  "_33963_",
  "_33964_",
  "_33967_",
  "_33968_",
  "_33971_",
  "_33975_",
  "_33977_",
  "_33979_",
  "_33980_",
  "_33981_",
  "_33982_",
  "_33983_",
  "_33984_",
  "_33988_",
  "_33990_",
  "_33991_",
  "_33993_",
  "_33994_",
  "_33996_",
  "_33997_",
  "_33998_",
  "_33999_",
  "_34000_",
  "_34001_",
  "_34006_",
  "_34009_",
  "_34010_",
  "_34011_",
  "_34012_",
  "_34013_",
  "_34014_",
  "_34015_",
  "_34017_",
  "_34018_",
  "_34019_",
  "_34023_",
  "_34024_",
  "_34026_",
  "_34028_",
  "_34029_",
  "_34030_",
  "_34031_",
  "_34032_",
  "_34033_",
  "_34034_",
  "_34035_",
  "_34036_",
  "_34037_",
  "_34038_",
  "_34040_",
  "_34044_",
  "_34045_",
  "_34046_",
  "_34047_",
  "_34049_",
  "_34050_",
  "_34051_",
  "_34053_",
  "_34054_",
  "_34058_",
  "_34060_",
  "_34061_",
  "_34062_",
  "_34063_",
  "_34064_",
  "_34066_",
  "_34067_",
  "_34068_",
  "_34069_",
  "_34070_",
  "_34071_",
  "_34075_",
  "_34078_",
  "_34079_",
  "_34080_",
  "_34081_",
  "_34083_",
  "_34084_",
  "_34087_",
  "_34088_",
  "_34098_",
  "_34278_",
  "_34461_",
  "_34608_",
  "_35197_",
  "_35782_",
  "_38865_",
  "_38867_",
  "_38870_",
  "_38871_",
  "_38877_",
  "_38960_",
  "_38962_",
  "_39017_",
  "_39019_",
  "_39068_",
  "_39106_",
  "_39107_",
  "_39108_",
  "_39117_",
  "_39119_",
  "_39796_",
  "_40544_",
  "_40546_",
  "_40735_",
  "_41019_",
  "_41124_",
  "_41141_",
  "_41142_",
  "_41158_",
  "_41163_",
  "_41681_",
  "_43439_",
  "_45933_",
  "_45934_",
  "_45935_",
  "_45936_",
  "_45937_",
  "_45940_",
  "_45941_",
  "_45943_",
  "_45951_",
  "_45956_",
  "_45957_",
  "_45958_",
  "_45966_",
  "_46064_",
  "_46066_",
  "_46067_",
  "_46084_",
  "_46122_",
  "_46219_",
  "_47126_",
  "_47417_",
  "_47418_",
  "_47620_",
  "_47759_",
  "_47762_",
  "_47764_",
  "_47766_",
  "_47768_",
  "_47770_",
  "_47772_",
  "_47774_",
  "_47776_",
  "_47778_",
  "_47782_",
  "_47784_",
  "_47786_",
  "_47788_",
  "_47790_",
  "_47792_",
  "_47794_",
  "_47796_",
  "_47798_",
  "_47800_",
  "_47802_",
  "_47804_",
  "_47806_",
  "_47808_",
  "_47810_",
  "_47812_",
  "_47814_",
  "_47816_",
  "_47818_",
  "_47820_",
  "_47822_",
  "_48112_",
  "_48118_",
  "_48122_",
  "_48124_",
  "_48125_",
  "_48129_",
  "_48130_",
  "_48213_",
  "_48215_",
  "_48217_",
  "_48219_",
  "_48220_",
  "_48224_",
  "_48499_",
  "_48500_",
  "_48504_",
  "_48508_",
  "_48512_",
  "_48513_",
  "_48514_",
  "_48518_",
  "_48526_",
  "_48531_",
  "_48534_",
  "_48538_",
  "_48548_",
  "_48556_",
  "_48559_",
  "_48564_",
  "_48578_",
  "_48584_",
  "_48589_",
  "_48595_",
  "_48596_",
  "_48600_",
  "_48602_",
  "_48604_",
  "_48773_",
  "_48774_",
  "_48778_",
  "_48783_",
  "_48787_",
  "_48792_",
  "_48795_",
  "_48799_",
  "_48804_",
  "_48807_",
  "_48811_",
  "_48815_",
  "_48821_",
  "_48829_",
  "_48832_",
  "_48850_",
  "_48856_",
  "_48861_",
  "_48867_",
  "_48872_",
  "_48874_",
  "_48895_",
  "_48896_",
  "_48900_",
  "_48906_",
  "_48910_",
  "_48911_",
  "_48915_",
  "_48923_",
  "_48931_",
  "_48934_",
  "_48941_",
  "_48943_",
  "_48961_",
  "_48966_",
  "_48986_",
  "_48994_",
  "_48998_",
  "_49000_",
  "_49002_",
  "_49019_",
  "_49022_",
  "_49027_",
  "_49028_",
  "_49032_",
  "_49040_",
  "_49041_",
  "_49046_",
  "_49051_",
  "_49059_",
  "_49061_",
  "_49065_",
  "_49068_",
  "_49125_",
  "_49245_",
  "_49249_",
  "_49256_",
  "_49257_",
  "_49258_",
  "_49260_",
  "_49263_",
  "_49264_",
  "_49321_",
  "_49329_",
  "_49330_",
  "_49331_",
  "_49332_",
  "_49333_",
  "_49334_",
  "_49335_",
  "_49336_",
  "_49337_",
  "_49338_",
  "_49339_",
  "_49340_",
  "_49341_",
  "_49363_",
  "_49423_",
  "_49424_",
  "_49429_",
  "_49430_",
  "_49432_",
  "_49433_",
  "_49434_",
  "_49435_",
  "_49439_",
  "_49440_",
  "_49443_",
  "_49444_",
  "_49448_",
  "_49449_",
  "_49453_",
  "_49454_",
  "_49458_",
  "_49459_",
  "_49464_",
  "_49465_",
  "_49469_",
  "_49470_",
  "_49472_",
  "_49473_",
  "_49475_",
  "_49476_",
  "_49477_",
  "_49478_",
  "_49479_",
  "_49481_",
  "_49515_",
  "_49522_",
  "_49523_",
  "_49524_",
  "_49525_",
  "_49526_",
  "_49527_",
  "_49528_",
  "_49529_",
  "_49530_",
  "_49531_",
  "_49532_",
  "_49534_",
  "_49545_",
  "_49604_",
  "_49605_",
  "_49609_",
  "_49612_",
  "_49613_",
  "_49614_",
  "_49620_",
  "_49623_",
  "_49628_",
  "_49629_",
  "_49633_",
  "_49634_",
  "_49638_",
  "_49639_",
  "_49644_",
  "_49645_",
  "_49649_",
  "_49650_",
  "_49654_",
  "_49655_",
  "_49656_",
  "_49658_",
  "_49659_",
  "_49660_",
  "_49661_",
  "_49662_",
  "_49828_",
  "_49845_",
  "_49846_",
  "_49862_",
  "_49863_",
  "_49879_",
  "_49880_",
  "_49905_",
  "_49913_",
  "_49914_",
  "_49930_",
  "_49949_",
  "_49950_",
  "_49966_",
  "_49967_",
  "_49979_",
  "_49983_",
  "_49984_",
  "_49997_",
  "_50000_",
  "_50013_",
  "_50017_",
  "_50034_",
  "_50035_",
  "_50051_",
  "_50052_",
  "_50065_",
  "_50068_",
  "_50081_",
  "_50085_",
  "_50102_",
  "_50103_",
  "_50119_",
  "_50120_",
  "_50133_",
  "_50136_",
  "_50149_",
  "_50153_",
  "_50167_",
  "_50170_",
  "_50187_",
  "_50188_",
  "_50204_",
  "_50205_",
  "_50218_",
  "_50221_",
  "_50235_",
  "_50238_",
  "_50255_",
  "_50256_",
  "_50257_",
  "_50258_",
  "_50272_",
  "_50288_",
  "_50289_",
  "_50302_",
  "_50305_",
  "_50306_",
  "_50322_",
  "_50323_",
  "_50336_",
  "_50339_",
  "_50342_",
  "_50356_",
  "_50357_",
  "_50370_",
  "_50373_",
  "_50390_",
  "_50391_",
  "_50404_",
  "_50407_",
  "_50424_",
  "_50425_",
  "_50441_",
  "_50442_",
  "_50458_",
  "_50459_",
  "_50475_",
  "_50492_",
  "_50493_",
  "_50509_",
  "_50510_",
  "_50540_",
  "_50543_",
  "_50560_",
  "_50561_",
  "_50577_",
  "_50594_",
  "_50611_",
  "_50612_",
  "_50628_",
  "_50629_",
  "_50642_",
  "_50645_",
  "_50658_",
  "_50696_",
  "_50710_",
  "_50760_",
  "_50781_",
  "_50782_",
  "_50798_",
  "_50849_",
  "_50866_",
  "_50867_",
  "_50883_",
  "_50903_",
  "_50904_",
  "_50905_",
  "_50908_",
  "_50912_",
  "_50913_",
  "_50914_",
  "_50915_",
  "_50916_",
  "_50917_",
  "_50918_",
  "_50919_",
  "_50920_",
  "_50921_",
  "_50924_",
  "_50925_",
  "_50926_",
  "_50928_",
  "_50929_",
  "_50930_",
  "_50932_",
  "_50934_",
  "_50935_",
  "_50936_",
  "_50937_",
  "_50938_",
  "_50943_",
  "_50946_",
  "_50947_",
  "_50948_",
  "_50949_",
  "_50951_",
  "_50952_",
  "_50953_",
  "_50954_",
  "_50955_",
  "_50956_",
  "_50957_",
  "_50959_",
  "_50960_",
  "_50962_",
  "_50964_",
  "_50965_",
  "_50966_",
  "_50968_",
  "_50969_",
  "_50970_",
  "_50971_",
  "_50972_",
  "_50973_",
  "_50976_",
  "_50977_",
  "_50979_",
  "_50980_",
  "_50981_",
  "_50982_",
  "_50983_",
  "_50984_",
  "_50985_",
  "_50986_",
  "_50987_",
  "_50989_",
  "_50990_",
  "_50993_",
  "_50994_",
  "_50996_",
  "_50997_",
  "_50998_",
  "_50999_",
  "_51000_",
  "_51002_",
  "_51003_",
  "_51004_",
  "_51005_",
  "_51006_",
  "_51007_",
  "_51011_",
  "_51014_",
  "_51015_",
  "_51016_",
  "_51017_",
  "_51018_",
  "_51019_",
  "_51020_",
  "_51021_",
  "_51022_",
  "_51023_",
  "_51024_",
  "_51027_",
  "_51028_",
  "_51031_",
  "_51032_",
  "_51033_",
  "_51036_",
  "_51037_",
  "_51038_",
  "_51039_",
  "_51045_",
  "_51048_",
  "_51049_",
  "_51050_",
  "_51051_",
  "_51053_",
  "_51054_",
  "_51055_",
  "_51056_",
  "_51057_",
  "_51058_",
  "_51059_",
  "_51061_",
  "_51062_",
  "_51064_",
  "_51065_",
  "_51066_",
  "_51067_",
  "_51068_",
  "_51070_",
  "_51071_",
  "_51072_",
  "_51073_",
  "_51074_",
  "_51075_",
  "_51078_",
  "_51079_",
  "_51081_",
  "_51084_",
  "_51085_",
  "_51087_",
  "_51088_",
  "_51089_",
  "_51090_",
  "_51091_",
  "_51096_",
  "_51098_",
  "_51099_",
  "_51100_",
  "_51101_",
  "_51102_",
  "_51104_",
  "_51105_",
  "_51106_",
  "_51107_",
  "_51108_",
  "_51109_",
  "_51112_",
  "_51113_",
  "_51115_",
  "_51116_",
  "_51117_",
  "_51118_",
  "_51119_",
  "_51121_",
  "_51122_",
  "_51123_",
  "_51124_",
  "_51125_",
  "_51126_",
  "_51130_",
  "_51132_",
  "_51133_",
  "_51134_",
  "_51135_",
  "_51136_",
  "_51137_",
  "_51138_",
  "_51139_",
  "_51140_",
  "_51141_",
  "_51142_",
  "_51143_",
  "_51146_",
  "_51147_",
  "_51150_",
  "_51151_",
  "_51152_",
  "_51153_",
  "_51154_",
  "_51155_",
  "_51156_",
  "_51157_",
  "_51158_",
  "_51159_",
  "_51166_",
  "_51167_",
  "_51168_",
  "_51169_",
  "_51170_",
  "_51171_",
  "_51172_",
  "_51173_",
  "_51174_",
  "_51175_",
  "_51176_",
  "_51177_",
  "_51180_",
  "_51181_",
  "_51183_",
  "_51184_",
  "_51185_",
  "_51186_",
  "_51187_",
  "_51189_",
  "_51190_",
  "_51191_",
  "_51192_",
  "_51193_",
  "_51194_",
  "_51196_",
  "_51200_",
  "_51201_",
  "_51202_",
  "_51203_",
  "_51205_",
  "_51206_",
  "_51207_",
  "_51208_",
  "_51209_",
  "_51211_",
  "_51213_",
  "_51214_",
  "_51215_",
  "_51217_",
  "_51218_",
  "_51219_",
  "_51220_",
  "_51221_",
  "_51222_",
  "_51223_",
  "_51224_",
  "_51225_",
  "_51226_",
  "_51227_",
  "_51228_",
  "_51230_",
  "_51231_",
  "_51235_",
  "_51236_",
  "_51240_",
  "_51241_",
  "_51242_",
  "_51243_",
  "_51244_",
  "_51245_",
  "_51251_",
  "_51252_",
  "_51253_",
  "_51254_",
  "_51255_",
  "_51256_",
  "_51257_",
  "_51258_",
  "_51259_",
  "_51262_",
  "_51265_",
  "_51266_",
  "_51268_",
  "_51269_",
  "_51270_",
  "_51271_",
  "_51272_",
  "_51273_",
  "_51274_",
  "_51275_",
  "_51276_",
  "_51277_",
  "_51278_",
  "_51279_",
  "_51281_",
  "_51285_",
  "_51286_",
  "_51287_",
  "_51288_",
  "_51291_",
  "_51292_",
  "_51293_",
  "_51294_",
  "_51296_",
  "_51302_",
  "_51303_",
  "_51304_",
  "_51305_",
  "_51307_",
  "_51308_",
  "_51309_",
  "_51310_",
  "_51311_",
  "_51313_",
  "_51315_",
  "_51317_",
  "_51319_",
  "_51320_",
  "_51321_",
  "_51322_",
  "_51323_",
  "_51325_",
  "_51326_",
  "_51327_",
  "_51328_",
  "_51329_",
  "_51330_",
  "_51333_",
  "_51334_",
  "_51336_",
  "_51337_",
  "_51338_",
  "_51339_",
  "_51340_",
  "_51342_",
  "_51343_",
  "_51344_",
  "_51345_",
  "_51346_",
  "_51350_",
  "_51354_",
  "_51355_",
  "_51359_",
  "_51360_",
  "_51361_",
  "_51362_",
  "_51364_",
  "_51367_",
  "_51368_",
  "_51370_",
  "_51371_",
  "_51372_",
  "_51373_",
  "_51374_",
  "_51375_",
  "_51376_",
  "_51377_",
  "_51378_",
  "_51379_",
  "_51380_",
  "_51381_",
  "_51385_",
  "_51387_",
  "_51388_",
  "_51389_",
  "_51391_",
  "_51393_",
  "_51394_",
  "_51395_",
  "_51396_",
  "_51397_",
  "_51405_",
  "_51406_",
  "_51407_",
  "_51410_",
  "_51411_",
  "_51412_",
  "_51414_",
  "_51415_",
  "_51419_",
  "_51421_",
  "_51422_",
  "_51423_",
  "_51424_",
  "_51425_",
  "_51427_",
  "_51428_",
  "_51429_",
  "_51430_",
  "_51431_",
  "_51432_",
  "_51435_",
  "_51436_",
  "_51438_",
  "_51439_",
  "_51440_",
  "_51441_",
  "_51442_",
  "_51443_",
  "_51444_",
  "_51445_",
  "_51446_",
  "_51447_",
  "_51448_",
  "_51449_",
  "_51450_",
  "_51451_",
  "_51452_",
  "_51455_",
  "_51456_",
  "_51457_",
  "_51458_",
  "_51459_",
  "_51460_",
  "_51461_",
  "_51462_",
  "_51463_",
  "_51464_",
  "_51466_",
  "_51469_",
  "_51470_",
  "_51472_",
  "_51473_",
  "_51474_",
  "_51475_",
  "_51476_",
  "_51478_",
  "_51479_",
  "_51480_",
  "_51481_",
  "_51482_",
  "_51483_",
  "_51485_",
  "_51490_",
  "_51491_",
  "_51492_",
  "_51495_",
  "_51496_",
  "_51497_",
  "_51498_",
  "_51503_",
  "_51506_",
  "_51507_",
  "_51508_",
  "_51509_",
  "_51512_",
  "_51513_",
  "_51515_",
  "_51516_",
  "_51517_",
  "_51521_",
  "_51523_",
  "_51524_",
  "_51525_",
  "_51527_",
  "_51529_",
  "_51530_",
  "_51531_",
  "_51532_",
  "_51533_",
  "_51536_",
  "_51537_",
  "_51540_",
  "_51541_",
  "_51542_",
  "_51543_",
  "_51546_",
  "_51547_",
  "_51548_",
  "_51549_",
  "_51554_",
  "_51555_",
  "_51558_",
  "_51561_",
  "_51563_",
  "_51564_",
  "_51565_",
  "_51568_",
  "_51572_",
  "_51575_",
  "_51576_",
  "_51577_",
  "_51578_",
  "_51580_",
  "_51581_",
  "_51582_",
  "_51583_",
  "_51584_",
  "_51585_",
  "_51589_",
  "_51591_",
  "_51592_",
  "_51593_",
  "_51594_",
  "_51595_",
  "_51596_",
  "_51597_",
  "_51598_",
  "_51599_",
  "_51600_",
  "_51601_",
  "_51602_",
  "_51604_",
  "_51606_",
  "_51609_",
  "_51611_",
  "_51612_",
  "_51614_",
  "_51615_",
  "_51616_",
  "_51618_",
  "_51619_",
  "_51621_",
  "_51622_",
  "_51625_",
  "_51626_",
  "_51627_",
  "_51628_",
  "_51631_",
  "_51632_",
  "_51633_",
  "_51634_",
  "_51635_",
  "_51636_",
  "_51638_",
  "_51639_",
  "_51640_",
  "_51643_",
  "_51644_",
  "_51645_",
  "_51648_",
  "_51649_",
  "_51650_",
  "_51651_",
  "_51652_",
  "_51653_",
  "_51659_",
  "_51660_",
  "_51661_",
  "_51662_",
  "_51663_",
  "_51665_",
  "_51666_",
  "_51668_",
  "_51670_",
  "_51672_",
  "_51673_",
  "_51674_",
  "_51676_",
  "_51677_",
  "_51678_",
  "_51679_",
  "_51682_",
  "_51683_",
  "_51684_",
  "_51685_",
  "_51686_",
  "_51687_",
  "_51689_",
  "_51690_",
  "_51691_",
  "_51694_",
  "_51695_",
  "_51697_",
  "_51699_",
  "_51700_",
  "_51701_",
  "_51702_",
  "_51704_",
  "_51707_",
  "_51711_",
  "_51713_",
  "_51714_",
  "_51716_",
  "_51717_",
  "_51718_",
  "_51719_",
  "_51720_",
  "_51721_",
  "_51725_",
  "_51727_",
  "_51728_",
  "_51729_",
  "_51730_",
  "_51732_",
  "_51733_",
  "_51734_",
  "_51735_",
  "_51736_",
  "_51737_",
  "_51738_",
  "_51744_",
  "_51745_",
  "_51746_",
  "_51749_",
  "_51750_",
  "_51751_",
  "_51759_",
  "_51761_",
  "_51762_",
  "_51763_",
  "_51764_",
  "_51765_",
  "_51767_",
  "_51768_",
  "_51770_",
  "_51772_",
  "_51774_",
  "_51775_",
  "_51778_",
  "_51779_",
  "_51782_",
  "_51783_",
  "_51784_",
  "_51785_",
  "_51786_",
  "_51787_",
  "_51788_",
  "_51789_",
  "_51792_",
  "_51796_",
  "_51797_",
  "_51798_",
  "_51801_",
  "_51802_",
  "_51804_",
  "_51806_",
  "_51808_",
  "_51809_",
  "_51810_",
  "_51812_",
  "_51813_",
  "_51814_",
  "_51815_",
  "_51818_",
  "_51819_",
  "_51821_",
  "_51823_",
  "_51825_",
  "_51826_",
  "_51827_",
  "_51829_",
  "_51830_",
  "_51831_",
  "_51832_",
  "_51833_",
  "_51835_",
  "_51836_",
  "_51838_",
  "_51839_",
  "_51840_",
  "_51842_",
  "_51843_",
  "_51844_",
  "_51847_",
  "_51848_",
  "_51852_",
  "_51853_",
  "_51854_",
  "_51857_",
  "_51859_",
  "_51860_",
  "_51861_",
  "_51864_",
  "_51865_",
  "_51867_",
  "_51869_",
  "_51870_",
  "_51871_",
  "_51872_",
  "_51873_",
  "_51877_",
  "_51880_",
  "_51881_",
  "_51882_",
  "_51884_",
  "_51886_",
  "_51887_",
  "_51888_",
  "_51889_",
  "_51890_",
  "_51894_",
  "_51895_",
  "_51897_",
  "_51900_",
  "_51901_",
  "_51903_",
  "_51904_",
  "_51905_",
  "_51906_",
  "_51907_",
  "_51908_",
  "_51910_",
  "_51914_",
  "_51915_",
  "_51916_",
  "_51917_",
  "_51920_",
  "_51921_",
  "_51922_",
  "_51923_",
  "_51927_",
  "_51931_",
  "_51932_",
  "_51933_",
  "_51934_",
  "_51937_",
  "_51938_",
  "_51939_",
  "_51940_",
  "_51941_",
  "_51949_",
  "_51951_",
  "_51954_",
  "_51955_",
  "_51956_",
  "_51957_",
  "_51963_",
  "_51965_",
  "_51966_",
  "_51968_",
  "_51969_",
  "_51971_",
  "_51972_",
  "_51973_",
  "_51974_",
  "_51975_",
  "_51976_",
  "_51978_",
  "_51979_",
  "_51980_",
  "_51983_",
  "_51984_",
  "_51985_",
  "_51987_",
  "_51988_",
  "_51989_",
  "_52017_",
  "_52018_",
  "_52019_",
  "_52020_",
  "_52021_",
  "_52029_",
  "_52036_",
  "_52044_",
  "_52048_",
  "_52049_",
  "_52053_",
  "_52054_",
  "_52055_",
  "_52059_",
  "_52061_",
  "_52064_",
  "_52072_",
  "_52079_",
  "_52082_",
  "_52083_",
  "_52086_",
  "_52087_",
  "_52090_",
  "_52091_",
  "_52096_",
  "_52100_",
  "_52409_",
  "_52870_",
  "_52871_",
  "_52956_",
  "_52958_",
  "_53127_",
  "_53275_",
  "_53277_",
  "_53279_",
  "_53286_",
  "_53347_",
  "_53365_",
  "_53374_",
  "_53375_",
  "_53376_",
  "_53377_",
  "_53422_",
  "_53431_",
  "_53450_",
  "_53451_",
  "_53452_",
  "_53525_",
  "_53527_",
  "_53536_",
  "_53572_",
  "_53590_",
  "_53600_",
  "_53602_",
  "_53603_",
  "_53604_",
  "_53605_",
  "_53606_",
  "hold3652",
  "hold3653",
  "hold3654",
  "hold3655",
  "hold3656",
  "hold3657",
  "hold3658",
  "hold3659",
  "hold3660",
  "hold3661",
  "hold3662",
  "hold3663",
  "hold3664",
  "hold3665",
  "hold3666",
  "hold3667",
  "hold3668",
  "hold3669",
  "hold3670",
  "hold3671",
  "hold3672",
  "hold3673",
  "hold3674",
  "hold3676",
  "hold3678",
  "hold3680",
  "hold3681",
  "hold3682",
  "hold3683",
  "hold3684",
  "hold3685",
  "hold3686",
  "hold3688",
  "hold3689",
  "hold3690",
  "hold3691",
  "hold3692",
  "hold3694",
  "hold3695",
  "hold3696",
  "hold3698",
  "hold3699",
  "hold3700",
  "hold3701",
  "hold3702",
  "hold3703",
  "hold3704",
  "hold3706",
  "hold3708",
  "hold3710",
  "hold3711",
  "hold3712",
  "hold3713",
  "hold3715",
  "hold3716",
  "hold3718",
  "hold3719",
  "hold3720",
  "hold3721",
  "hold3722",
  "hold3723",
  "hold3724",
  "hold3725",
  "hold3726",
  "hold3727",
  "hold3728",
  "hold3729",
  "hold3730",
  "hold3731",
  "hold3732",
  "hold3733",
  "hold3734",
  "hold3737",
  "hold3739",
  "hold3741",
  "hold3743",
  "hold3745",
  "hold3747",
  "hold3748",
  "hold3750",
  "hold3751",
  "hold3752",
  "hold3753",
  "hold3754",
  "hold3755",
  "hold3756",
  "hold3757",
  "hold3760",
  "hold3762",
  "hold3764",
  "hold3765",
  "hold3766",
  "hold3767",
  "hold3768",
  "hold3769",
  "hold3770",
  "hold3771",
  "hold3772",
  "hold3773",
  "hold3774",
  "hold3775",
  "hold3776",
  "hold3777",
  "hold3778",
  "hold3779",
  "hold3780",
  "hold3781",
  "hold3782",
  "hold3784",
  "hold3785",
  "hold3786",
  "hold3787",
  "hold3788",
  "hold3789",
  "hold3790",
  "hold3791",
  "hold3792",
  "hold3793",
  "hold3794",
  "hold3795",
  "hold3796",
  "hold3797",
  "hold3798",
  "hold3799",
  "hold3800",
  "hold3801",
  "hold3802",
  "hold3803",
  "hold3804",
  "hold3805",
  "hold3806",
  "hold3807",
  "hold3809",
  "hold3816",
  "hold3821",
  "hold3824",
  "hold3833",
  "hold3834",
  "hold3838",
  "hold3839",
  "hold3847",
  "hold3848",
  "hold3860",
  "hold3861",
  "hold3865",
  "hold3866",
  "hold3868",
  "hold3870",
  "hold3871",
  "hold3872",
  "hold3873",
  "hold3874",
  "hold3875",
  "hold3881",
  "hold3882",
  "hold3884",
  "hold3886",
  "hold3887",
  "hold3890",
  "hold3891",
  "hold3893",
  "hold3896",
  "hold3898",
  "hold3899",
  "hold3900",
  "hold3901",
  "hold3914",
  "hold3915",
  "hold3925",
  "hold3928",
  "hold3929",
  "hold3937",
  "hold3948",
  "hold3949",
  "hold3954",
  "hold3955",
  "hold3956",
  "hold3957",
  "hold3959",
  "hold3960",
  "hold3962",
  "hold3963",
  "hold3964",
  "hold3965",
  "hold3966",
  "hold3967",
  "hold3968",
  "hold3969",
  "hold3970",
  "hold3972",
  "hold3973",
  "hold3974",
  "hold3975",
  "hold3977",
  "hold3978",
  "hold3979",
  "hold3980",
  "hold3981",
  "hold3982",
  "hold3984",
  "hold3985",
  "hold3986",
  "hold3987",
  "hold3988",
  "hold3989",
  "hold3991",
  "hold3992",
  "hold3993",
  "hold3994",
  "hold3998",
  "hold3999",
  "hold4001",
  "hold4002",
  "hold4003",
  "hold4004",
  "hold4005",
  "hold4006",
  "hold4007",
  "hold4008",
  "hold4009",
  "hold4010",
  "hold4011",
  "hold4012",
  "hold4013",
  "hold4014",
  "hold4015",
  "hold4016",
  "hold4017",
  "hold4018",
  "hold4019",
  "hold4020",
  "hold4021",
  "hold4023",
  "hold4024",
  "hold4025",
  "hold4026",
  "hold4027",
  "hold4029",
  "hold4030",
  "hold4031",
  "hold4032",
  "hold4033",
  "hold4034",
  "hold4035",
  "hold4036",
  "hold4037",
  "hold4038",
  "hold4039",
  "hold4040",
  "hold4041",
  "hold4042",
  "hold4043",
  "hold4044",
  "hold4045",
  "hold4047",
  "hold4049",
  "hold4051",
  "hold4052",
  "hold4053",
  "hold4056",
  "hold4063",
  "hold4066",
  "hold4067",
  "hold4071",
  "hold4072",
  "hold4075",
  "hold4076",
  "hold4077",
  "hold4079",
  "hold4080",
  "hold4294",
  "hold4295",
  "hold4312",
  "hold4313",
  "hold4314",
  "hold4316",
  "hold4318",
  "hold4319",
  "hold4320",
  "hold4321",
  "hold4322",
  "hold4323",
  "hold4325",
  "hold4328",
  "hold4332",
  "hold4333",
  "hold4334",
  "hold4335",
  "hold4336",
  "hold4338",
  "hold4339",
  "hold4347",
  "hold4348",
  "hold4353",
  "hold4355",
  "hold4356",
  "hold4367",
  "hold4371",
  "hold4372",
  "hold4374",
  "hold4375",
  "hold4376",
  "hold4377",
  "hold4378",
  "hold4379",
  "hold4381",
  "hold4383",
  "hold4384",
  "hold4385",
  "hold4386",
  "hold4387",
  "hold4389",
  "hold4391",
  "hold4392",
  "hold4393",
  "hold4395",
  "hold4396",
  "hold4397",
  "hold4398",
  "hold4399",
  "hold4400",
  "hold4401",
  "hold4402",
  "hold4403",
  "hold4404",
  "hold4405",
  "hold4406",
  "hold4407",
  "hold4409",
  "hold4410",
  "hold4411",
  "hold4412",
  "hold4413",
  "hold4414",
  "hold4415",
  "hold4416",
  "hold4417",
  "hold4418",
  "hold4419",
  "hold4420",
  "hold4421",
  "hold4422",
  "hold4423",
  "hold4424",
  "hold4425",
  "hold4426",
  "hold4427",
  "hold4428",
  "hold4429",
  "hold4430",
  "hold4431",
  "hold4432",
  "hold4433",
  "hold4434",
  "hold4435",
  "hold4436",
  "hold4447",
  "hold4448",
  "hold4456",
  "hold4511",
  "hold4513",
  "hold4514",
  "hold4516",
  "hold4517",
  "hold4518",
  "hold4519",
  "hold4520",
  "hold4521",
  "hold4523",
  "hold4531",
  "hold4532",
  "hold4533",
  "hold4534",
  "hold4535",
  "hold4538",
  "hold4539",
  "hold4540",
  "hold4541",
  "hold4542",
  "hold4543",
  "hold4544",
  "hold4545",
  "hold4546",
  "hold4547",
  "hold4548",
  "hold4549",
  "hold4550",
  "hold4551",
  "hold4552",
  "hold4553",
  "hold4554",
  "hold4555",
  "hold4556",
  "hold4557",
  "hold4559",
  "hold4560",
  "hold4561",
  "hold4562",
  "hold4563",
  "hold4564",
  "hold4565",
  "hold4566",
  "hold4567",
  "hold4568",
  "hold4571",
  "hold4573",
  "hold4574",
  "hold4575",
  "hold4576",
  "hold4577",
  "hold4580",
  "hold4581",
  "hold4582",
  "hold4590",
  "hold4591",
  "hold4592",
  "hold4593",
  "hold4595",
  "hold4596",
  "hold4597",
  "hold4598",
  "hold4599",
  "hold4600",
  "hold4601",
  "hold4602",
  "hold4604",
  "hold4605",
  "hold4606",
  "hold4607",
  "hold4608",
  "hold4609",
  "hold4610",
  "hold4611",
  "hold4612",
  "hold4613",
  "hold4614",
  "hold4615",
  "hold4616",
  "hold4617",
  "hold4618",
  "hold4619",
  "hold4620",
  "hold4622",
  "hold4623",
  "hold4624",
  "hold4625",
  "hold4626",
  "hold4628",
  "hold4629",
  "hold4631",
  "hold4632",
  "hold4633",
  "hold4634",
  "hold4635",
  "hold4636",
  "hold4639",
  "hold4640",
  "hold4641",
  "hold4642",
  "hold4643",
  "hold4644",
  "hold4645",
  "hold4646",
  "hold4647",
  "hold4648",
  "hold4649",
  "hold4650",
  "hold4651",
  "hold4652",
  "hold4653",
  "hold4654",
  "hold4655",
  "hold4656",
  "hold4657",
  "hold4658",
  "hold4659",
  "hold4660",
  "hold4661",
  "hold4663",
  "hold4664",
  "hold4665",
  "hold4666",
  "hold4667",
  "hold4668",
  "hold4669",
  "hold4670",
  "hold4671",
  "hold4672",
  "hold4673",
  "hold4674",
  "hold4675",
  "hold4676",
  "hold4677",
  "hold4678",
  "hold4679",
  "hold4680",
  "hold4681",
  "hold4682",
  "hold4683",
  "hold4684",
  "hold4685",
  "hold4686",
  "hold4687",
  "hold4688",
  "hold4689",
  "hold4690",
  "hold4691",
  "hold4692",
  "hold4693",
  "hold4694",
  "hold4700",
  "hold4704",
  "hold4706",
  "hold4715",
  "hold4716",
  "hold4718",
  "hold4720",
  "hold4721",
  "hold4726",
  "hold4729",
  "hold4730",
  "hold4731",
  "hold4732",
  "hold4733",
  "hold4735",
  "hold4736",
  "hold4739",
  "hold4740",
  "hold4741",
  "hold4742",
  "hold4743",
  "hold4744",
  "hold4761",
  "hold4762",
  "hold4770",
  "rebuffer1024",
  "rebuffer1027",
  "rebuffer1057",
  "rebuffer1062",
  "rebuffer1078",
  "rebuffer1255",
  "rebuffer1276",
  "rebuffer1278",
  "rebuffer1282",
  "rebuffer1284",
  "rebuffer1288",
  "rebuffer1340",
  "rebuffer1404",
  "rebuffer1456",
  "rebuffer1668",
  "rebuffer1671",
  "rebuffer1729",
  "rebuffer1746",
  "rebuffer1753",
  "rebuffer1771",
  "rebuffer1946",
  "rebuffer1947",
  "rebuffer1962",
  "rebuffer1963",
  "rebuffer1976",
  "rebuffer2063",
  "rebuffer2068",
  "rebuffer2095",
  "rebuffer2096",
  "rebuffer2100",
  "rebuffer2101",
  "rebuffer2279",
  "rebuffer2284",
  "rebuffer2297",
  "rebuffer2306",
  "rebuffer2553",
  "rebuffer2634",
  "rebuffer2699",
  "rebuffer2712",
  "rebuffer2723",
  "rebuffer2904",
  "rebuffer2911",
  "rebuffer467",
  "rebuffer494",
  "rebuffer535",
  "rebuffer538",
  "rebuffer558",
  "rebuffer559",
  "rebuffer560",
  "rebuffer561",
  "rebuffer569",
  "rebuffer583",
  "rebuffer602",
  "rebuffer621",
  "rebuffer760",
  "rebuffer768",
  "rebuffer822",
  "rebuffer837",
  "rebuffer867",
  "rebuffer964",
]
# End of the list

# ----------------------------------------------------------------------------
# Goals of the recovery
# ----------------------------------------------------------------------------

# Aims derived in the design specification, section 17.3, from the stage's
# selection and the workload power of release 1.1 before the ECO was run

# power at TT on the workload: 42.473 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 42.44

# leakage at TT: 1.0473 mW in release 1.1, of which the eight macros' views
# give 1.0312 mW
[[goal]]
figure = "leakage_power_mw"
max    = 1.0435

[[goal]]
figure = "standard_cell_leakage_mw"
value  = "leakage_power_mw - 1.0312"
max    = 0.0123

# standard-cell area: 5,751.56 um2 in release 1.1
[[goal]]
figure = "cell_area_um2"
max    = 5711.0

# hold buffers: 1,122 in release 1.1, and the stage removes no other cell
[[goal]]
figure = "hold_buffers"
value  = "1122 - cells_removed"
max    = 743

# Size of the ECO
[[goal]]
figure = "cells_removed"
max    = 379

[[goal]]
figure = "cells_resized"
max    = 1492

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800

# Floors of the recovery. Release 1.1 stood 0.1 ps under the layout flow's
# 10 ps hold margin in both modes at FF, and the recovery keeps it there.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0099

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0099

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Clock-domain crossings (design specification, clocks and resets)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset: asserted at once and released through a two-stage reset synchroniser in core_clk, dp0_clk and dp1_clk"

[[crossing]]
scheme = "reset"
from   = ["dp0_rst_n", "dp1_rst_n"]
modes  = ["func"]
reason = "link reset: a two-stage reset synchroniser in its own link clock, and a plain two-flop copy in core_clk so that core logic sees it only at a core_clk edge"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_clock_ctrl.u_domain_reset.first_stage"]
modes  = ["func"]
reason = "AHB reset, synchronous to hclk and timed there: a plain two-flop copy in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["g_tunnel[*].u_link_fifo.write_gray", "g_tunnel[*].u_link_fifo.read_gray"]
reason = "link FIFO pointers in Gray code, one bit changing a clock; the bench's lane_drop and workload runs check every word in order"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ahb_request", "u_ahb.ahb_link_ready", "u_regs.ahb_acknowledge", "u_regs.irq_level", "u_clock_ctrl.u_ahb_request.second_stage[1]"]
reason = "single-bit toggle request and acknowledge of the AHB handshake, link-ready flag and its echo, interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["g_tunnel[*].u_link_fifo.words"]
reason = "FIFO words are written a cycle before the write pointer moves and are read only when the synchronised write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.ahb_write", "u_ahb.ahb_address", "u_ahb.ahb_write_data"]
reason = "command held in hclk from the request toggle until its acknowledge; taken in core_clk only on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ahb_read_data", "u_regs.ahb_error"]
reason = "answer held in core_clk from the acknowledge toggle until the next request; taken in hclk only on the synchronised acknowledge toggle"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field is 12 bits (interface, register map), and SEQ is handled like NONSEQ, so htrans[0] is not needed"
