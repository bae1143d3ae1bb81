# Frame buffer 1 clock pin left open

set block [ord::get_db_block]
set sram [$block findInst {buffers.frame_buffer\[1\].memory.memory_macro}]
if {$sram eq "NULL"} {
  puts "clock_tree_bad: no frame buffer 1 in the design"
  exit 1
}
[$sram findITerm A_CLK] disconnect
puts "clock_tree_bad: [$sram getName]/A_CLK disconnected"
