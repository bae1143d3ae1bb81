# Channel density limits ahead of placement, for the low-power build only
#
# The three frame buffers stand side by side on the south edge with 60 um
# channels between them, and the stream pins lie at the channels' feet. The
# low-power build's stream units hold 384 more flops next to those pins, and
# its placement filled the channels with their logic, so the global route
# overflowed where the channels open above the frame buffers' pin edges: nets
# within a channel went over the macros, where no horizontal track is free.
# This stage limits the cell density in each channel, from the core's south
# edge to the top of the half-density strip in front of the pin edges, to
# PLACE_CHANNEL_DENSITY percent (0: no cells), so that the channels carry the
# wires. It writes the power grid database again with those blockages, and
# placement reads it in place of the power grid stage's.

source [file dirname [info script]]/kit.tcl
set out $::env(CHANNELS_DIR)

read_db $::env(PDN_DIR)/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set density $::env(PLACE_CHANNEL_DENSITY)
require {[string is integer -strict $density] && $density >= 0 && $density < 100} \
  "PLACE_CHANNEL_DENSITY must be a whole percentage below 100, not '$density'"

# The frame buffers, west to east
set frame_buffers {}
foreach inst [$block getInsts] {
  if {[string match {buffers.frame_buffer*memory_macro} [$inst getName]]} { lappend frame_buffers $inst }
}
require {[llength $frame_buffers] == 3} "expected 3 frame buffer macros, found [llength $frame_buffers]"
set frame_buffers [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $frame_buffers]

# The floorplan's blockages in front of the frame buffers give the halo and the
# top of the pin strip.
set strip_top {}
set halo {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0 && [$box yMin] < [[[lindex $frame_buffers 0] getBBox] yMax] + 20 * $dbu} {
    set strip_top [expr {$strip_top eq "" ? [$box yMax] : max($strip_top, [$box yMax])}]
  }
  if {[$blockage getMaxDensity] == 0 && [$box yMin] < [[[lindex $frame_buffers 0] getBBox] yMin]} {
    set gap [expr {[[[lindex $frame_buffers 0] getBBox] xMin] - [$box xMin]}]
    if {$gap > 0} { set halo [expr {$halo eq "" ? $gap : min($halo, $gap)}] }
  }
}
require {$strip_top ne "" && $halo ne ""} "no pin strip or halo blockage in front of the frame buffers"
set core [$block getCoreArea]

# One blockage for each channel between two frame buffers
for {set index 0} {$index < 2} {incr index} {
  set west [[lindex $frame_buffers $index] getBBox]
  set east [[lindex $frame_buffers [expr {$index + 1}]] getBBox]
  set x1 [expr {[$west xMax] + $halo}]
  set x2 [expr {[$east xMin] - $halo}]
  require {$x2 > $x1} "frame buffers $index and [expr {$index + 1}] leave no channel"
  set blockage [odb::dbBlockage_create $block $x1 [$core yMin] $x2 $strip_top]
  if {$density > 0} { $blockage setMaxDensity $density }
  puts [format "channels: %.2f to %.2f um east, %.2f to %.2f um north, at most %d%% cells" \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {$strip_top / double($dbu)}] $density]
}

write_db $out/$top.odb
