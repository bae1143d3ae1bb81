# Electrical repair on the routed design

set top kourou_rsd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set out $::env(ECO_DIR)
set flow_dir [file dirname [info script]]
set_thread_count 8

# Load the views at three corners
# The typical corner is loaded here, unlike the other stages, because the
# clock-pin slew limit is judged there.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
  lassign $views cell_view macro_view
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
}

source $flow_dir/isolate.tcl

# Stop on a failed check
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FLOW ERROR: $message"
    exit 1
  }
}

read_db $::env(ROUTE_DIR)/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_buf_16 sg13g2_inv_16}

# Extract the routed wires
# Extract the wires at sign-off's scales, and at a guard scale
# Sign-off scales the nominal rules' capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The ECO judges the slow corner with 5% more on top, so
# that the rerouted nets keep a margin.
proc extract {database name slow_scale} {
  global out
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_PREFIX) $out/$name
  set ::env(EXTRACT_SCALES) [list slow $slow_scale typ 1.0 fast 0.88]
  exec openroad -exit -no_init $::flow_dir/extract.tcl >& $out/extract_$name.log
  foreach corner {slow typ fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

# Report what the limits see
proc report_electrical {stage} {
  global clock_slew_limit
  set clock_pins [get_pins -of_objects [get_nets -hierarchical *] -filter "direction == input"]
  foreach corner {slow typ fast} {
    set counts {}
    foreach kind {max_slew max_capacitance max_fanout} {
      tee -variable report [list report_check_types -$kind -violators -scenes $corner]
      lappend counts $kind [regexp -all -line {\(VIOLATED\)\s*$} $report]
    }
    puts [format "%s: %s corner, pins over %s" $stage $corner $counts]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [clock_sink_pins] {
    set slew [clock_pin_slew $pin typ]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: worst clock-pin slew at the typical corner %.1f ps at %s" $stage [expr {$worst * 1e12}] $worst_pin]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s corner worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# List the clock pins of the registers, clock gates, lockup latch and SRAMs
proc clock_sink_pins {} {
  return [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */GATE_N]]
}

proc clock_pin_slew {pin corner} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $transition [list [sta::find_scene $corner]] max 0 6]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return [expr {$worst * 1e-9}]
}

extract $::env(ROUTE_DIR)/$top.odb routed 1.176
report_electrical eco_before

# Record each cell's place and master and each net's pins
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
remove_fillers
lassign [snapshot] cells_before nets_before

# Recover power on paths with setup slack to spare
# Cells on paths with slack to spare are downsized ahead of the clock-pin,
# slew and hold repair, so that those see the smaller cells. The delay cells
# are kept out of the recovery, as the resizer counts them among the smaller
# buffers, and so are the drivers of SRAM inputs, whose pins allow half the
# slew of the others. A downsized cell whose net then breaks the slew or
# capacitance limit at the slow corner gets its cell back, because the mend
# below would take it to size 8. The resizer keeps a move while the worst
# slack stays above half its value, so sizing-only setup repair then lifts
# every path back to +0.25 ns at the slow corner, or to the worst slack
# before recovery if that was lower. The incremental global route starts
# here then, so that it also sees the cells and nets that the mends add.
set power_recovery [expr {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne ""}]
if {$power_recovery} {
  set slow_scene [sta::find_scene slow]
  set slack_before [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
  set slack_floor [expr {min(0.25, $slack_before)}]
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set sram_drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} { dict set sram_drivers [[$other getInst] getName] 1 }
      }
    }
  }
  set kept [get_cells [dict keys $sram_drivers]]
  set_dont_use $delay_cells
  set_dont_touch $kept
  global_route -start_incremental
  repair_timing -recover_power $::env(ECO_RECOVER_POWER)
  unset_dont_use $delay_cells
  unset_dont_touch $kept
  set reports {}
  foreach kind {max_slew max_capacitance} {
    tee -variable report [list report_check_types -$kind -violators -scenes slow]
    append reports $report
  }
  set restored {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $reports] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {![llength $driver]} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict exists $restored $name]} continue
    set original [lindex [dict get $cells_before $name] 3]
    if {[[$inst getMaster] getName] eq $original} continue
    replace_cell [get_cells -of_objects $driver] $original
    dict set restored $name $original
  }
  set slack_recovered [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
  if {$slack_recovered < $slack_floor} {
    repair_timing -setup -setup_margin $slack_floor -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  }
  set slack_after [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
  puts [format "eco: power recovery on %s%% of the paths with slack, %d cells given back for slew or capacitance" \
    $::env(ECO_RECOVER_POWER) [dict size $restored]]
  puts [format "eco: slow corner worst setup slack %.3f ns before recovery, %.3f ns after it, %.3f ns after setup repair" \
    $slack_before $slack_recovered $slack_after]
  require {$slack_after >= $slack_floor - 0.001} "power recovery left the slow corner at [format %.3f $slack_after] ns of setup slack, under [format %.3f $slack_floor] ns"
}

# Mend the slow clock pins
# A small driver is upsized. Where the driver is already the largest tree
# buffer, it stands too far from the pin, and the pin gets a buffer of its own
# beside it. The target keeps 10% below the 150 ps limit for the difference
# between this extraction and sign-off's.
set clock_slew_target 0.135e-9
set clock_master [$db findMaster sg13g2_buf_8]
set clock_upsized 0
set clock_buffered 0
foreach pin [clock_sink_pins] {
  if {[clock_pin_slew $pin typ] <= $clock_slew_target} continue
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set driver_cell [$driver getInst]
  set driver_master [[$driver_cell getMaster] getName]
  if {[regexp {^sg13g2_buf_[124]$} $driver_master]} {
    replace_cell [get_cells [$driver_cell getName]] sg13g2_buf_8
    incr clock_upsized
    continue
  }
  set name eco_clock_buffer_$clock_buffered
  set buffer [odb::dbInst_create $block $clock_master $name]
  set branch [odb::dbNet_create $block eco_clock_net_$clock_buffered]
  $branch setSigType CLOCK
  lassign [$sink getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $sink disconnect
  $sink connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  puts "eco: [[$sink getInst] getName]/[[$sink getMTerm] getName] gets $name beside it, away from [$driver_cell getName] ($driver_master)"
  incr clock_buffered
}
puts "eco: $clock_upsized clock drivers upsized, $clock_buffered clock pins given their own buffer"

# Mend the nets over the slew and capacitance limits
# A buffer or inverter that drives such a net takes the size of 8. Any other
# driver, an SRAM output among them, gets a buffer beside its pin that takes
# over the net's loads.
set reports {}
foreach kind {max_slew max_capacitance} {
  tee -variable report [list report_check_types -$kind -violators -scenes slow]
  append reports $report
}
set heavy_drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $reports] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  dict set heavy_drivers [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]
}
set upsized 0
set isolated 0
dict for {pin_name master} $heavy_drivers {
  set pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set inst [$pin getInst]
  if {[regexp {^(sg13g2_(buf|inv))_[124]$} $master found family]} {
    replace_cell [get_cells [$inst getName]] ${family}_8
    incr upsized
    continue
  }
  isolate_driver $pin eco_isolation_buffer_$isolated eco_isolation_net_$isolated
  puts "eco: $pin_name ($master) drives its net through eco_isolation_buffer_$isolated"
  incr isolated
}
puts "eco: [dict size $heavy_drivers] drivers of nets over the limits, $upsized upsized, $isolated given a buffer"

# Repair hold
if {!$power_recovery} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

# Legalize only the new and resized cells
lassign [snapshot] cells_after nets_after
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

# Unroute the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rerouted nets unrouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Route the changed nets
# The rows are filled only after routing, as in the other ECO rounds, and
# diodes are added only where the routed wires break the antenna rules.
detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna_$round.rpt]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/drc_$round.rpt -save_guide_updates -verbose 1
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: $antennas nets break the antenna rules"
require {$violations == 0} "$violations routing violations remain"

# Fill the rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -variable placement_log {check_placement -verbose}
require {![regexp {ERROR|WARNING} $placement_log]} "check_placement reports problems"

# Write the repaired design before extraction
write_db $out/$top.odb

# Report the repaired design
extract $out/$top.odb repaired 1.12
report_electrical eco_after
