# Clock arrival measurement

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
set_thread_count 4

proc stop {message} {
  puts "clock_tree: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [setting CLOCK_TREE_DB]
set out [setting CLOCK_TREE_OUT]
set spef [setting CLOCK_TREE_SPEF]
set parasitics [setting CLOCK_TREE_PARASITICS auto]
set edit [setting CLOCK_TREE_EDIT]
set sdc $root/constraints/func.sdc
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
if {$design eq "" || $out eq ""} { stop "CLOCK_TREE_DB and CLOCK_TREE_OUT must be set" }
foreach file [list $design $sdc {*}$spef {*}$edit] {
  if {![file isfile $file]} { stop "cannot read $file" }
}
file mkdir $out

# Read the design
puts "clock_tree: reading $design"
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$design holds no design" }
if {$edit ne ""} {
  puts "clock_tree: applying $edit"
  source $edit
}

# Annotate the parasitics
# Without a SPEF, a routed design is extracted and a placed one is estimated
# from placement, so that the clock tree stage can be measured too. The
# estimate puts clock wires on Metal4, as the clock tree stage does.
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      set parasitics extract
      break
    }
  }
}
if {$spef ne ""} {
  set parasitics spef
  if {[llength $spef] == 1} { set spef [list $spef $spef] }
  foreach corner {slow fast} file $spef {
    puts "clock_tree: reading $file for the $corner corner"
    read_spef -corner $corner $file
  }
} elseif {$parasitics eq "extract"} {
  if {![file isfile $rules]} { stop "cannot read $rules" }
  puts "clock_tree: extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/extracted.spef
  foreach corner {slow fast} { read_spef -corner $corner $out/extracted.spef }
} elseif {$parasitics eq "placement"} {
  puts "clock_tree: estimating parasitics from placement, the design is not routed"
  set_kit_rc
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} else {
  stop "unknown parasitics setting $parasitics"
}

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Write the clocks
set clocks_file [open $out/clocks.csv w]
puts $clocks_file "clock,period_ns,propagated,sources"
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] { get_full_name $pin }]
  puts $clocks_file [format "%s,%.4f,%d,%s" [get_name $clock] [sta::time_sta_ui [$clock period]] \
    [$clock is_propagated] [join $sources " "]]
}
close $clocks_file

# Find the worst rise or fall slew of a pin at each corner, in ps
proc pin_slews {pin} {
  set vertex [lindex [$pin vertices] 0]
  set slews {}
  foreach corner {slow fast} {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scene max 0 6]
      set worst [expr {max($worst, $slew)}]
    }
    dict set slews $corner [expr {1000.0 * $worst}]
  }
  return $slews
}

# Find the clock gate above a clock pin
# Copies of one gate, made by region in the clock tree stage, count as one branch.
proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return ungated }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} { return [regsub {_copy_\d+$} [$driver getName] ""] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "unknown $master" }
    set net [$input getNet]
  }
  return unknown
}

# Measure the register clock pins
# Each arrival is midway between the early and late arrival of the pin's
# active edge, as the port budgets count it. The sign-off's clock arrival
# procedures, which the SDC sources, do the work and leave clock gates out.
set pins_file [open $out/pins.csv w]
puts $pins_file "clock,branch,pin,corner,arrival_ns,slew_ps,net,gate"
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $registers {
  puts "clock_tree: $clock reaches [dict size $pins] register clock pins"
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set slews [pin_slews $pin]
    set gate [branch_of $pin]
    dict for {corner time} $corners {
      puts $pins_file [format "%s,registers,%s,%s,%.6f,%.2f,,%s" $clock $name $corner [expr {1e9 * $time}] \
        [dict get $slews $corner] $gate]
    }
  }
}

# Measure the SRAM clock pins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} continue
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL"} { stop "[$inst getName] ($master) has no A_CLK pin" }
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  set pin [get_pins [$inst getName]/A_CLK]
  set name [get_full_name $pin]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $arrivals]} {
    puts "clock_tree: no clock reaches $name ([expr {$net_name eq "" ? "no net" : "net $net_name"}])"
    puts $pins_file [format ",sram,%s,,,,%s,sram" $name $net_name]
    continue
  }
  set slews [pin_slews $pin]
  dict for {clock corners} $arrivals {
    dict for {corner time} $corners {
      puts $pins_file [format "%s,sram,%s,%s,%.6f,%.2f,%s,sram" $clock $name $corner [expr {1e9 * $time}] \
        [dict get $slews $corner] $net_name]
    }
  }
}
close $pins_file
puts "clock_tree: arrivals written to $out/pins.csv with $parasitics parasitics"

# Mark the end
set done [open $out/measured w]
puts $done "$design $parasitics"
close $done
