# OUTPUT PORT BUFFERS
# A partition's timing view drives the top's wire at each output pin as if
# from the pin's own output buffer. Any partition wire between that buffer
# and the pin is in series with the top's load, which a pin model cannot
# carry: the view then reads the pin early by that resistance times the top's
# load. So each output port's buffer stands at its pin, and the wire between
# them is bounded (doc/constraints.rst, Output port buffers).

# Output port and its driving instance terminal, for every output port. A
# port without a driving cell is an error.
proc output_port_drivers { } {
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
    }
    if { $driver eq "" } {
      error "ports: output [$bterm getName] has no driving cell"
    }
    lappend pairs $bterm $driver
  }
  return $pairs
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Manhattan distance in um from the driving cell's output pin to the port's
# pin shape.
proc port_driver_distance { bterm iterm } {
  lassign [box_center [$bterm getBBox]] port_x port_y
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  return [expr { double(abs($port_x - $pin_x) + abs($port_y - $pin_y)) / [ord::microns_to_dbu 1.0] }]
}

# Each output port's buffer is put inside the core at its pin, on the row
# that the pin's centre falls in, and held FIRM through global placement, so
# that the placer draws the buffer's fan-in toward it. The buffers are left
# PLACED afterwards, and the first detailed placement legalizes them beside
# their pins. Returns the instances.
proc pin_output_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set pinned {}
  foreach { bterm iterm } [output_port_drivers] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [box_center [$bterm getBBox]] x y
    set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set row [expr { min(max(($y - [$core yMin]) / $row_height, 0), [$core dy] / $row_height - 1) }]
    set y [expr { [$core yMin] + $row * $row_height }]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
  }
  return $pinned
}
