# Kourou-RSD release 1.1 ECO sign-off configuration
include = "signoff/kourou_rsd.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/kourou_rsd.v"
odb = "build/eco/final/kourou_rsd.odb"
gds = "build/eco/final/kourou_rsd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the scan chain passes from the reg_clk flops to the clk flops; it is open while reg_clk is low and closed while it is high, so the last reg_clk bit reaches the first clk flop half a period late and shift keeps its hold margin across the two clock trees"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, but no writable register has a field above bit 15, so the upper write-data bits are unread"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage_reg", "core_reset.second_stage_reg"]
reason = "core reset, asserted at once and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["register_reset.first_stage_reg", "register_reset.second_stage_reg"]
reason = "register-port reset, asserted at once and released through two reg_clk flops"

[[crossing]]
scheme = "reset"
from = ["core_reset.second_stage_reg", "register_reset.second_stage_reg"]
reason = "each domain also resets from the other's synchronized reset through a reset synchronizer of its own, so that either reset clears both ends of every handshake"

[[crossing]]
scheme = "synchroniser"
from = ["config_request_reg", "config_acknowledge_reg", "counters.read_request_reg", "counters.read_acknowledge_reg"]
reason = "toggle handshakes of the CONFIG write and the counter read; each toggle crosses in two flops"

[[crossing]]
scheme = "qualified"
from = ["config_word[*]_reg"]
reason = "the configuration word is loaded in reg_clk only at the edge that toggles the request, by an enable that is a flop which a register-port reset can only clear, and is held until the acknowledge returns; the clk side loads it only on a synchronized request edge that has held for a cycle while register_active is 1, and a reset that meets the toggling edge clears the request in step with register_active, which falls at most a cycle after the cleared request arrives"

[[crossing]]
scheme = "qualified"
from = ["counters.read_select[*]_reg"]
reason = "the counter select is held from before the read request toggles until it is acknowledged, and the holding register loads it only at the clk edge after a synchronized request edge; a register-port reset can change the select as the core captures on the cleared request, but the register port returns no value that the core captured before the reset ended"

[[crossing]]
scheme = "qualified"
from = ["counters.read_holding[*]_reg"]
reason = "the counter value is loaded in clk only at the edge that toggles the acknowledge, by an enable that is a flop which a core reset can only clear, and is held until the next request, a core reset's assertion included; reg_rdata loads it only after the synchronized acknowledge has matched the request and the core is still seen out of reset a cycle later"

[power]
workload = "test=workload"

# hand-off views of release 1.1
# make eco-views writes them from the ECO database; the committed copies are
# under views/1.1, beside the 1.0 views.
[[rebuilt]]
committed = "views/1.1/kourou_rsd.lef"
built = "build/eco/views/kourou_rsd.lef"

[[rebuilt]]
committed = "views/1.1/kourou_rsd_slow_1p08V_125C.lib"
built = "build/eco/views/kourou_rsd_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.1/kourou_rsd_fast_1p32V_m40C.lib"
built = "build/eco/views/kourou_rsd_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/1.1/kourou_rsd_func.sdc"
built = "build/eco/views/kourou_rsd_func.sdc"

[[rebuilt]]
committed = "views/1.1/kourou_rsd_shift.sdc"
built = "build/eco/views/kourou_rsd_shift.sdc"

# start of the ECO
# The released layout is the start, and every start cell keeps its place.
# The ECO sweeps the gates that the changed registers no longer read, so those
# removals are listed.
[frozen]
start = "build/flow/final/kourou_rsd.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# the swept gates, repeaters and diodes, as build/eco/logic/changes.txt lists them
except = [
  "_61668_",
  "_61667_",
  "_61666_",
  "_61665_",
  "_61664_",
  "_83444_",
  "_61672_",
  "_61671_",
  "_61670_",
  "_83442_",
  "_61663_",
  "_83445_",
  "_82991_",
  "_61661_",
  "_61659_",
  "_61657_",
  "_83447_",
  "_83437_",
  "_83499_",
  "_61492_",
  "_61480_",
  "_61478_",
  "_61476_",
  "_61475_",
  "_61437_",
  "_83497_",
  "_61491_",
  "_61490_",
  "_61489_",
  "_61487_",
  "_61485_",
  "_61484_",
  "_61483_",
  "_61482_",
  "_61481_",
  "_82924_",
  "_62440_",
  "_62377_",
  "_62370_",
  "_62363_",
  "_62356_",
  "_62351_",
  "_62346_",
  "_62341_",
  "_62334_",
  "_62327_",
  "_62321_",
  "_62433_",
  "_62314_",
  "_62305_",
  "_62300_",
  "_62295_",
  "_62290_",
  "_62283_",
  "_62275_",
  "_62268_",
  "_62259_",
  "_62243_",
  "_62426_",
  "_62233_",
  "_83420_",
  "_62420_",
  "_62413_",
  "_62406_",
  "_62401_",
  "_62396_",
  "_62391_",
  "_62385_",
  "_83289_",
  "_61644_",
  "_61609_",
  "_61606_",
  "_61602_",
  "_61598_",
  "_61594_",
  "_61589_",
  "_61583_",
  "_61581_",
  "_61578_",
  "_61576_",
  "_61641_",
  "_61574_",
  "_61571_",
  "_61569_",
  "_61566_",
  "_61564_",
  "_61561_",
  "_61558_",
  "_61556_",
  "_61553_",
  "_61551_",
  "_61635_",
  "_61505_",
  "_83458_",
  "_61632_",
  "_61628_",
  "_61624_",
  "_61621_",
  "_61618_",
  "_61615_",
  "_61612_",
  "_41752_",
  "_80325_",
  "_83460_",
  "_83443_",
  "_61669_",
  "_61662_",
  "place10968",
  "_61660_",
  "_61658_",
  "_61656_",
  "_83446_",
  "place10969",
  "_83498_",
  "_61477_",
  "load_slew19504",
  "_61436_",
  "place10973",
  "_61488_",
  "_61486_",
  "place10974",
  "wire19505",
  "_62439_",
  "_62376_",
  "_62375_",
  "_62367_",
  "_62369_",
  "_62364_",
  "_62362_",
  "_62355_",
  "_62350_",
  "_62345_",
  "_62340_",
  "_62332_",
  "_62333_",
  "_62328_",
  "_62326_",
  "_62320_",
  "_62432_",
  "_62313_",
  "_62304_",
  "_62299_",
  "_62294_",
  "_62289_",
  "_62282_",
  "_62274_",
  "_62267_",
  "_62251_",
  "_62258_",
  "_62244_",
  "_62242_",
  "place10961",
  "_62425_",
  "_62228_",
  "_83419_",
  "_62418_",
  "_62419_",
  "_62414_",
  "_62412_",
  "wire19311",
  "place10960",
  "wire19312",
  "wire19313",
  "wire19333",
  "_62384_",
  "_61643_",
  "_61639_",
  "_61608_",
  "_61604_",
  "_61605_",
  "_61601_",
  "_61597_",
  "_61593_",
  "_61588_",
  "_61582_",
  "_61580_",
  "_61577_",
  "_61575_",
  "_61640_",
  "_61638_",
  "_61573_",
  "_61570_",
  "place9827",
  "_61568_",
  "_61565_",
  "_61563_",
  "_61560_",
  "_61557_",
  "_61555_",
  "_61552_",
  "_61550_",
  "_61634_",
  "_61504_",
  "_83457_",
  "_61630_",
  "_61631_",
  "_61627_",
  "_61622_",
  "_61623_",
  "_61620_",
  "_61616_",
  "_61617_",
  "_61614_",
  "_61611_",
  "_41751_",
  "_83459_",
  "place10970",
  "_61653_",
  "_61434_",
  "_62438_",
  "_62374_",
  "_62366_",
  "_62368_",
  "_62361_",
  "_62353_",
  "_62354_",
  "_62352_",
  "_62348_",
  "_62349_",
  "_62347_",
  "_62343_",
  "_62344_",
  "_62342_",
  "_62338_",
  "_62337_",
  "_62331_",
  "_62323_",
  "_62324_",
  "_62322_",
  "_62325_",
  "_62319_",
  "place10962",
  "wire19309",
  "_62312_",
  "_62302_",
  "_62303_",
  "_62297_",
  "_62298_",
  "_62296_",
  "_62292_",
  "_62293_",
  "_62291_",
  "_62288_",
  "_62281_",
  "_62273_",
  "_62266_",
  "_62250_",
  "_62257_",
  "_62239_",
  "_62241_",
  "_62423_",
  "_62424_",
  "_62422_",
  "_62227_",
  "_62212_",
  "_83417_",
  "_83418_",
  "_83416_",
  "_62417_",
  "wire19310",
  "_62405_",
  "_62400_",
  "_62395_",
  "wire19334",
  "_62383_",
  "place9823",
  "place9824",
  "place9825",
  "place9826",
  "place9822",
  "_61548_",
  "_61636_",
  "place9828",
  "place9829",
  "_61433_",
  "_61652_",
  "_61432_",
  "_62435_",
  "_62437_",
  "_62434_",
  "_62371_",
  "_62373_",
  "_62365_",
  "_62359_",
  "_62357_",
  "_62360_",
  "_62335_",
  "_62336_",
  "_62329_",
  "_62330_",
  "_62316_",
  "_62315_",
  "_62318_",
  "_62431_",
  "_62309_",
  "_62310_",
  "_62311_",
  "_62285_",
  "_62286_",
  "_62287_",
  "_62277_",
  "_62279_",
  "_62276_",
  "_62280_",
  "_62270_",
  "_62271_",
  "_62269_",
  "_62272_",
  "_62263_",
  "_62264_",
  "_62262_",
  "_62265_",
  "_62249_",
  "load_slew19762",
  "_62421_",
  "_62415_",
  "_62416_",
  "_62411_",
  "_62403_",
  "_62404_",
  "_62402_",
  "_62398_",
  "_62399_",
  "_62397_",
  "_62393_",
  "_62394_",
  "_62392_",
  "_62390_",
  "_62380_",
  "_62381_",
  "place10963",
  "_61497_",
  "_61496_",
  "_62436_",
  "_62372_",
  "_62428_",
  "_62427_",
  "_62430_",
  "_62306_",
  "_62308_",
  "_62278_",
  "_62408_",
  "_62407_",
  "_62410_",
  "place10452",
  "place10964",
  "_62387_",
  "_62388_",
  "_62389_",
  "_62379_",
  "_62231_",
  "_41750_",
  "place10958",
  "place10455",
  "place10959",
  "_41748_",
  "_41746_",
  "wire19763",
  "_41745_",
  "_62245_",
  "_41744_",
  "_62229_",
  "_62230_"
]
reason = "the changed registers no longer read these cells, and the ECO removes the gates that drive nothing after the rewiring"

# goals of the ECO, set from the synthesis difference before the first ECO run
# The difference of the two synthesized netlists asks for 341 copied gates and
# 32 new registers, 373 cells. The layout may add at most twice that, which
# leaves room for load buffers, clock leaves and antenna diodes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 746

# reset and CONFIG handshake bench
[[extra_bench]]
top = "reset_handshake_tb"
files = ["tests/bench/reset_handshake_tb.sv"]
# +status_edge=6: STATUS bit 1 reads 0 from the sixth reg_clk edge after the write's acknowledge
plusargs = ["+seed=1 +status_edge=6", "+seed=2 +status_edge=6", "+seed=3 +status_edge=6"]
