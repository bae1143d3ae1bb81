# Kourou-RSD sign-off configuration
include = "signoff/kourou_rsd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kourou_rsd.v"
odb = "build/flow/final/kourou_rsd.odb"
gds = "build/flow/final/kourou_rsd.gds"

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
reason = "outside a register-port reset, the configuration word is held in reg_clk from before the request toggles until it is acknowledged, and the clk side loads it only on the synchronized request; a register-port reset that meets the edge of a send can leave the word a mixture that the core loads when the cleared request arrives before register_active falls, a fault of the 1.0 RTL that the other builds mend"

[[crossing]]
scheme = "qualified"
from = ["counters.read_select[*]_reg"]
reason = "the counter select is held from before the read request toggles until it is acknowledged, and the holding register loads only on the synchronized request; a register-port reset can change the select as the core captures on the cleared request, but the register port returns no value that the core captured before the reset ended"

[[crossing]]
scheme = "qualified"
from = ["counters.read_holding[*]_reg"]
reason = "outside a core reset, the counter value is held in clk from before the acknowledge toggles until the next request, and reg_rdata loads it only on the synchronized acknowledge; a core reset asserted as the register port returns a read can clear the acknowledge before the synchronized request and register_active, so that the holding register loads the counters that the reset is clearing while reg_rdata takes it, a fault of the 1.0 RTL that the other builds mend"

[power]
workload = "test=workload"

# hand-off views
[[rebuilt]]
committed = "views/kourou_rsd.lef"
built = "build/views/kourou_rsd.lef"

[[rebuilt]]
committed = "views/kourou_rsd_slow_1p08V_125C.lib"
built = "build/views/kourou_rsd_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/kourou_rsd_fast_1p32V_m40C.lib"
built = "build/views/kourou_rsd_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/kourou_rsd_func.sdc"
built = "build/views/kourou_rsd_func.sdc"

[[rebuilt]]
committed = "views/kourou_rsd_shift.sdc"
built = "build/views/kourou_rsd_shift.sdc"

# reset and CONFIG handshake bench
[[extra_bench]]
top = "reset_handshake_tb"
files = ["tests/bench/reset_handshake_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
