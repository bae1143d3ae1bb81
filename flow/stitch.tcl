# Scan chain stitching

source [file dirname [info script]]/kit.tcl
set out $::env(STITCH_DIR)

read_db $::env(PLACE_DIR)/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Sort the scan flops by clock
set chains 8
set register_clock [$block findNet reg_clk]
require {$register_clock ne "NULL"} "the netlist has no reg_clk net"
set register_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $register_clock} {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set flop_count [expr {[llength $register_flops] + [llength $core_flops]}]
puts "stitch: [llength $register_flops] reg_clk flops, [llength $core_flops] clk flops"

# Order flops along a serpentine
# Bands of eight rows are walked east to west, then west to east, from the
# south edge up. The first band starts in the south-east corner, next to the
# register port whose flops head the first chain.
set band [expr {round(8 * 3.78 * $dbu)}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set register_order [serpentine $register_flops $band]
set core_order [serpentine $core_flops $band]

# Cut the order into chains of equal length
# The reg_clk flops stand at the head of chain 0, which then passes to clk flops.
set order [concat $register_order $core_order]
set length [expr {$flop_count / $chains}]
set extra [expr {$flop_count % $chains}]
set members {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$length + ($chain < $extra ? 1 : 0)}]
  lappend members [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size
}

# Keep every chain off a synchronizer's first stage
# A first stage that drives scan_out would feed more than its second stage, so
# the nearest flop before it that is no first stage moves to the end.
proc first_stage {inst} { string match *first_stage_reg [$inst getName] }
for {set chain 0} {$chain < $chains} {incr chain} {
  set list [lindex $members $chain]
  set index [expr {[llength $list] - 1}]
  while {[first_stage [lindex $list $index]]} { incr index -1 }
  set tail [lindex $list $index]
  lset members $chain [concat [lreplace $list $index $index] [list $tail]]
}

# Place a new cell beside an instance
proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

# Build the lockup latch
# The latch is open while reg_clk is low, so the last reg_clk flop's bit is held
# through the high phase and the first clk flop takes it on the next edge,
# whichever clock arrives first.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set last_register [lindex $register_order end]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
set lockup_tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
place_beside $lockup $last_register
place_beside $lockup_tie $lockup
set lockup_reset [odb::dbNet_create $block scan_lockup_reset_n]
set lockup_output [odb::dbNet_create $block scan_lockup_q]
[$lockup_tie findITerm L_HI] connect $lockup_reset
[$lockup findITerm RESET_B] connect $lockup_reset
[$lockup findITerm GATE_N] connect $register_clock
[$lockup findITerm D] connect [[$last_register findITerm Q] getNet]
[$lockup findITerm Q] connect $lockup_output

# Stitch each chain
set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set list [lindex $members $chain]

  # Feed the head from scan_in
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  require {$input_port ne "NULL"} "the netlist has no port scan_in\[$chain\]"
  set net [$input_port getNet]
  foreach inst $list {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    if {$inst eq [lindex $core_order 0] && $chain == 0} {
      $scan_input connect $lockup_output
    } else {
      $scan_input connect $net
    }
    set net [[$inst findITerm Q] getNet]
  }

  # Drive scan_out from the tail through a buffer
  # The tie cell that held the port low is removed.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  require {$output_port ne "NULL"} "the netlist has no port scan_out\[$chain\]"
  set port_net [$output_port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      require {[[$driver getMaster] getName] eq "sg13g2_tielo"} "scan_out\[$chain\] is driven by [$driver getName]"
      odb::dbInst_destroy $driver
    }
  }
  set tail [lindex $list end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_beside $buffer $tail
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  puts [format "stitch: chain %d holds %d flops from %s to %s" $chain [llength $list] \
    [[lindex $list 0] getName] [$tail getName]]
}

# Check that no flop still feeds its own scan input
set own 0
foreach inst [concat $register_flops $core_flops] {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { incr own }
}
require {$own == 0} "$own flops still feed their own scan input"

# Buffer the ports
# The test controls are freed so that scan_en and scan_mode get buffers as well.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# Give each far input a buffer at its pin (PIN_BUFFERS=1, the 130 MHz grade)
# buffer_ports leaves alone an input whose only load is already a buffer, and
# placement repair can put that buffer hundreds of micrometres from the pin.
# The pin then carries the long wire's capacitance, and a top's driver sees a
# load that a Liberty pin capacitance models poorly. Such a port gets an
# sg13g2_buf_2 beside its pin, which the repair below sizes and legalization
# places. The 115 MHz releases are built without this step.
if {[info exists ::env(PIN_BUFFERS)] && $::env(PIN_BUFFERS) eq "1"} {
  set pin_buffer_master [$db findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  set reach [expr {50 * $dbu}]
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set port_name [$port getName]
    if {$port_name in {clk reg_clk}} continue
    set port_net [$port getNet]
    if {$port_net eq "NULL"} continue
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set loads [$port_net getITerms]
    set far 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} { set far 1 }
    }
    if {!$far} continue
    set suffix [regsub -all {[^A-Za-z0-9_]} $port_name _]
    set buffer [odb::dbInst_create $block $pin_buffer_master "pin_buffer_$suffix"]
    set buffered [odb::dbNet_create $block "pin_buffer_${suffix}_x"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "stitch: $port_name buffered at its pin, [llength $loads] loads beyond 50 um"
  }
}

# Repair the long scan wires and legalize
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
tee -variable placement_log {check_placement -verbose}
require {![regexp {ERROR|WARNING} $placement_log]} "check_placement reports problems"
global_connect

# Report the stitched design
estimate_parasitics -placement
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
puts [format "stitch: worst setup slack at the slow corner %.3f ns" [sta::time_sta_ui $setup_slack]]
report_design_area

write_db $out/$top.odb
