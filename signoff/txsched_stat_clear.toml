include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "build/stat_clear/src/design.json"

[vars]
layout = "build/stat_clear/final"

[files]
synth = "build/stat_clear/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

[frozen]
start = "build/final/txsched.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the patch moves the inputs of 161 registers of the core register file onto cones from the patched synthesis, and the logic that fed them before, with its repair and hold buffers, drives nothing and is removed; the fill around the new cells is placed again"
# removed cells, written by eco/frozen_except.py from the patch step's list
except = [
  "_067576_",
  "_067586_",
  "_067590_",
  "_067591_",
  "_067592_",
  "_067593_",
  "_067595_",
  "_067596_",
  "_067597_",
  "_067598_",
  "_067604_",
  "_067611_",
  "_067612_",
  "_067613_",
  "_067828_",
  "_067991_",
  "_067993_",
  "_069111_",
  "_071485_",
  "_071537_",
  "_071540_",
  "_071541_",
  "_071543_",
  "_071544_",
  "_071545_",
  "_071546_",
  "_071547_",
  "_071557_",
  "_071562_",
  "_071575_",
  "_071576_",
  "_071581_",
  "_071591_",
  "_071595_",
  "_071596_",
  "_075857_",
  "_075859_",
  "_075860_",
  "_075861_",
  "_075862_",
  "_075863_",
  "_075864_",
  "_075865_",
  "_075866_",
  "_075867_",
  "_075868_",
  "_075870_",
  "_075871_",
  "_075872_",
  "_075873_",
  "_075874_",
  "_075875_",
  "_075876_",
  "_075877_",
  "_075878_",
  "_075879_",
  "_075880_",
  "_075881_",
  "_075882_",
  "_075883_",
  "_075884_",
  "_075885_",
  "_075888_",
  "_075891_",
  "_075892_",
  "_075893_",
  "_075894_",
  "_075895_",
  "_075897_",
  "_075899_",
  "_075902_",
  "_075903_",
  "_075906_",
  "_075907_",
  "_075908_",
  "_075909_",
  "_075910_",
  "_075911_",
  "_075912_",
  "_075913_",
  "_075914_",
  "_075915_",
  "_075924_",
  "_075925_",
  "_075926_",
  "_075930_",
  "_075931_",
  "_076215_",
  "_076428_",
  "_076430_",
  "_076431_",
  "_076433_",
  "_076434_",
  "_076435_",
  "_076437_",
  "_077533_",
  "_077709_",
  "_077714_",
  "_077717_",
  "_077724_",
  "_077726_",
  "_077727_",
  "_077728_",
  "_077829_",
  "_077830_",
  "_077831_",
  "_077832_",
  "_077833_",
  "_077834_",
  "_077835_",
  "_077836_",
  "_078762_",
  "_078763_",
  "_078764_",
  "_078765_",
  "_078766_",
  "_078767_",
  "_078768_",
  "_078769_",
  "_078770_",
  "_078771_",
  "_078772_",
  "_078773_",
  "_078774_",
  "_078775_",
  "_078776_",
  "_078777_",
  "_078778_",
  "_078779_",
  "_078780_",
  "_078781_",
  "_078782_",
  "_078783_",
  "_078784_",
  "_078785_",
  "_078786_",
  "_078787_",
  "_078788_",
  "_078789_",
  "_078790_",
  "_078791_",
  "_078792_",
  "_078793_",
  "_078794_",
  "_078795_",
  "_078796_",
  "_078797_",
  "_078798_",
  "_078799_",
  "_078800_",
  "_084274_",
  "_084275_",
  "_084277_",
  "_084283_",
  "_084284_",
  "_084285_",
  "_084286_",
  "_084287_",
  "_084288_",
  "_084289_",
  "_084290_",
  "_084291_",
  "_084337_",
  "_084340_",
  "_084342_",
  "_084343_",
  "_084344_",
  "_084345_",
  "_084467_",
  "_084468_",
  "_084469_",
  "_084470_",
  "_084471_",
  "_084472_",
  "_084473_",
  "_084474_",
  "_084475_",
  "_084476_",
  "_084477_",
  "_084478_",
  "_084479_",
  "_084480_",
  "_084481_",
  "_084482_",
  "_084483_",
  "_084641_",
  "_084642_",
  "_084643_",
  "_084644_",
  "_084645_",
  "_084646_",
  "_084647_",
  "_084648_",
  "_084649_",
  "_084650_",
  "_084651_",
  "_084652_",
  "_084653_",
  "_084654_",
  "_084655_",
  "_084656_",
  "_084657_",
  "_084658_",
  "_084659_",
  "_084660_",
  "_084661_",
  "_084662_",
  "_084663_",
  "_084664_",
  "_084665_",
  "_084666_",
  "_084667_",
  "_084668_",
  "_084669_",
  "_084670_",
  "_084671_",
  "_084672_",
  "_084673_",
  "_084674_",
  "_084675_",
  "_084676_",
  "_084677_",
  "_084678_",
  "_084679_",
  "_084680_",
  "_084681_",
  "_084682_",
  "_084683_",
  "_084684_",
  "_084685_",
  "_084945_",
  "_084946_",
  "_084947_",
  "_084948_",
  "_084949_",
  "_084950_",
  "_084951_",
  "_084952_",
  "_084953_",
  "_084954_",
  "_084955_",
  "_084956_",
  "_084957_",
  "_084958_",
  "_084959_",
  "_084960_",
  "_084966_",
  "_085106_",
  "_085114_",
  "_085115_",
  "_085116_",
  "_085240_",
  "_086017_",
  "_086018_",
  "_086019_",
  "_086020_",
  "_086021_",
  "_086022_",
  "_086023_",
  "_086024_",
  "_086025_",
  "_089242_",
  "_089243_",
  "_090546_",
  "_090547_",
  "_090567_",
  "_090568_",
  "_090569_",
  "_090570_",
  "_090571_",
  "_090572_",
  "_090573_",
  "_090574_",
  "_090575_",
  "_090576_",
  "_090577_",
  "_090578_",
  "_090579_",
  "_090580_",
  "_090581_",
  "_090582_",
  "_090583_",
  "_090584_",
  "_090585_",
  "_090586_",
  "_090587_",
  "_090588_",
  "_090589_",
  "_090602_",
  "_090603_",
  "_090604_",
  "_090605_",
  "_090606_",
  "_090607_",
  "_090608_",
  "_090609_",
  "_090610_",
  "_091666_",
  "_091667_",
  "_091668_",
  "_091669_",
  "_091670_",
  "_091671_",
  "_091672_",
  "_091673_",
  "_091674_",
  "_091675_",
  "_091676_",
  "_091677_",
  "_091678_",
  "_091679_",
  "_091680_",
  "_091681_",
  "_091682_",
  "_091683_",
  "_091684_",
  "hold14828",
  "rebuffer11406",
  "rebuffer4568",
  "rebuffer4569",
  "rebuffer4840",
  "rebuffer6344",
  "remap11779",
  "remap11882",
  "remap11883",
  "remap11904",
  "remap13424",
  "remap13478",
]
# end of the removed cells

# The ECO's own targets, derived in the run record from the patched
# synthesis: its cones of the 161 changed registers hold 623 cells and 961
# nets, and the same registers' cones in the release database 616 cells and
# 948 nets.
[[goal]]
figure = "cells_added"
max = 623

[[goal]]
figure = "cells_removed"
max = 616

[[goal]]
figure = "nets_rerouted"
max = 1909

[[goal]]
figure = "cells_moved"
max = 0
