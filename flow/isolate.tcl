# Isolate a driver from its net
# A buffer of size 8 beside the driver's pin takes over every load and port
# of the net, so that the driver sees only the buffer's input. Returns the
# new net that the buffer drives.
proc isolate_driver {pin buffer_name net_name} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set branch [odb::dbNet_create $block $net_name]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $branch
    }
  }
  foreach port [$net getBTerms] {
    $port disconnect
    $port connect $branch
  }
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return $branch
}
