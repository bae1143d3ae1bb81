# SRAM clock lead measurement

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
set_thread_count 4
suppress_message STA 1010

proc stop {message} {
  puts "sram_window: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [setting SRAM_WINDOW_DB]
set out [setting SRAM_WINDOW_OUT]
set spef [setting SRAM_WINDOW_SPEF]
set sdc $root/constraints/func.sdc
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
if {$design eq "" || $out eq ""} { stop "SRAM_WINDOW_DB and SRAM_WINDOW_OUT must be set" }
foreach file [list $design $sdc {*}$spef] {
  if {![file isfile $file]} { stop "cannot read $file" }
}
file mkdir $out

# Read the design and its parasitics
puts "sram_window: reading $design"
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$design holds no design" }
if {$spef ne ""} {
  if {[llength $spef] == 1} { set spef [list $spef $spef] }
  foreach corner {slow fast} file $spef {
    puts "sram_window: reading $file for the $corner corner"
    read_spef -corner $corner $file
  }
} else {
  if {![file isfile $rules]} { stop "cannot read $rules" }
  puts "sram_window: extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/extracted.spef
  foreach corner {slow fast} { read_spef -corner $corner $out/extracted.spef }
}
set ::clock_tree_built 1
read_sdc $sdc
sta::worst_slack_cmd max

# Measure the registers' mean arrival of clk
lassign [::clock_arrival::measure clk] name sinks means
if {![dict size $means]} { stop "clk reaches no register" }

proc ns {seconds} { format %.5f [expr {1e9 * $seconds}] }

proc pin_slew {pin corner edge side} {
  set vertex [lindex [$pin vertices] 0]
  set rise_fall [expr {$edge eq "^" ? "rise" : "fall"}]
  return [$vertex slew_scenes_string $rise_fall [list [sta::find_scene $corner]] $side 0 6]
}

proc clock_at {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::edges $vertex rise $side]
  if {![dict exists $found [list clk $corner rise]]} { return "" }
  return [dict get $found [list clk $corner rise]]
}

proc cell_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

# Write one row for the worst path of a check
proc write_path {file macro corner check end} {
  set points [sta::get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set start_pin [sta::get_property $first pin]
  set end_pin [sta::get_property $last pin]
  set side [expr {$check in {input_hold read_hold} ? "min" : "max"}]
  set start_inst [$start_pin instance]

  # Find the launching clock pin
  if {[string match read_* $check]} {
    set clock_pin [get_pins [get_full_name $start_inst]/A_CLK]
  } else {
    set clock_pin ""
    foreach candidate {CLK GATE} {
      set found [get_pins -quiet [get_full_name $start_inst]/$candidate]
      if {[llength $found]} { set clock_pin $found; break }
    }
    if {$clock_pin eq ""} { stop "no clock pin on [get_full_name $start_inst]" }
  }
  set launch [clock_at $clock_pin $corner $side]
  if {$launch eq ""} { stop "clk does not reach [get_full_name $clock_pin] at the $corner corner" }

  # Find the first stage and the cells behind it
  set first_stage [expr {[sta::get_property $first arrival] - 1e9 * $launch}]
  set cells {}
  set previous ""
  foreach point [lrange $points 1 end-1] {
    set pin [sta::get_property $point pin]
    set inst [$pin instance]
    if {$inst eq $previous} continue
    set previous $inst
    lappend cells "[get_full_name $inst]:[[cell_of $pin] getName]"
  }

  # The check's clock slew comes from the capture clock's other side: the
  # early one for setup, the late one for hold.
  set clock_side [expr {$side eq "max" ? "min" : "max"}]
  set capture_pin $end_pin
  set capture_clock [expr {[string match read_* $check] ? [get_pins [get_full_name [$end_pin instance]]/CLK] : [get_pins [get_full_name [$end_pin instance]]/A_CLK]}]
  set edge [$last edge]
  puts $file [join [list $macro [[cell_of $end_pin] getName] $corner $check [get_full_name $start_pin] \
    [[cell_of $start_pin] getName] [get_full_name $end_pin] $edge \
    [ns $launch] [format %.5f $first_stage] [ns [expr {[$end data_arrival_time] - $launch}]] \
    [ns [$end target_clk_delay]] [ns [$end data_required_time]] [ns [$end margin]] [ns [$end slack]] \
    [format %.5f [pin_slew $capture_clock $corner ^ $clock_side]] [format %.5f [pin_slew $end_pin $corner $edge $side]] \
    [join $cells " "]] ,]
}

# Measure every SRAM's checks at both corners
set file [open $out/paths.csv w]
puts $file "macro,master,corner,check,start,start_cell,end,edge,launch_ns,first_stage_ns,data_ns,target_ns,required_ns,margin_ns,slack_ns,clock_slew_ns,data_slew_ns,cells"
set leads [open $out/leads.csv w]
puts $leads "macro,corner,register_mean_ns,sram_clock_ns,lead_ns"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getName]
  set clock_pin [get_pins $macro/A_CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} { stop "no clock reaches $macro/A_CLK" }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match A_BIST* $pin_name] || $pin_name in {A_CLK A_DLY}} continue
    if {[$iterm isOutputSignal]} { lappend outputs $macro/$pin_name } elseif {[$iterm isInputSignal]} { lappend inputs $macro/$pin_name }
  }
  set constants [llength [lmap pin $inputs { if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} { set pin } else continue }]]
  puts "sram_window: $macro has [llength $inputs] inputs ($constants constant) and [llength $outputs] data outputs"
  foreach corner {slow fast} {
    set sram_clock [dict get $arrivals clk $corner]
    set mean [dict get $means $corner]
    puts $leads [join [list $macro $corner [ns $mean] [ns $sram_clock] [ns [expr {$mean - $sram_clock}]]] ,]
    foreach side {max min} check {input_setup input_hold} {
      foreach pin $inputs {
        if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} continue
        set ends [sta::find_timing_paths -path_delay $side -to [get_pins $pin] -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { stop "no $side path ends at $pin at the $corner corner" }
        write_path $file $macro $corner $check [lindex $ends 0]
      }
    }
    foreach side {max min} check {read_setup read_hold} {
      foreach pin $outputs {
        set ends [sta::find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { stop "no $side path starts at $pin at the $corner corner" }
        write_path $file $macro $corner $check [lindex $ends 0]
      }
    }
  }
}
close $file
close $leads
puts "sram_window: paths written to $out/paths.csv"

set done [open $out/measured w]
puts $done $design
close $done
