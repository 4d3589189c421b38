# expect: east edge: 2 of 77 pins out of order
set swap {}
foreach name {east_sof east_sol} {
  set bterm [[flow_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  dict set swap $name [list $bterm $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name other} {east_sof east_sol east_sol east_sof} {
  lassign [dict get $swap $name] bterm pin
  lassign [dict get $swap $other] - - layer x0 y0 x1 y1
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $x0 $y0 $x1 $y1
  $moved setPlacementStatus PLACED
}
