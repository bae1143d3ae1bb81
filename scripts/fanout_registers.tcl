# Register fanout and duplication

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
set_thread_count 4

proc stop {message} {
  puts "fanout_registers: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set stage [setting FANOUT_REGISTERS_STAGE]
set netlist [setting FANOUT_REGISTERS_NETLIST]
set design [setting FANOUT_REGISTERS_DB]
set out [setting FANOUT_REGISTERS_OUT]
set limit [setting FANOUT_REGISTERS_LIMIT 20]
set margin_fraction 0.10
set sdc $root/constraints/func.sdc
if {$stage ni {netlist placed} || $out eq ""} {
  stop "FANOUT_REGISTERS_STAGE (netlist or placed) and FANOUT_REGISTERS_OUT must be set"
}
if {![string is integer -strict $limit] || $limit < 1} { stop "fanout limit '$limit' is not a positive integer" }
file mkdir $out
set registers_file $out/netlist_registers.csv

# Name an instance as the netlist writes it
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Walk a net through buffers to its leaf loads
# Each leaf is {instance pin} for a cell input or {"" port} for an output port.
# The scan data input of a scan flop is left out, because the scan stage ties it
# to the flop's own output until the chains are stitched after placement.
proc leaf_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [$master getName]]} continue
      if {[dict exists $::buffer_masters [$master getName]]} {
        incr buffers
        set output [[$inst findITerm [dict get $::buffer_masters [$master getName]]] getNet]
        if {$output ne "NULL"} { lappend pending $output }
        continue
      }
      lappend leaves [list [$inst getName] $pin]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves [list "" [$bterm getName]] }
    }
  }
  return $leaves
}

# Find the buffer cells and their outputs
proc find_buffer_masters {} {
  set ::buffer_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set cell [get_lib_cells -quiet */[$master getName]]
      if {[llength $cell] == 0 || ![[lindex $cell 0] is_buffer]} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { dict set ::buffer_masters [$master getName] [$mterm getName] }
      }
    }
  }
  if {[dict size $::buffer_masters] == 0} { stop "no buffer cell is known to the kit" }
}

# Find the edge-triggered flops and their output pin
proc find_flops {block} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} { stop "register [get_full_name $cell] is not in the database" }
    set output [$inst findITerm Q]
    if {$output eq "NULL"} continue
    lappend flops $inst
  }
  return $flops
}

# Name a group of registers by the indices they share
proc family_pattern {names} {
  set shapes {}
  foreach name $names {
    set tokens [regexp -all -inline {\\\[[0-9]+\\\]|\[[0-9]+\]|[^\[\\]+|\\|\[} $name]
    dict lappend shapes [regsub -all {[0-9]+} [join $tokens ""] "#"] $tokens
  }
  set patterns {}
  dict for {shape members} $shapes {
    set first [lindex $members 0]
    set pattern {}
    for {set index 0} {$index < [llength $first]} {incr index} {
      set token [lindex $first $index]
      foreach member $members {
        if {[lindex $member $index] ne $token} {
          set token {[*]}
          break
        }
      }
      append pattern $token
    }
    lappend patterns [plain $pattern]
  }
  return [join [lsort $patterns] " + "]
}

if {$stage eq "netlist"} {
  foreach file [list $netlist] {
    if {$file eq "" || ![file isfile $file]} { stop "cannot read netlist '$file'" }
  }

  # Read the synthesized netlist
  puts "fanout_registers: reading $netlist"
  read_kit_lefs
  read_verilog $netlist
  link_design $top
  set block [ord::get_db_block]
  if {$block eq "NULL"} { stop "$netlist holds no $top" }
  find_buffer_masters
  set flops [find_flops $block]
  puts "fanout_registers: $netlist holds [llength $flops] flops"
  if {[llength $flops] == 0} { stop "$netlist holds no flops" }

  # Group flops with the same data, clock and reset nets
  # Such flops hold the same value every cycle, so they are copies of one register.
  set copies {}
  foreach inst $flops {
    set key {}
    foreach pin {D CLK RESET_B} {
      set iterm [$inst findITerm $pin]
      lappend key [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    }
    dict lappend copies $key [$inst getName]
    dict set copy_key [$inst getName] $key
  }

  # Count the leaf loads of every flop
  set file [open $registers_file w]
  puts $file "register,q_pins,fanout,synthesis_buffers,copies,copy_registers,loads"
  set wide 0
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set buffers 0
    set leaves [leaf_loads $net buffers]
    if {[llength $leaves] <= $limit} continue
    incr wide
    set q_pins [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set family [dict get $copies [dict get $copy_key [$inst getName]]]
    set copy_registers [expr {[llength $family] > 1 ? [family_pattern $family] : "none"}]
    set loads [join [lsort -dictionary [lmap leaf $leaves { join $leaf / }]] " "]
    puts $file [join [list [$inst getName] $q_pins [llength $leaves] $buffers [llength $family] $copy_registers $loads] ,]
  }
  close $file
  puts "fanout_registers: $wide flops fan out to more than $limit loads, written to $registers_file"
  if {$wide == 0} { stop "no register of $netlist fans out to more than $limit loads" }
  exit 0
}

# Read the placed design
foreach file [list $design $sdc $registers_file] {
  if {![file isfile $file]} { stop "cannot read $file" }
}
puts "fanout_registers: reading $design"
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$design holds no design" }
set micron [$block getDbUnitsPerMicron]
find_buffer_masters

# Estimate parasitics as the placement stage does
puts "fanout_registers: estimating parasitics from placement at the slow corner"
set_kit_rc
read_sdc $sdc
estimate_parasitics -placement
set scene [sta::find_scene slow]
set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set margin [expr {$margin_fraction * $period}]
puts [format "fanout_registers: worst setup slack %.3f ns, clk period %.3f ns, margin %.3f ns" $worst $period $margin]

# Read the netlist registers
set source [open $registers_file]
set header [gets $source]
if {$header ne "register,q_pins,fanout,synthesis_buffers,copies,copy_registers,loads"} {
  stop "$registers_file starts with '$header'"
}
set rows {}
while {[gets $source line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} { stop "unparsed line in $registers_file: $line" }
  lappend rows $fields
}
close $source
if {[llength $rows] == 0} { stop "$registers_file lists no register" }
puts "fanout_registers: measuring [llength $rows] registers"

# Measure each register in the placed design
set bits {}
set count 0
foreach row $rows {
  lassign $row name q_pins fanout synthesis_buffers copies copy_registers loads
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "register [plain $name] is not in $design" }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { stop "register [plain $name] drives nothing in $design" }

  # Match the loads through the buffer tree
  set buffers 0
  set placed_loads {}
  foreach leaf [leaf_loads $net buffers] { dict set placed_loads [join $leaf /] 1 }
  set box {}
  foreach load [split $loads " "] {
    set pin [file tail $load]
    set load_name [string range $load 0 end-[expr {[string length $pin] + 1}]]
    if {$load_name eq ""} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        stop "cannot place load port $pin of [plain $name]"
      }
      lassign [$bterm getFirstPinLocation] ok x y
    } else {
      set load_inst [$block findInst $load_name]
      if {$load_inst eq "NULL"} { stop "cannot place load [plain $load] of [plain $name], it is not in $design" }
      if {![$load_inst isPlaced]} { stop "cannot place load [plain $load] of [plain $name], it is not placed" }
      set bounds [$load_inst getBBox]
      set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
      set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    }
    if {![dict exists $placed_loads $load]} {
      stop "load [plain $load] of [plain $name] is not reached through the placed buffer tree"
    }
    dict unset placed_loads $load
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {[dict size $placed_loads] > 0} {
    stop "[plain $name] reaches [dict size $placed_loads] loads after placement that the netlist does not have, first [plain [lindex [dict keys $placed_loads] 0]]"
  }

  # Find the worst path through the output
  set pin [get_pins -quiet "[plain $name]/Q"]
  if {[llength $pin] != 1} { stop "no timing pin for [plain $name]/Q" }
  # Each path group gives its own worst path, so the least of them is taken.
  set slacks [lmap end [find_timing_paths -through $pin -path_delay max -scenes slow] { sta::time_sta_ui [$end slack] }]
  set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]

  lassign $box x0 y0 x1 y1
  lappend bits [list $name $fanout $q_pins $synthesis_buffers $buffers $slack \
    [expr {($x1 - $x0) / double($micron)}] [expr {($y1 - $y0) / double($micron)}] $copies $copy_registers]
  incr count
  if {$count % 50 == 0} { puts "fanout_registers: $count of [llength $rows] registers measured" }
}
puts "fanout_registers: $count registers measured"

# Write every bit
proc slack_text {slack} {
  if {$slack eq ""} { return unconstrained }
  return [format %.3f $slack]
}
set file [open $out/fanout_bits.csv w]
puts $file "register,fanout,q_pins_synthesized,synthesis_buffers,placed_buffers,worst_slack_ns,within_margin,load_width_um,load_height_um,copies,copy_registers"
foreach bit $bits {
  lassign $bit name fanout q_pins synthesis_buffers buffers slack width height copies copy_registers
  set within [expr {$slack ne "" && $slack <= $worst + $margin ? "yes" : "no"}]
  set slack_text [slack_text $slack]
  puts $file [format "%s,%d,%d,%d,%d,%s,%s,%.1f,%.1f,%d,%s" [plain $name] $fanout $q_pins $synthesis_buffers $buffers \
    $slack_text $within $width $height $copies $copy_registers]
}
close $file

# Gather the bits of each bus
# The last index before the register suffix is the bit, so it is folded into one row.
set buses {}
foreach bit $bits {
  set bus [regsub {\\?\[[0-9]+\\?\]_reg$} [lindex $bit 0] {[*]_reg}]
  dict lappend buses [plain $bus] $bit
}
foreach bus [dict keys $buses] {
  set members [dict get $buses $bus]
  if {[llength $members] == 1} {
    dict unset buses $bus
    dict set buses [plain [lindex $members 0 0]] $members
  }
}

# Summarize each bus
proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low-$high"}]
}
set summary {}
dict for {bus members} $buses {
  set fanouts [lmap bit $members { lindex $bit 1 }]
  set buffers [lmap bit $members { lindex $bit 4 }]
  set slacks [lmap bit $members { expr {[lindex $bit 5] eq "" ? [list] : [lindex $bit 5]} }]
  set slacks [concat {*}$slacks]
  set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  set width [tcl::mathfunc::max {*}[lmap bit $members { lindex $bit 6 }]]
  set height [tcl::mathfunc::max {*}[lmap bit $members { lindex $bit 7 }]]
  set copies [span [lmap bit $members { lindex $bit 8 }]]
  set families [lsort -unique [lmap bit $members { lindex $bit 9 }]]
  if {[llength $members] > 1 && [llength $families] > 1} {
    set families [list [regsub -all {\[[0-9]+\]_reg} [lindex $families 0] {[*]_reg}]]
  }
  set within [expr {$slack ne "" && $slack <= $worst + $margin ? "yes" : "no"}]
  lappend summary [list $bus [llength $members] [span $fanouts] [span $buffers] $slack $within $width $height $copies [lindex $families 0]]
}
set summary [lsort -command {apply {{a b} {
  set sa [expr {[lindex $a 4] eq "" ? 1e9 : [lindex $a 4]}]
  set sb [expr {[lindex $b 4] eq "" ? 1e9 : [lindex $b 4]}]
  expr {$sa < $sb ? -1 : ($sa > $sb ? 1 : [string compare [lindex $a 0] [lindex $b 0]])}
}}} $summary]

# Write the table
set file [open $out/fanout_registers.csv w]
puts $file "register,bits,fanout,placed_buffers,worst_slack_ns,within_margin,load_width_um,load_height_um,copies,copy_registers"
set text [open $out/fanout_registers.txt w]
puts $text [format "Registers with more than %d loads in %s" $limit [file tail $netlist]]
puts $text [format "Placed design %s, worst setup slack %.3f ns at the slow corner, margin %.3f ns (%.0f%% of %.3f ns)" \
  $design $worst $margin [expr {100 * $margin_fraction}] $period]
puts $text ""
set layout "%-58s %4s %7s %7s %8s %6s %13s %6s  %s"
puts $text [format $layout register bits fanout buffers slack_ns within loads_um copies copy_registers]
foreach row $summary {
  lassign $row bus members fanout buffers slack within width height copies family
  set slack_text [slack_text $slack]
  puts $file [format "%s,%d,%s,%s,%s,%s,%.1f,%.1f,%s,%s" $bus $members $fanout $buffers $slack_text $within $width $height $copies $family]
  set copies_text [expr {$copies eq "1" ? "-" : $copies}]
  puts $text [format $layout $bus $members $fanout $buffers $slack_text $within [format "%.0fx%.0f" $width $height] $copies_text $family]
}
close $file
close $text
set close_rows [llength [lsearch -all -index 5 $summary yes]]
puts "fanout_registers: [llength $summary] rows, $close_rows within [format %.3f $margin] ns of the worst slack"
puts "fanout_registers: table written to $out/fanout_registers.csv and $out/fanout_registers.txt"
