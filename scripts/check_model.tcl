# Port timing of the block or of its model

set root [file normalize [file dirname [info script]]/..]
set top kourou_rsd
source /opt/signoff/sdc.tcl

proc stop {message} {
  puts "check_model: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name must be set" }
  return $::env($name)
}

set side [setting CHECK_MODEL_SIDE]
set mode [setting CHECK_MODEL_MODE]
set sdc [setting CHECK_MODEL_SDC]
set out [setting CHECK_MODEL_OUT]
set groups [setting CHECK_MODEL_GROUPS]
foreach file [list $sdc $groups] {
  if {![file isfile $file]} { stop "cannot read $file" }
}

proc read_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

# Read the block or the model
switch $side {
  flat {
    set design [setting CHECK_MODEL_DB]
    foreach corner {slow fast} file [setting CHECK_MODEL_SPEF] {
      if {![file isfile $file]} { stop "cannot read $file" }
    }
    source $root/flow/kit.tcl
    set_thread_count 4
    puts "check_model: reading $design"
    read_db $design
    foreach corner {slow fast} file [setting CHECK_MODEL_SPEF] {
      puts "check_model: reading $file for the $corner corner"
      read_spef -corner $corner $file
    }
    set corners {slow fast}
    set constraints [read_text $sdc]
  }
  model {
    set corner [setting CHECK_MODEL_CORNER]
    set library [setting CHECK_MODEL_LIB]
    set wrapper [setting CHECK_MODEL_WRAPPER]
    set references [setting CHECK_MODEL_REFERENCES]
    foreach file [list $library $wrapper $references] {
      if {![file isfile $file]} { stop "cannot read $file" }
    }
    set cells {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
    if {![dict exists $cells $corner]} { stop "unknown corner $corner" }
    define_corners $corner
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/[dict get $cells $corner].lib
    puts "check_model: reading $library for the $corner corner"
    read_liberty -corner $corner $library
    read_verilog $wrapper
    link_design ${top}_wrapper
    if {[get_cells -quiet u_block] eq "" || [get_lib_cells -quiet */$top] eq ""} {
      stop "the wrapper does not link the model cell $top"
    }
    set corners [list $corner]

    # Resolve each reference pin to its clock arrival in the block
    # The model has no inner pins, so an input delay takes the arrival at its
    # reference register as timed flat, late for -max and early for -min. An
    # output delay is counted back by the same arrival, which OpenSTA also
    # takes late for -max.
    set arrivals [read_text $references]
    set constraints ""
    set resolved 0
    foreach line [split [read_text $sdc] "\n"] {
      if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
             $line -> command kind delay middle side_word rest pin ports]} {
        set pin [string map {\\[ [ \\] ]} $pin]
        set early_late [expr {$side_word eq "max" ? "late" : "early"}]
        if {![dict exists $arrivals $corner $pin $early_late]} { stop "no arrival at $pin for the $corner corner" }
        set arrival [dict get $arrivals $corner $pin $early_late]
        set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line "$command [format %.4f $value] $middle -$side_word $rest$ports"
        incr resolved
      } elseif {[string match "*-reference_pin*" $line]} {
        stop "unparsed reference pin in $sdc: $line"
      }
      append constraints "$line\n"
    }
    puts "check_model: $resolved port delays resolved from reference pins"
  }
  default {
    stop "CHECK_MODEL_SIDE must be flat or model"
  }
}

# Read the hand-off constraints
set resolved_sdc $out/$side.sdc
set target [open $resolved_sdc w]
puts -nonewline $target $constraints
close $target
puts "check_model: reading $sdc in mode $mode"
read_sdc $resolved_sdc

# Keep the block's derates out of the model's checks
# The check arcs already carry them. The delay arcs are plain and take the
# SDC's cell derates, as they must at the top level too.
if {$side eq "model"} {
  foreach early_late {-early -late} {
    set_timing_derate -cell_check $early_late 1.0 [get_cells u_block]
  }
}

# Record the reference arrivals for the model
if {$side eq "flat"} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $constraints]] {
    regexp {\{([^\}]*)\}} $pin -> name
    set name [string map {\\[ [ \\] ]} $name]
    set vertex [lindex [[sta::get_pin_error pin $name] vertices] 0]
    foreach {early_late min_max} {early min late max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $min_max] {
        lassign $key clock corner
        dict set arrivals $corner $name $early_late [format %.6f [sta::time_sta_ui $time]]
      }
    }
    foreach corner $corners {
      if {![dict exists $arrivals $corner $name late] || ![dict exists $arrivals $corner $name early]} {
        stop "no clock reaches the reference pin $name at the $corner corner"
      }
      puts "check_model: $name clock arrival [dict get $arrivals $corner $name early] to [dict get $arrivals $corner $name late] ns at the $corner corner"
    }
  }
  set target [open $out/references.tcl w]
  puts $target $arrivals
  close $target
}

# Measure the worst slack of each port group
set table [open $out/$side.csv w]
set paths [open $out/$side.paths w]
puts $table "group,corner,check,slack,paths"
foreach {group names} [read_text $groups] {
  set ports [get_ports -quiet $names]
  if {[llength $ports] != [llength $names]} { stop "group $group names ports that $side lacks" }
  set inputs [list]
  set outputs [list]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      # Read each search's slacks before the next one frees its paths
      set worst ""
      set count 0
      foreach {direction members} [list -from $inputs -to $outputs] {
        if {![llength $members]} continue
        puts $paths "# $group $corner $check $direction"
        sta::redirect_string_begin
        report_checks $direction $members -path_delay $delay -scenes $corner -format full_clock_expanded -fields {input_pin} -digits 4
        puts $paths [sta::redirect_string_end]
        foreach end [find_timing_paths $direction $members -path_delay $delay -scenes $corner -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          incr count
        }
      }
      puts $table "$group,$corner,$check,$worst,$count"
      puts "check_model: $side $mode $corner $group $check [expr {$worst eq "" ? "none" : $worst}]"
    }
  }
}
close $table
close $paths

# Measure the worst slack of each port
# A group's worst slack would hide a port whose arc is off, so each port is
# compared as well.
puts "check_model: $side $mode measuring each port"
set table [open $out/${side}_ports.csv w]
puts $table "port,corner,check,slack"
foreach {group names} [read_text $groups] {
  foreach port [get_ports -quiet $names] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths $direction $port -path_delay $delay -scenes $corner -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $table "$name,$corner,$check,$worst"
      }
    }
  }
}
close $table
puts "check_model: $side $mode done"
