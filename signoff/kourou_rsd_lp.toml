# Kourou-RSD low-power build sign-off configuration
include = "signoff/kourou_rsd_lp.limits.toml"
design = "lp/design.json"
patience = 4

[files]
synth = "build/lp/flow/synth/kourou_rsd.v"
odb = "build/lp/flow/final/kourou_rsd.odb"
gds = "build/lp/flow/final/kourou_rsd.gds"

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

# reset and CONFIG handshake bench
[[extra_bench]]
top = "reset_handshake_tb"
files = ["tests/bench/reset_handshake_tb.sv"]
# +status_edge=6: STATUS bit 1 reads 0 from the sixth reg_clk edge after the write's acknowledge
plusargs = ["+seed=1 +status_edge=6", "+seed=2 +status_edge=6", "+seed=3 +status_edge=6"]

# stream ports across block lengths, depths and the buffers' rotation
[[extra_bench]]
top = "stream_words_tb"
files = ["tests/bench/stream_words_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=workload"

# hand-off views of the low-power build
# make lp-views writes them; the committed copies are under views/lp.
[[rebuilt]]
committed = "views/lp/kourou_rsd.lef"
built = "build/lp/views/kourou_rsd.lef"

[[rebuilt]]
committed = "views/lp/kourou_rsd_slow_1p08V_125C.lib"
built = "build/lp/views/kourou_rsd_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/lp/kourou_rsd_fast_1p32V_m40C.lib"
built = "build/lp/views/kourou_rsd_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/lp/kourou_rsd_func.sdc"
built = "build/lp/views/kourou_rsd_func.sdc"

[[rebuilt]]
committed = "views/lp/kourou_rsd_shift.sdc"
built = "build/lp/views/kourou_rsd_shift.sdc"

# drop-in outline
# The low-power build takes the place of the 1.0 block on the chip, so its outline, pin
# shapes and pin order are held to the 1.0 final layout. Its cells are placed
# afresh.
[frozen]
start = "build/flow/final/kourou_rsd.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power build is a drop-in replacement of release 1.0 in the same die, pins and supply straps"
