# Second partition moved 3.24 um north, so the channel below it is 11.88 um
set block [ord::get_db_block]
set partition [$block findInst u_sc1]
$partition setPlacementStatus PLACED
set box [$partition getBBox]
$partition setLocation [$box xMin] [expr { [$box yMin] + [ord::microns_to_dbu 3.24] }]

# Every second logic cell swapped to its SLVT twin
set db [ord::get_db]
set swap 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]] } {
    continue
  }
  set twin [$db findMaster [string map {_75t_L _75t_SL} [$master getName]]]
  if { $twin ne "NULL" && [incr swap] % 2 == 0 } {
    $inst swapMaster $twin
  }
}

# Die widened by 10%, aspect ratio 1.43
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMin] + round(1.1 * [$die dx]) }] [$die yMax]]
