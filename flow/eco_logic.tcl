# Functional ECO on the released layout

source [file dirname [info script]]/kit.tcl
set out $::env(ECO_LOGIC_DIR)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(ECO_PATCH)
set report [open $out/changes.txt w]

# Leave the router's records of the start layout in place
# Incremental global routing follows every edit below from here on, so only
# the nets that the ECO touches get new guides.
global_route -start_incremental

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  dict set start_nets [$net getName] [lsort $pins]
}
puts "eco: start layout holds [dict size $start_cells] cells and [dict size $start_nets] nets"

# Names and pins
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc iterm_xy {iterm} { lrange [$iterm getAvgXY] 1 2 }
proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Count the signal loads of a net
# Antenna diodes are left out, as the electrical limits leave them out.
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::antenna_master} { incr count }
  }
  return $count
}
set antenna_master [$db findMaster sg13g2_antennanp]

# Walk back through buffers and delay cells to the net that carries the logic value
proc is_repeater {inst} { regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName] }
proc root_net {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# List the nets that carry the same value through plain buffers
# Delay cells are followed only where asked, since a load placed after one
# would take its delay too.
proc buffer_tree {net {cells {^sg13g2_buf_\d+$}}} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $cells [[$inst getMaster] getName]]} {
        lappend tree [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

# Place of a net, where its driver is
proc net_xy {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [iterm_xy $driver] }
  set port [lindex [$net getBTerms] 0]
  lassign [$port getFirstPinLocation] found x y
  return [list $x $y]
}

# Pick the copy of a value that lies nearest a place and can take a load
# Where every copy already drives eight loads, a new buffer beside the
# nearest copy takes the load.
set max_fanout 8
set added_buffers 0
proc pick_net {root xy} {
  set best NULL
  set best_distance {}
  set nearest NULL
  set nearest_distance {}
  foreach net [buffer_tree $root] {
    set gap [distance [net_xy $net] $xy]
    if {$nearest eq "NULL" || $gap < $nearest_distance} {
      set nearest $net
      set nearest_distance $gap
    }
    if {[fanout $net] < $::max_fanout && ($best eq "NULL" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "NULL" && $best_distance < 150 * $::dbu} { return $best }
  require {$nearest ne "NULL"} "no copy of [$root getName] to connect"
  return [split_net $nearest $xy]
}

# Move half the loads of a full net to a new buffer
# The half nearest the new load moves, and the buffer stands among them, so
# that later loads nearby find room on the new branch.
proc split_net {net xy} {
  global block db added_buffers report
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_buffer_$added_buffers]
  set branch [odb::dbNet_create $block eco_buffer_net_$added_buffers]
  incr added_buffers
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set loads [lsort -command [list apply {{xy a b} {
    expr {[distance [iterm_xy $a] $xy] - [distance [iterm_xy $b] $xy]}
  }} $xy] $loads]
  set x 0
  set y 0
  set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  foreach iterm $moved {
    lassign [iterm_xy $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set x [expr {([lindex $xy 0] + $x) / ([llength $moved] + 1)}]
  set y [expr {([lindex $xy 1] + $y) / ([llength $moved] + 1)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "added [$buffer getName] sg13g2_buf_2 splits [$net getName]"
  return $branch
}

# Tie nets with room for a load
proc is_tie {level net} {
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tie$level"}
}
set added_ties 0
proc pick_tie {level xy} {
  global block db added_ties report
  set best NULL
  set best_distance {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tie$level"} continue
    set net [[$inst findITerm L_[string toupper $level]] getNet]
    set gap [distance [inst_xy $inst] $xy]
    if {$net ne "NULL" && [fanout $net] < $::max_fanout && ($best eq "NULL" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "NULL" && $best_distance < 100 * $::dbu} { return $best }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] eco_tie_$added_ties]
  set net [odb::dbNet_create $block eco_tie_net_$added_ties]
  incr added_ties
  [$tie findITerm L_[string toupper $level]] connect $net
  lassign $xy x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  puts $report "added [$tie getName] sg13g2_tie$level"
  return $net
}

# Net that a reference of the patch names
proc root_of {reference} {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [$block findInst [db_name $name]]
      require {$inst ne "NULL"} "the start layout has no cell $name"
      return [root_net [[$inst findITerm $pin] getNet]]
    }
    port {
      set port [$block findBTerm $name]
      require {$port ne "NULL"} "the start layout has no port $name"
      return [$port getNet]
    }
    new { return [dict get $new_nets "$name/$pin"] }
  }
}

# Create the copied gates and the new registers
# A register takes its scan twin at once, as the scan step does for the rest.
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_cells {}
set new_nets {}
set gate_count 0
foreach gate $eco_gates {
  lassign $gate name master outputs connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[db_name $name]]
  require {$inst ne "NULL"} "could not create a cell for $name"
  foreach pin $outputs {
    set net [odb::dbNet_create $block eco_net_[incr gate_count]]
    [$inst findITerm $pin] connect $net
    dict set new_nets "$name/$pin" $net
  }
  dict set new_cells $inst $connections
  puts $report "added [$inst getName] $master"
}
set register_count 0
foreach register $eco_registers {
  lassign $register name master state connections
  if {$state ne "added"} continue
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
  require {$inst ne "NULL"} "could not create the register $name"
  set net [odb::dbNet_create $block eco_[db_name [string map {_reg {}} $name]]]
  [$inst findITerm Q] connect $net
  dict set new_nets "$name/Q" $net
  dict set new_cells $inst [dict remove $connections CLK]
  puts $report "added $name [dict get $twins $master]"
  incr register_count
}
puts "eco: [llength $eco_gates] gates copied, $register_count registers added"

# Find a place for each new cell
# Each new cell starts at the centre of the pins it connects to. Pins of new
# cells take the place their cell holds in the last round, so the copied
# cones settle between the registers and ports that they join.
set changed_pins {}
foreach register $eco_registers {
  lassign $register name master state connections
  if {$state ne "changed"} continue
  set inst [$block findInst [db_name $name]]
  require {$inst ne "NULL"} "the start layout has no register $name"
  dict set changed_pins $inst $connections
}
set anchors {}
set neighbours {}
dict for {inst connections} $new_cells {
  dict for {pin reference} $connections {
    switch [lindex $reference 0] {
      pin - port { dict lappend anchors $inst [net_xy [root_of $reference]] }
      new {
        set driver [[lindex [[root_of $reference] getITerms] 0] getInst]
        dict lappend neighbours $inst $driver
        dict lappend neighbours $driver $inst
      }
    }
  }
}
dict for {inst connections} $changed_pins {
  dict for {pin reference} $connections {
    if {[lindex $reference 0] eq "new"} {
      dict lappend anchors [[lindex [[root_of $reference] getITerms] 0] getInst] [inst_xy $inst]
    }
  }
}
set x 0
set y 0
set count 0
dict for {inst points} $anchors {
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
    incr count
  }
}
require {$count > 0} "the new cells connect to nothing in the start layout"
set place {}
dict for {inst connections} $new_cells { dict set place $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
for {set round 0} {$round < 60} {incr round} {
  set next {}
  dict for {inst connections} $new_cells {
    set points [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : {}}]
    if {[dict exists $neighbours $inst]} {
      foreach neighbour [dict get $neighbours $inst] { lappend points [dict get $place $neighbour] }
    }
    if {[llength $points] == 0} { set points [list [dict get $place $inst]] }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}

# Connect the new cells
dict for {inst connections} $new_cells {
  set xy [dict get $place $inst]
  dict for {pin reference} $connections {
    if {[lindex $reference 0] eq "tie"} {
      set net [pick_tie [lindex $reference 1] $xy]
    } elseif {[lindex $reference 0] eq "new"} {
      set net [root_of $reference]
    } else {
      set net [pick_net [root_of $reference] $xy]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Rewire the changed registers
# A pin whose new value is carried by its present net, through buffers, keeps
# its connection. The nets it leaves are swept afterwards.
set left_nets {}
set rewired 0
dict for {inst connections} $changed_pins {
  set xy [inst_xy $inst]
  dict for {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    set present [$iterm getNet]
    if {[lindex $reference 0] eq "keep"} continue
    if {[lindex $reference 0] eq "tie"} {
      if {[is_tie [lindex $reference 1] [root_net $present]]} continue
      set net [pick_tie [lindex $reference 1] $xy]
    } elseif {[lindex $reference 0] eq "new"} {
      set net [root_of $reference]
    } else {
      if {[root_net $present] eq [root_of $reference]} continue
      set net [pick_net [root_of $reference] $xy]
    }
    $iterm disconnect
    $iterm connect $net
    lappend left_nets [$present getName]
    incr rewired
  }
}
puts "eco: $rewired pins of [dict size $changed_pins] changed registers rewired"

# Sweep the gates that drive nothing any more
# Repeaters, antenna diodes and gates that fed only the rewired pins go, back
# to the first cell that still has a load.
set swept 0
while {[llength $left_nets]} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL" || [fanout $net] > 0} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]] ||
      [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [fanout [$iterm getNet]] > 0} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  foreach diode [$net getITerms] {
    if {[[$diode getInst] getMaster] eq $antenna_master} {
      puts $report "removed [[$diode getInst] getName] sg13g2_antennanp"
      odb::dbInst_destroy [$diode getInst]
      incr swept
    }
  }
  puts $report "removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
  lappend left_nets {*}$inputs
}
puts "eco: $swept cells swept"

# Legalize the new cells alone
# Every start cell is locked, so detailed placement moves only new cells, into
# the nearest free sites. The fill cells are taken out first and put back
# after routing.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {inst connections} $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Hang the new registers on the clk tree
# A register takes the nearest leaf of the ungated tree that drives fewer than
# eight clock pins. Failing that, it starts a new leaf at its own place, on the
# nearest net above the leaves that has room, with a copy of a leaf buffer
# there, so that the new leaf is as deep as its siblings.
proc is_register_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|slgcp)} [$master getName]] || [$master isBlock]} { return 0 }
    incr registers
  }
  expr {$registers > 0}
}
set clock_root [[$block findBTerm clk] getNet]
set added_leaves 0
dict for {inst connections} $new_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set xy [inst_xy $inst]
  set best NULL
  set best_distance {}
  set nearest NULL
  set nearest_distance {}
  foreach net [buffer_tree $clock_root] {
    if {![is_register_leaf $net]} continue
    set gap [distance [net_xy $net] $xy]
    if {$nearest eq "NULL" || $gap < $nearest_distance} {
      set nearest $net
      set nearest_distance $gap
    }
    if {[fanout $net] < $max_fanout && ($best eq "NULL" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL" || $best_distance > 60 * $dbu} {
    set parent NULL
    set parent_distance {}
    foreach net [buffer_tree $clock_root] {
      if {[fanout $net] >= $max_fanout} continue
      set leaf NULL
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$load getMaster] getName]] &&
            [is_register_leaf [[$load findITerm X] getNet]]} { set leaf $load }
      }
      if {$leaf eq "NULL"} continue
      set gap [distance [net_xy $net] $xy]
      if {$parent eq "NULL" || $gap < $parent_distance} {
        set parent $net
        set parent_distance $gap
        set sibling $leaf
      }
    }
    require {$parent ne "NULL"} "no clock net above the leaves has room for a new leaf near [$inst getName]"
    set copy [odb::dbInst_create $block [$sibling getMaster] eco_clock_leaf_$added_leaves]
    set best [odb::dbNet_create $block eco_clock_leaf_net_$added_leaves]
    $best setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $best
    lassign $xy x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts $report "added [$copy getName] [[$sibling getMaster] getName] on [$parent getName], as [$sibling getName]"
    incr added_leaves
  }
  [$inst findITerm CLK] connect $best
  puts $report "clock [$inst getName] on [$best getName]"
}

# Stitch the new registers into the scan chains
# Each new register follows a chain flop on its own clock leaf where it can, so
# that the shift path between them has no skew, and the chains grow evenly.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_of {}
set successor {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findBTerm "scan_in\[$chain\]"]
  require {$net ne "NULL"} "the start layout has no scan_in\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set length 0
  while 1 {
    set next NULL
    foreach tree_net [buffer_tree $net {^sg13g2_(buf_\d+|dlygate\w+)$}] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SCD D} &&
            [regexp {^sg13g2_(sdf|dllrq)} [[[$iterm getInst] getMaster] getName]]} {
          if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1" || [[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
          }
        }
      }
    }
    if {$next eq "NULL"} break
    set inst [$next getInst]
    if {$previous ne "NULL"} { dict set successor $previous $next }
    dict set chain_of $inst $chain
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr length }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $chain $length
  puts "eco: chain $chain holds $length flops"
}
set quota [expr {($register_count + 7) / 8}]
set chain_added {}
for {set chain 0} {$chain < 8} {incr chain} { dict set chain_added $chain 0 }
dict for {inst connections} $new_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect [pick_net $scan_enable [inst_xy $inst]]
  set leaf [[$inst findITerm CLK] getNet]
  set best NULL
  set best_cost {}
  dict for {flop chain} $chain_of {
    if {[dict get $chain_added $chain] >= $quota || ![dict exists $successor $flop]} continue
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
    set follower [dict get $successor $flop]
    if {![string match sg13g2_sdf* [[[$follower getInst] getMaster] getName]]} continue
    if {[root_net [[$flop findITerm CLK] getNet]] ne $clock_root} continue
    set cost [expr {[distance [inst_xy $flop] [inst_xy $inst]] + [distance [inst_xy [$follower getInst]] [inst_xy $inst]]}]
    if {[[$flop findITerm CLK] getNet] ne $leaf} { incr cost [expr {1000 * $dbu}] }
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $flop
      set best_cost $cost
    }
  }
  require {$best ne "NULL"} "no chain flop to follow for [$inst getName]"
  set follower [dict get $successor $best]
  set source [root_net [[$best findITerm Q] getNet]]

  # Move the first cell of the shift path to the new register
  # A repeater that serves the shift path alone moves with it, so that any
  # hold delay before the follower stays in place.
  set moved $follower
  while 1 {
    set net [$moved getNet]
    if {$net eq $source} break
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [fanout $net] != 1} break
    set moved [[$driver getInst] findITerm A]
  }
  set chain [dict get $chain_of $best]
  [$inst findITerm SCD] connect [pick_net $source [inst_xy $inst]]
  set scan_net [[$inst findITerm Q] getNet]
  $moved disconnect
  $moved connect $scan_net
  dict set successor $best [$inst findITerm SCD]
  dict set successor $inst $follower
  dict set chain_of $inst $chain
  dict incr chain_added $chain
  puts $report "scan [$inst getName] in chain $chain after [$best getName], before [[$follower getInst] getName]"
}
dict for {chain count} $chain_added {
  puts "eco: chain $chain holds [expr {[dict get $chain_length $chain] + $count}] flops, $count new"
}

# Legalize the clock leaves and ties
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [dict exists $new_cells $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Check that no start cell moved
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lrange [dict get $start_cells $name] 0 1] ne [$inst getLocation]} { incr moved_cells }
}
require {$moved_cells == 0} "$moved_cells start cells moved"

# Unroute the nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $report "rerouted $name"
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route the changed nets
detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/drc_$round.rpt -save_guide_updates -verbose 1
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
require {$violations == 0} "$violations routing violations remain"
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: $antennas nets break the antenna rules"

# Fill the rows again
# Fill cells are named by row and site, so every gap that no new cell took
# gets back the fill cells it had.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -variable placement_log {check_placement -verbose}
require {![regexp {ERROR|WARNING} $placement_log]} "check_placement reports problems"

# Report what changed against the start
set added 0
set removed 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name place} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    if {[string match FILLER_* $name]} { puts $report "removed $name fill" }
  }
}
puts "eco: against the start, $added cells added, $removed removed, $resized resized, $rerouted nets rerouted"
close $report

write_db $out/$top.odb
