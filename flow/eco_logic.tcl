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

# Timing views for the repair of the new logic
# The tree is built, so the constraints propagate the clocks, as in the
# electrical repair of the 1.0 flow, with the same cells kept out of repair.
set ::clock_tree_built 1
tee -variable sdc_log {read_sdc constraints/func.sdc}
require {![regexp {WARNING|ERROR} $sdc_log]} "constraints/func.sdc does not read cleanly"
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_buf_16 sg13g2_inv_16}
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
# A load with no copy that has room within 100 um joins the value's branch: a
# new buffer fed from the nearest copy with room, which the repair below
# buffers further as its loads need. Only where no copy has room at all is a
# full net split.
set max_fanout 8
set added_buffers 0
set branches {}
proc pick_net {root xy} {
  set best NULL
  set best_distance {}
  set nearest NULL
  set nearest_distance {}
  # An input port drives its buffer alone. Where a hold delay stands between
  # a port and its buffer, the copies after the delay carry the value too.
  set tree [buffer_tree $root]
  if {[driver_of $root] eq "NULL" && [llength $tree] == 1} {
    set tree [buffer_tree $root {^sg13g2_(buf_\d+|dlygate\w+)$}]
  }
  foreach net $tree {
    # and an output port's net is left to the port
    if {[driver_of $net] eq "NULL" || [llength [$net getBTerms]] > 0} continue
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
  if {$best ne "NULL" && $best_distance < 100 * $::dbu} { return $best }
  if {[dict exists $::branches $root]} { return [dict get $::branches $root] }
  if {$best ne "NULL"} {
    set feed $best
  } elseif {$nearest ne "NULL"} {
    set feed [split_net $nearest $xy]
  } else {
    # the value has no copy but an output port's net, which feeds the branch
    require {[driver_of $root] ne "NULL"} "no copy of [$root getName] to connect"
    set feed $root
  }
  set branch [add_buffer $feed $xy "branch of [$root getName]"]
  dict set ::branches $root $branch
  return $branch
}

# Add a repeater cell at a place, fed by a net, and return its output net
# A cell NAME_N drives the net NAME_net_N.
proc add_repeater {master name net xy} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block [regsub {_(\d+)$} $name {_net_\1}]]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign $xy x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $output
}

# Add a buffer at a place, fed by a net, and return its output net
proc add_buffer {net xy why} {
  global added_buffers report
  set branch [add_repeater sg13g2_buf_2 eco_buffer_$added_buffers $net $xy]
  puts $report "added eco_buffer_$added_buffers sg13g2_buf_2, $why"
  incr added_buffers
  return $branch
}

# Move half the loads of a full net to a new buffer
# The half nearest the new load moves, and the buffer stands among them, so
# that later loads nearby find room on the new branch.
proc split_net {net xy} {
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
  }
  set x [expr {([lindex $xy 0] + $x) / ([llength $moved] + 1)}]
  set y [expr {([lindex $xy 1] + $y) / ([llength $moved] + 1)}]
  set branch [add_buffer $net [list $x $y] "splits [$net getName]"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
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
set register_clocks {}
foreach register $eco_registers {
  lassign $register name master state connections
  if {$state ne "added"} continue
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
  require {$inst ne "NULL"} "could not create the register $name"
  set net [odb::dbNet_create $block eco_[db_name [string map {_reg {}} $name]]]
  [$inst findITerm Q] connect $net
  dict set new_nets "$name/Q" $net
  # The register hangs on the tree of the clock port that synthesis gave it.
  lassign [dict get $connections CLK] clock_kind clock_port
  require {$clock_kind eq "port" && [$block findBTerm $clock_port] ne "NULL"} \
    "the new register $name is clocked by [dict get $connections CLK], not by a clock port"
  dict set register_clocks $inst $clock_port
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
# A value with several copies (a reset, an enable) pulls a cell only towards
# the copy nearest it in each round, and not towards its source.
set anchors {}
set neighbours {}
set copy_places {}
dict for {inst connections} $new_cells {
  dict for {pin reference} $connections {
    switch [lindex $reference 0] {
      pin - port {
        set root [root_of $reference]
        set driver [driver_of $root]
        if {$driver ne "NULL" && [dict exists $new_cells [$driver getInst]]} {
          # a new register, which moves with the rest
          dict lappend neighbours $inst [$driver getInst]
          dict lappend neighbours [$driver getInst] $inst
          continue
        }
        if {![dict exists $copy_places $root]} {
          dict set copy_places $root [lmap net [buffer_tree $root] { net_xy $net }]
        }
        dict lappend anchors $inst [dict get $copy_places $root]
      }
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
    if {[lindex $reference 0] ni {new pin}} continue
    set driver [driver_of [root_of $reference]]
    if {$driver ne "NULL" && [dict exists $new_cells [$driver getInst]]} {
      dict lappend anchors [$driver getInst] [list [inst_xy $inst]]
    }
  }
}
proc nearest_place {places xy} {
  set best [lindex $places 0]
  foreach place $places {
    if {[distance $place $xy] < [distance $best $xy]} { set best $place }
  }
  return $best
}
set x 0
set y 0
set count 0
dict for {inst choices} $anchors {
  foreach places $choices {
    if {[llength $places] != 1} continue
    incr x [lindex $places 0 0]
    incr y [lindex $places 0 1]
    incr count
  }
}
require {$count > 0} "the new cells connect to no single-copy value of the start layout"
set place {}
dict for {inst connections} $new_cells { dict set place $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
for {set round 0} {$round < 60} {incr round} {
  set next {}
  dict for {inst connections} $new_cells {
    set points {}
    if {[dict exists $anchors $inst]} {
      foreach places [dict get $anchors $inst] { lappend points [nearest_place $places [dict get $place $inst]] }
    }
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

# Hang the new registers on their clock trees
# A register takes the nearest leaf of the ungated tree of its clock port (clk
# or reg_clk) that drives fewer than eight clock pins. Failing that, it starts a new leaf at its own place, on the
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
set added_leaves 0
dict for {inst connections} $new_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_root [[$block findBTerm [dict get $register_clocks $inst]] getNet]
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
    set best [add_repeater [[$sibling getMaster] getName] eco_clock_leaf_$added_leaves $parent $xy]
    $best setSigType CLOCK
    puts $report "added eco_clock_leaf_$added_leaves [[$sibling getMaster] getName] on [$parent getName], as [$sibling getName]"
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
# Registers of a clock other than clk come first, as only chain 0 holds their
# clock's flops, ahead of its lockup latch, and a chain takes only its quota.
set scan_order {}
foreach first {1 0} {
  dict for {inst connections} $new_cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {([dict get $register_clocks $inst] ne "clk") == $first} { lappend scan_order $inst }
  }
}
foreach inst $scan_order {
  [$inst findITerm SCE] connect [pick_net $scan_enable [inst_xy $inst]]
  set clock_root [[$block findBTerm [dict get $register_clocks $inst]] getNet]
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
  # The new flop reads the chain flop's own output net, which loses the
  # moved pin and so keeps its load; a copy further down could be the net
  # that the new flop itself drives once the pin has moved, closing a loop.
  [$inst findITerm SCD] connect $source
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

# Legalize the cells that the ECO added, with every start cell locked
proc legalize_new {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Report slack and the electrical limits on placement estimates
proc report_repair {stage} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set counts {}
    foreach kind {max_slew max_capacitance max_fanout} {
      tee -variable violators [list report_check_types -$kind -violators -scenes $corner]
      lappend counts $kind [regexp -all -line {\(VIOLATED\)\s*$} $violators]
    }
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns, pins over %s" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] $counts]
  }
}

# Net of the start layout whose pins are as they were
proc is_start_net {net} {
  global start_nets
  set name [$net getName]
  if {![dict exists $start_nets $name]} { return 0 }
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  expr {[dict get $start_nets $name] eq $pins}
}

# Give back the start master of any start cell that the resizer changed
# The start cells keep their masters, so that the ECO resizes nothing of the
# released layout.
proc undo_resizes {} {
  global block db start_cells
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set master [lindex [dict get $start_cells $name] 2]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr undone
    }
  }
  puts "eco: $undone resized start cells given back their masters"
}

# Repair the new logic
# The copied cones come from synthesis without the buffering and sizing that
# the 1.0 flow gave the rest, so their high-fanout nets and long wires are
# repaired here. Every start net is marked dont_touch, and so is every start
# cell that has no pin on a net that the ECO changed, so the resizer buffers
# and sizes the ECO's own logic alone; a start cell on a changed net (a
# register whose input was rewired, a scan follower) stays free so that its
# net can be buffered, and any resize of it is undone. The test controls are
# freed for the electrical repair, as in the 1.0 placement, because scan_en
# reaches every new flop; with scan_en held at 1 the hold repair also sees the
# new shift paths.
legalize_new
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[is_start_net $net]} {
    $net setDoNotTouch 1
  } else {
    foreach iterm [$net getITerms] { dict set touched [[$iterm getInst] getName] 1 }
  }
}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict exists $touched $name]} {
    incr free
  } else {
    $inst setDoNotTouch 1
  }
}
puts "eco: $free start cells on changed nets left free for the repair"
report_repair "before repair"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
undo_resizes
legalize_new
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
undo_resizes
legalize_new
report_repair "after repair"
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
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
# Fill cells are counted apart: the filler numbers them along each row, so a
# row that takes a new cell renames the fill after it.
set added 0
set removed 0
set resized 0
set fill_before 0
set fill_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    incr fill_after
  } elseif {![dict exists $start_cells $name]} {
    puts $report "new $name [[$inst getMaster] getName]"
    incr added
  } elseif {[lindex [dict get $start_cells $name] 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name place} $start_cells {
  if {[string match FILLER_* $name]} {
    incr fill_before
  } elseif {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: against the start, $added cells added, $removed removed, $resized resized, $rerouted nets rerouted"
puts "eco: fill cells $fill_before before and $fill_after after"
close $report

write_db $out/$top.odb
