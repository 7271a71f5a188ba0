# Delay-line macro turned back to R0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set macro $inst
    break
  }
}

# A cell moved into the macro's keep-out
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$macro getBBox]
    $inst setLocation [expr { [$box xMax] + 100 }] [expr { [$box yMin] + 1080 }]
    [$inst findITerm SI] disconnect
    break
  }
}

# Symbol input on the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm in_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set width [expr { [$box xMax] - [$box xMin] }]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr { [$die xMax] - $width }] [$box yMin] [$die xMax] [$box yMax]
}

# Signal routing one layer too high
set max_routing_layer M7
