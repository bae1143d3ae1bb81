# Scan flop replacement

source [file dirname [info script]]/kit.tcl
set out $::env(SCAN_DIR)

read_db $::env(FLOORPLAN_DIR)/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Scan twin of each flop the synthesis may use
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable
set scan_enable [$block findNet scan_en]
require {$scan_enable ne "NULL"} "the netlist has no scan_en net"

# Swap every flop for its scan twin
# OpenROAD's own scan_replace is not used because it crashes on this kit once the
# power grid exists. Each flop is rebuilt under its own name with the same
# connections and its scan enable on scan_en. Until the chains are stitched after
# placement, each scan input takes the flop's own output, so that every scan
# input has a driver and a timing check.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set swapped 0
foreach name $flops {
  set inst [$block findInst $name]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  require {$output ne "NULL"} "$name drives nothing"
  [$inst findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { incr plain }
}
require {$plain == 0} "$plain flops have no scan twin"
require {$swapped > 0} "no flop was found to replace"

write_db $out/$top.odb
