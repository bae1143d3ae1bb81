# Last mends on the routed database, against a second extraction
#
# The ECO stage judges its mends on the wires before its own reroute. Three
# kinds of miss show only in an extraction of the wires after it, and each was
# met on the low-power build:
# - a net whose extraction leaves one pin's piece of wire apart from the rest,
#   although the routing check finds its shapes joined. The net is unrouted
#   and routed again.
# - a driver whose rerouted net breaks the slew or capacitance limit at the
#   slow corner. A buffer or inverter takes the size of 8, as in the ECO
#   stage; any other driver gets a buffer of size 8 beside its pin that takes
#   over the net's loads.
# - a clock tree whose register arrivals spread wider after routing: the late
#   leaf buffers take the size of 8 in the first round.
# Each round extracts, mends, legalizes only the changed cells, and routes the
# changed nets again, up to three rounds. The stage fails if a miss remains or
# if setup or hold slack falls below zero at the slow or fast corner.

source [file dirname [info script]]/kit.tcl
set out $::env(MEND_DIR)
set flow_dir [file dirname [info script]]
source $flow_dir/isolate.tcl

read_db $::env(ECO_DIR)/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_buf_16 sg13g2_inv_16}

# Extract a written database in a session of its own
# The slow corner carries sign-off's scale of 1.12 with 5% on top, as in the
# ECO stage, and the fast corner sign-off's 0.88.
proc extract {database name} {
  global out flow_dir
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_PREFIX) $out/$name
  set ::env(EXTRACT_SCALES) [list slow 1.176 fast 0.88]
  exec openroad -exit -no_init $flow_dir/extract.tcl >& $out/extract_$name.log
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

# Find the nets with partial parasitics and the drivers over the limits
# A driver that the extraction leaves wholly unannotated counts only when its
# net has loads: the unread register write data ports and the spare delay
# buffers have none.
proc findings {name} {
  tee -variable report {report_parasitic_annotation -report_unannotated}
  require {[regexp {Found (\d+) unannotated drivers} $report]} "$name: the annotation report has no count of unannotated drivers"
  require {[regexp {Found (\d+) partially unannotated drivers} $report]} "$name: the annotation report has no count of partial drivers"
  set open {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line found section]} continue
    if {![regexp {^ (\S+)$} $line found driver]} continue
    set pins [get_pins -quiet $driver]
    if {[llength $pins]} {
      set net [get_nets -of_objects $pins]
    } else {
      set net [get_nets -quiet $driver]
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$section eq "unannotated" && ![llength $loads]} continue
    dict set open [get_full_name $net] 1
  }
  set reports {}
  foreach kind {max_slew max_capacitance} {
    tee -variable kind_report [list report_check_types -$kind -violators -scenes slow]
    append reports $kind_report
  }
  set heavy {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $reports] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} continue
    dict set heavy [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]
  }
  puts [format "%s: %d nets with partial or no parasitics, %d drivers over the slow limits" $name [dict size $open] [dict size $heavy]]
  return [list $open $heavy]
}

# Find the late register leaves of clk
# The clock tree check holds the spread of clk's register arrivals at the slow
# corner, each midway between early and late, to 0.35 ns. Routing lengthens
# the leaves with the longest wires most, and a small leaf buffer at the end
# of such a wire arrives last. Each leaf buffer of size 1, 2 or 4 with a
# register more than the aim after the earliest register of clk is listed.
set spread_aim 0.32e-9
proc late_leaves {} {
  global spread_aim
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set earliest 1e30
  dict for {pin corners} $registers {
    set earliest [expr {min($earliest, [dict get $corners slow])}]
  }
  set late {}
  set latest 0
  dict for {pin corners} $registers {
    set arrival [dict get $corners slow]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= $earliest + $spread_aim} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {^sg13g2_buf_[124]$} $master]} { dict set late [get_full_name [get_cells -of_objects $driver]] $master }
  }
  puts [format "mend: clk register arrivals %.3f to %.3f ns at the slow corner, %d late leaf buffers to upsize" \
    [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [dict size $late]]
  return $late
}

# Record each cell's place and master
proc cell_places {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

set isolated 0
for {set round 1} {1} {incr round} {
  write_db $out/$top.round$round.odb
  extract $out/$top.round$round.odb round$round
  lassign [findings round$round] open heavy
  set late [expr {$round == 1 ? [late_leaves] : {}}]
  if {![dict size $open] && ![dict size $heavy] && ![dict size $late]} break
  require {$round <= 3} "misses remain after three rounds"

  remove_fillers
  set cells_before [cell_places]
  global_route -start_incremental

  # Mend the drivers over the limits
  dict for {pin_name master} $heavy {
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst [$pin getInst]
    if {[regexp {^(sg13g2_(buf|inv))_[124]$} $master found family]} {
      replace_cell [get_cells [$inst getName]] ${family}_8
      puts "round$round: $pin_name ($master) becomes ${family}_8"
      continue
    }
    set net [$pin getNet]
    set name mend_isolation_buffer_$isolated
    set branch [isolate_driver $pin $name mend_isolation_net_$isolated]
    dict set open [$net getName] 1
    dict set open [$branch getName] 1
    puts "round$round: $pin_name ($master) drives its net through $name"
    incr isolated
  }

  # Pull in the late leaves, once, and repair any hold that this costs
  dict for {name master} $late {
    replace_cell [get_cells $name] sg13g2_buf_8
    puts "round$round: late clock leaf $name ($master) becomes sg13g2_buf_8"
  }
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 3] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Unroute the open nets and every net of a new, resized or moved cell
  set cells_after [cell_places]
  dict for {name place} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set open [$net getName] 1 }
    }
  }
  set unrouted 0
  foreach name [dict keys $open] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "round$round: [dict size $open] nets to route again, $unrouted of them unrouted here"
  global_route -end_incremental -congestion_report_file $out/congestion_round$round.rpt

  # Route the changed nets, with diodes only where the wires break the rules
  detailed_route -output_drc $out/drc_round$round.rpt -save_guide_updates -verbose 1
  for {set pass 1} {$pass <= 3 && [check_antennas -report_file $out/antenna_round${round}_$pass.rpt]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $out/drc_round${round}_$pass.rpt -save_guide_updates -verbose 1
  }
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $out/antenna_round$round.rpt]
  puts "round$round: $violations routing violations, $antennas nets break the antenna rules"
  require {$violations == 0} "$violations routing violations remain"
  require {$antennas == 0} "$antennas nets break the antenna rules"

  # Fill the rows
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  tee -variable placement_log {check_placement -verbose}
  require {![regexp {ERROR|WARNING} $placement_log]} "check_placement reports problems"
}

# Judge the slack on the last extraction
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "mend: %s corner worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
  require {$setup >= 0 && $hold >= 0} "$corner corner slack under zero"
}
puts "mend: [expr {$round - 1}] rounds, $isolated buffers added"
file copy -force $out/$top.round$round.odb $out/$top.odb
