# Hand-off views

set top kourou_rsd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set out $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count 8
file mkdir $out

read_db $::env(FINAL_DIR)/$top.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Corner files
# Each session loads one corner alone, so that a view never mixes the
# delays of two corners. The capacitance spread follows the kit's other rule sets.
set corners {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}
proc read_corner {corner} {
  global kit macros corners
  read_liberty $kit/sg13g2_stdcell/lib/[dict get $corners $corner stdcell].lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib
  }
}

# Read the constraints of one mode
# The model's SDC leaves out set_driving_cell, because write_timing_model would
# count the clock driver into every arc.
proc read_mode {mode drivers} {
  global out
  set ::clock_tree_built 1
  if {$drivers} {
    read_sdc constraints/$mode.sdc
    return
  }
  set source [open constraints/$mode.sdc]
  set text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] ""]
  close $source
  set model_sdc $out/${mode}_model.sdc
  set target [open $model_sdc w]
  puts $target $text
  close $target
  read_sdc $model_sdc
}

switch $view {
  abstract {
    # Write the abstract, the netlist and the GDS
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog $out/$top.v
    write_verilog -include_pwr_gnd $out/${top}_power.v
    file copy -force $::env(FINAL_DIR)/$top.gds $out/$top.gds
  }
  func -
  shift {
    # Write the mode's constraints as read against the tree
    read_corner slow
    read_mode $view 1
    write_sdc -no_timestamp $out/$view.sdc

    # Escape the brackets in flat instance names
    # write_sdc leaves them bare, and a reader would take them for a pattern.
    set file [open $out/$view.sdc]
    set text [read $file]
    close $file
    set escaped ""
    while {[regexp -indices {get_(?:pins|cells) \{([^\}]*)\}} $text match inner]} {
      lassign $inner first last
      append escaped [string range $text 0 [expr {$first - 1}]]
      append escaped [string map {\[ \\[ \] \\]} [string range $text $first $last]]
      set text [string range $text [expr {$last + 1}] end]
    }
    set file [open $out/$view.sdc w]
    puts -nonewline $file "$escaped$text"
    close $file
  }
  slow -
  fast {
    # Extract the corner's parasitics
    read_corner $view
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set scale [dict get $corners $view capacitance]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $out/${top}_$view.spef

    # Write the timing model from the functional mode
    read_spef $out/${top}_$view.spef
    read_mode func 0
    report_checks -path_delay min_max -format end
    write_timing_model -library_name ${top}_$view -cell_name $top $out/${top}_$view.lib
  }
  default {
    puts "FLOW ERROR: unknown view $view"
    exit 1
  }
}
puts "views: $view written to $out"
