# Synthesis

set top kourou_rsd
set out $::env(SYNTH_DIR)
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib $library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Map for the grade's core period, 8.695 ns unless the make target sets another
set clock_period_ns 8.695
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clock_period_ns $::env(CLK_PERIOD_NS)
}
set clock_period_ps [expr {round(1000 * $clock_period_ns)}]

# Cells kept away from mapping
# Clock gates come only from the RTL's wrapper and scan flops only from the scan
# step. The delay cells are left for hold repair.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_buf_16 sg13g2_inv_16
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Read cells, macros and RTL
yosys read_liberty -lib $slow_lib
foreach macro {512x32 64x64 256x16} {
  yosys read_liberty -lib $library/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
yosys read_slang --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# Drop assertions and prints, which have no cells
yosys chformal -remove
yosys delete t:\$print

# Map register arrays word by word
# Left to synth, the words of a small array that are all written in the same
# cycle are merged into one wide word, and their flops are then named after
# word 0 alone. Mapped first, each flop keeps the name that the RTL gives it.
yosys proc
yosys memory_map

# Elaborate and optimize
# Registers are not merged into memory read ports, because the solver's table
# lookup would then move its index register behind the table, and the flops
# would no longer match a register of the RTL.
yosys synth -top $top -flatten -noabc -nordff
yosys opt -purge

# Name each flop after the register it holds
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys opt_clean

# Map flops and logic
yosys dfflibmap -liberty $slow_lib {*}$dont_use_args
yosys opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 0.01"
close $constraints
yosys abc -D $clock_period_ps -liberty $slow_lib -script [file dirname [info script]]/abc.script \
  -constr $out/abc.constr {*}$dont_use_args
yosys opt_clean -purge

# Tie constants
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys setundef -zero
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge

# Check and write
yosys check -assert -mapped
yosys tee -o $out/stat.rpt stat -liberty $slow_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
