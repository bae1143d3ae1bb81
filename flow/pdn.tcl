# Power grid

source [file dirname [info script]]/kit.tcl
set out $::env(PDN_DIR)

read_db $::env(SCAN_DIR)/$top.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails join the vertical TopMetal1 straps through via stacks. The straps
# carry the block's supply pins and cross the chip's horizontal TopMetal2, which
# this block leaves free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 8.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build a grid over each SRAM
# The SRAM supplies are upright Metal4 stripes in two bands, VDD in the periphery
# and VDDARRAY over the array. Horizontal Metal5 stripes every 12 um cross both
# bands, so each band gets at least one VDD stripe, and join the TopMetal1 straps.
foreach macro $macros {
  define_pdn_grid -macro -name $macro -cells $macro -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid $macro -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
  add_pdn_connect -grid $macro -layers {Metal4 Metal5}
  add_pdn_connect -grid $macro -layers {Metal5 TopMetal1}
}

pdngen

# Check every supply band of every SRAM
# Each upright Metal4 supply pin of an SRAM must be met by a Metal5 stripe of its
# net, or part of the macro is left unpowered while the net still looks connected.
proc wire_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $layer_name} { lappend boxes $box }
    }
  }
  return $boxes
}
set stripes [dict create VDD [wire_boxes [$block findNet VDD] Metal5] VSS [wire_boxes [$block findNet VSS] Metal5]]
set unmet 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      if {[$layer getName] ne "Metal4"} continue
      set met 0
      foreach stripe [dict get $stripes [$net getName]] {
        if {[$stripe yMin] >= [$pin_box yMin] && [$stripe yMax] <= [$pin_box yMax] &&
            [$stripe xMin] <= [$pin_box xMin] && [$stripe xMax] >= [$pin_box xMax]} {
          set met 1
          break
        }
      }
      if {!$met} {
        incr unmet
        puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] at [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}] meets no Metal5 stripe"
      }
    }
  }
}
require {$unmet == 0} "$unmet SRAM supply pins meet no Metal5 stripe"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$top.odb
