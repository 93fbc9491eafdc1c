# A clock buffer at x, y (um) on the parent net, driving a new net of its own name with the loads given,
# sourced by the tree and balance scripts
proc clock_buffer {name master x y parent loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $parent
  return [$inst findITerm A]
}
