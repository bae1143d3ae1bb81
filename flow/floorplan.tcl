# Floorplan

source [file dirname [info script]]/kit.tcl
set out $::env(FLOORPLAN_DIR)

read_kit_lefs
read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the die
# The outline is fixed. It was sized once, from the first full synthesis
# (0.677 mm2 of cells and 0.318 mm2 of macros), so that (cells + macros) over
# the core less the north-east keep-out was 54% at 1.4:1. Later netlists are
# held to it, and the utilization printed below shows how far they moved.
set site_width 0.48
set row_height 3.78
set margin_x [expr {32 * $site_width}]
set margin [expr {4 * $row_height}]
set core_width 1680.48
set core_height 1190.70
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]

# Lay the routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Block the keep-out on every layer
# The chip PLL and its guard ring sit in the north-east corner. The blockage
# runs to the die edge so that no pin, cell, wire or strap is put there.
set keepout_x [expr {round(0.75 * $die_width / $site_width) * $site_width}]
set keepout_y [expr {$margin + round((2.0 * $die_height / 3.0 - $margin) / $row_height) * $row_height}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
lassign [lmap value $keepout { to_dbu $value }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_width $core_height {*}$keepout]

# Place the macros
# The frame buffers stand flush with the south edge of the core, mirrored so that
# their pins face north, with 60 um channels between them. The syndrome store and
# the error map stand flush with the north edge, upright, so their pins face south.
proc place_macro {inst x y orient} {
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: macro %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
set core_top [expr {$margin + $core_height}]
set channel 60.0

set frame_buffers {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  $inst getName
}]] {
  lappend frame_buffers [$block findInst $name]
}
require {[llength $frame_buffers] == 3} "expected three frame buffers, found [llength $frame_buffers]"
set x $margin_x
foreach inst $frame_buffers {
  place_macro $inst [snap $x $site_width] $margin MX
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}
set register_corner_x [expr {$x - $channel}]

set syndrome_store [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
  set inst
}]
require {[llength $syndrome_store] == 1} "expected one syndrome store"
set store_height [expr {[[$syndrome_store getMaster] getHeight] / double($dbu)}]
set store_width [expr {[[$syndrome_store getMaster] getWidth] / double($dbu)}]
place_macro $syndrome_store $margin_x [expr {$core_top - $store_height}] R0

set error_map [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x16_c2_bm_bist"} continue
  set inst
}]
require {[llength $error_map] == 1} "expected one error map"
set map_width [expr {[[$error_map getMaster] getWidth] / double($dbu)}]
set map_height [expr {[[$error_map getMaster] getHeight] / double($dbu)}]
set map_x [snap [expr {$margin_x + $store_width + $channel}] $site_width]
require {$map_x + $map_width + 20.0 <= $keepout_x} "the error map does not fit west of the keep-out"
place_macro $error_map $map_x [expr {$core_top - $map_height}] R0

# Keep the halos and the pin edges clear
# A hard halo of 5 um keeps rows out of the macros' edges. The strip in front of
# each pin edge is held at half density to leave room for the hold buffers that
# the SRAM inputs need.
set halo 5.0
set pin_strip 20.0
foreach inst [concat $frame_buffers $syndrome_store $error_map] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  odb::dbBlockage_create $block [to_dbu [expr {$x1 - $halo}]] [to_dbu [expr {$y1 - $halo}]] \
    [to_dbu [expr {$x2 + $halo}]] [to_dbu [expr {$y2 + $halo}]]
  if {[$inst getOrient] eq "MX"} {
    set strip [list [expr {$x1 - $halo}] [expr {$y2 + $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo + $pin_strip}]]
  } else {
    set strip [list [expr {$x1 - $halo}] [expr {$y1 - $halo - $pin_strip}] [expr {$x2 + $halo}] [expr {$y1 - $halo}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $strip { to_dbu $value }]]
  $blockage setMaxDensity 50
}

# Remove rows under macros and the keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo
# The row just below the keep-out goes too, because its upper rail would lie on
# the keep-out's edge and be cut away from the grid.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [to_dbu $keepout_y] || [$box xMax] <= [to_dbu $keepout_x]} continue
  set name [$row getName]
  set site [$row getSite]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  set sites [expr {([to_dbu $keepout_x] - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Place the pins
# Each interface leaves on the edge that faces its logic. The register port takes
# the south-east corner east of the third frame buffer, and the scan and reset
# pins share the channels between the frame buffers. The clock enters on the
# north edge just west of the keep-out, where the chip PLL sits.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    require {[llength $ports] > 0} "no port matches $pattern"
    foreach port $ports { lappend names [get_name $port] }
  }
  return $names
}
proc span {low high} { return [format "%.2f-%.2f" $low $high] }

set core_mid_y [expr {$margin + $core_height / 2.0}]
set core_right [expr {$margin_x + $core_width}]
if {[info exists ::env(PIN_START)] && $::env(PIN_START) ne ""} {
  # Copy every pin shape from the released floorplan
  # The 130 MHz grade takes the place of the 115 MHz block on the chip, so its
  # pins must match the released ones in shape, layer and order.
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(PIN_START)
  set start_block [[$start_db getChip] getBlock]
  require {[llength [$start_block getBTerms]] == [llength [$block getBTerms]]} "the pin start $::env(PIN_START) has another port count"
  foreach start_bterm [$start_block getBTerms] {
    set bterm [$block findBTerm [$start_bterm getName]]
    require {$bterm ne "NULL"} "port [$start_bterm getName] of the pin start is missing"
    foreach start_bpin [$start_bterm getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$start_bpin getBoxes] {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $bpin setPlacementStatus [$start_bpin getPlacementStatus]
    }
  }
  puts "floorplan: [llength [$block getBTerms]] pins copied from $::env(PIN_START)"
  odb::dbDatabase_destroy $start_db
} else {
  set_io_pin_constraint -region left:[span [expr {$core_mid_y - 150}] [expr {$core_mid_y + 150}]] \
    -pin_names [port_names {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}]
  set east_mid_y [expr {($margin + $keepout_y) / 2.0}]
  set_io_pin_constraint -region right:[span [expr {$east_mid_y - 150}] [expr {$east_mid_y + 150}]] \
    -pin_names [port_names {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tready}]
  set_io_pin_constraint -region bottom:[span [expr {$register_corner_x + $halo + 5}] [expr {$core_right - 5}]] \
    -pin_names [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
  set first_channel_x [expr {[[[lindex $frame_buffers 0] getBBox] xMax] / double($dbu)}]
  set second_channel_x [expr {[[[lindex $frame_buffers 1] getBBox] xMax] / double($dbu)}]
  set_io_pin_constraint -region bottom:[span [expr {$first_channel_x + 15}] [expr {$first_channel_x + $channel - 15}]] \
    -pin_names [port_names {rst_n scan_en scan_mode scan_in*}]
  set_io_pin_constraint -region bottom:[span [expr {$second_channel_x + 15}] [expr {$second_channel_x + $channel - 15}]] \
    -pin_names [port_names {scan_out*}]
  set_io_pin_constraint -region top:[span [expr {$keepout_x - 40}] [expr {$keepout_x - 10}]] \
    -pin_names [port_names {clk}]
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}

# Check the macros and write the checkpoint
foreach inst [concat $frame_buffers $syndrome_store $error_map] {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "[$inst getName] lies outside the core"
  require {[$box xMax] <= [to_dbu $keepout_x] || [$box yMax] <= [to_dbu $keepout_y]} "[$inst getName] enters the keep-out"
}
set free_area [expr {$core_width * $core_height - ($core_right - $keepout_x) * ($core_top - $keepout_y)}]
puts [format "floorplan: utilization %.1f%% over the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
write_db $out/$top.odb
write_def $out/$top.def
