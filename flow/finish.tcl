# Final database and GDS

source [file dirname [info script]]/kit.tcl
set out $::env(FINAL_DIR)

read_db $::env(ECO_DIR)/$top.odb
set block [ord::get_db_block]

# Check the routed design
tee -variable placement_log {check_placement -verbose}
require {![regexp {ERROR|WARNING} $placement_log]} "check_placement reports problems"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
require {$unrouted == 0} "$unrouted signal nets have no wires"

# Write the final database, DEF and netlist
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# Stream the GDS from the final DEF
puts [exec klayout -b -zz -r [file dirname [info script]]/stream.py \
  -rd def=$out/$top.def -rd top=$top -rd gds=$out/$top.gds 2>@1]
require {[file exists $out/$top.gds]} "no GDS was written"

# Draw the layout
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$top.png
