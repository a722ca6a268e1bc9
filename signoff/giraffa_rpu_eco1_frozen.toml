# Written by eco/frozen.py from build/eco1/changes.txt, the change list of
# eco/eco.tcl; run make eco-frozen after a change of the patch or the ECO.
[frozen]
start = "build/flow/results/asap7/giraffa_rpu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch adds 6 registers, which are new clock sinks, and leaves 413 cells of the replaced cones driving nothing, which the ECO removes"
except = [
  "u_ahb_regs.clear_write_q$_SDFF_PN0_",
  "u_ahb_regs.settle_q[0]$_SDFFE_PN1P_",
  "u_ahb_regs.settle_q[1]$_SDFFE_PN1P_",
  "u_ahb_regs.settle_q[2]$_SDFFE_PN1P_",
  "u_ahb_regs.snap_clear_q$_DFFE_PP_",
  "u_ahb_regs.want_clear_q$_SDFF_PN0_",
  "_090950_",
  "_090926_",
  "_090924_",
  "_090922_",
  "_090920_",
  "_090917_",
  "_090914_",
  "_090912_",
  "_090910_",
  "_090908_",
  "_090906_",
  "_090948_",
  "_090904_",
  "_090901_",
  "_090899_",
  "_090897_",
  "_090894_",
  "_090891_",
  "_090887_",
  "_090885_",
  "_090883_",
  "_090880_",
  "_090945_",
  "_090877_",
  "_136872_",
  "_090943_",
  "_090941_",
  "_090939_",
  "_090937_",
  "_090934_",
  "_090932_",
  "_090930_",
  "_090755_",
  "_090729_",
  "_090727_",
  "_090725_",
  "_090723_",
  "_090721_",
  "_090718_",
  "_090716_",
  "_090714_",
  "_090709_",
  "_090706_",
  "_090753_",
  "_090703_",
  "_090701_",
  "_090698_",
  "_090696_",
  "_090691_",
  "_090689_",
  "_090687_",
  "_090684_",
  "_090682_",
  "_090677_",
  "_090750_",
  "_090674_",
  "_136868_",
  "_090748_",
  "_090746_",
  "_090744_",
  "_090742_",
  "_090740_",
  "_090738_",
  "_090735_",
  "_091053_",
  "_091023_",
  "_091021_",
  "_091017_",
  "_091015_",
  "_091013_",
  "_091011_",
  "_091009_",
  "_091007_",
  "_091003_",
  "_091000_",
  "_091051_",
  "_090998_",
  "_090996_",
  "_090994_",
  "_090992_",
  "_090989_",
  "_090986_",
  "_090983_",
  "_090980_",
  "_090973_",
  "_090971_",
  "_091048_",
  "_090969_",
  "_136873_",
  "_091046_",
  "_091044_",
  "_091041_",
  "_091039_",
  "_091034_",
  "_091032_",
  "_091030_",
  "_090852_",
  "_090828_",
  "_090824_",
  "_090821_",
  "_090819_",
  "_090817_",
  "_090815_",
  "_090813_",
  "_090811_",
  "_090809_",
  "_090806_",
  "_090850_",
  "_090804_",
  "_090802_",
  "_090800_",
  "_090798_",
  "_090795_",
  "_090793_",
  "_090790_",
  "_090788_",
  "_090783_",
  "_090781_",
  "_090847_",
  "_090779_",
  "_136870_",
  "_090845_",
  "_090843_",
  "_090841_",
  "_090839_",
  "_090837_",
  "_090834_",
  "_090832_",
  "_136905_",
  "_136903_",
  "_136909_",
  "_087546_",
  "_087538_",
  "_090949_",
  "_090925_",
  "place9912",
  "_090923_",
  "_090921_",
  "_090919_",
  "_090916_",
  "_090913_",
  "_090911_",
  "_090909_",
  "_090907_",
  "_090905_",
  "_090947_",
  "_090903_",
  "_090900_",
  "_090898_",
  "_090896_",
  "_090893_",
  "_090890_",
  "_090886_",
  "_090884_",
  "_090882_",
  "_090879_",
  "_090944_",
  "_090876_",
  "_136871_",
  "_090942_",
  "_090940_",
  "_090938_",
  "_090936_",
  "_090933_",
  "_090931_",
  "_090929_",
  "_090754_",
  "_090728_",
  "_090726_",
  "_090724_",
  "_090722_",
  "_090720_",
  "_090717_",
  "_090715_",
  "_090713_",
  "_090705_",
  "_090752_",
  "_090702_",
  "_090700_",
  "_090697_",
  "_090695_",
  "_090690_",
  "_090688_",
  "_090686_",
  "_090683_",
  "_090681_",
  "_090676_",
  "_090749_",
  "_090673_",
  "_136867_",
  "_090747_",
  "_090745_",
  "_090743_",
  "_090741_",
  "_090739_",
  "_090737_",
  "_090734_",
  "_091052_",
  "_091022_",
  "_091020_",
  "_091016_",
  "_091014_",
  "_091012_",
  "_091010_",
  "_091008_",
  "_091006_",
  "_091002_",
  "_090999_",
  "_091050_",
  "_090997_",
  "_090995_",
  "_090993_",
  "_090991_",
  "_090988_",
  "_090985_",
  "_090982_",
  "_090979_",
  "_090972_",
  "_090970_",
  "_091047_",
  "_090965_",
  "_090968_",
  "_091045_",
  "_091043_",
  "_091040_",
  "_091037_",
  "_091033_",
  "_091031_",
  "_091029_",
  "_090851_",
  "_090827_",
  "_090823_",
  "_090820_",
  "_090818_",
  "_090816_",
  "_090814_",
  "_090812_",
  "_090810_",
  "_090808_",
  "_090805_",
  "_090849_",
  "_090803_",
  "_090801_",
  "_090799_",
  "_090797_",
  "_090794_",
  "_090792_",
  "_090789_",
  "_090787_",
  "_090782_",
  "_090780_",
  "_090846_",
  "_090778_",
  "_136869_",
  "_090844_",
  "_090842_",
  "_090840_",
  "_090838_",
  "_090836_",
  "_090833_",
  "_090826_",
  "_090831_",
  "_136904_",
  "_136899_",
  "_136900_",
  "_136908_",
  "_087545_",
  "_087537_",
  "_090918_",
  "_090902_",
  "_090946_",
  "_090895_",
  "_090889_",
  "_090892_",
  "_090881_",
  "_090878_",
  "_090875_",
  "_090874_",
  "_090928_",
  "_090712_",
  "_090704_",
  "_090751_",
  "_090699_",
  "_090694_",
  "_090685_",
  "_090680_",
  "_090672_",
  "_090736_",
  "_090733_",
  "_091019_",
  "_091005_",
  "_091001_",
  "_091049_",
  "_090990_",
  "_090987_",
  "_090981_",
  "_090978_",
  "_090967_",
  "_091036_",
  "_091028_",
  "_090807_",
  "_090848_",
  "_090796_",
  "_090786_",
  "_090777_",
  "_090835_",
  "_090830_",
  "_136906_",
  "_136907_",
  "_136902_",
  "_087542_",
  "_087543_",
  "_087544_",
  "_087534_",
  "_087535_",
  "_087536_",
  "_090873_",
  "_090927_",
  "_090711_",
  "_090693_",
  "_090671_",
  "_090732_",
  "_091004_",
  "_090977_",
  "_090966_",
  "_091035_",
  "_091027_",
  "_090785_",
  "_090776_",
  "_090829_",
  "_087541_",
  "_090872_",
  "_090710_",
  "_090692_",
  "_090670_",
  "_090731_",
  "_090976_",
  "_091026_",
  "_090784_",
  "_090775_",
  "_090871_",
  "_090678_",
  "_090669_",
  "_090975_",
  "_091025_",
  "_090774_",
  "_090870_",
  "_090668_",
  "_090974_",
  "_091024_",
  "_090773_",
  "_090869_",
  "_090667_",
  "_090963_",
  "_090772_",
  "_090868_",
  "_090666_",
  "_090962_",
  "_090771_",
  "_090867_",
  "_090665_",
  "_090958_",
  "_090961_",
  "_090770_",
  "_090866_",
  "_090660_",
  "_090664_",
  "_090955_",
  "_090957_",
  "_090960_",
  "_090769_",
  "_090865_",
  "_090661_",
  "_090662_",
  "_090663_",
  "_090951_",
  "_090954_",
  "_090956_",
  "_090959_",
  "_090768_",
  "_090864_",
  "_090655_",
  "_090657_",
  "_090659_",
  "_090952_",
  "_090953_",
  "_090767_",
  "_090860_",
  "_090862_",
  "_090863_",
  "_090654_",
  "_090656_",
  "_090658_",
  "_090761_",
  "_090766_",
  "_090853_",
  "_090854_",
  "_090855_",
  "_090857_",
  "_090859_",
  "_090861_",
  "_090757_",
  "_090765_",
  "_090760_",
  "_090858_",
  "_090756_",
  "_090758_",
  "_090762_",
  "_090763_",
  "_090764_",
  "_090759_",
  "_090856_",
  "hold13259",
]
