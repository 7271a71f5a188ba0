set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
source flow/ports.tcl
read_db $::env(ODB)

# EDIT names a script that alters the database first.
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

set failures 0
proc verdict { name value passed limit } {
  if { $passed } {
    puts "PASS $name $value"
  } else {
    puts "FAIL $name $value $limit"
    incr ::failures
  }
}

proc info_line { name value } {
  puts "INFO $name $value"
}

# A figure that can't be measured fails.
proc unmeasured { name reason } {
  puts "FAIL $name unmeasured $reason"
  incr ::failures
}

# TARGETS
# The core is sized for 56% with 15% added to the scan netlist's area for the
# tree, repair and taps. Three points either way accept a growth between 9
# and 21% (0.56 x 1.09 / 1.15 = 0.531, 0.56 x 1.21 / 1.15 = 0.589). Outside
# that band the core was sized on the wrong area and must be sized again.
set utilization_target 0.56
set utilization_tolerance 0.03
set slvt_limit 0.32
set channel_limit 10.0

# The top is about 1.3 wide to 1 tall. A change of 0.05 is 11 um of width on
# a 220 um die, about one channel.
set aspect_target 1.3
set aspect_tolerance 0.05

# Output port wires of both levels (doc/constraints.rst, Output port
# buffers): the routed wire's resistance from the driver's pin to the port on
# the extraction. Both levels budget 4 fF at each output.
set port_resistance_limit 400.0

set block [ord::get_db_block]
set dbu [ord::microns_to_dbu 1.0]
set die [$block getDieArea]
set core [$block getCoreArea]

# DIE AND CORE
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
info_line die_width_um [format %.3f $die_width]
info_line die_height_um [format %.3f $die_height]
info_line die_area_um2 [format %.1f [expr { $die_width * $die_height }]]
info_line core_area_um2 [format %.1f $core_area]

# CELL CLASSES
# Fill and decap are physical only. Taps count towards utilization but have
# no threshold flavor to choose, so the SLVT share leaves them out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set logic_area 0.0
set slvt_area 0.0
set logic_cells 0
set slvt_cells 0
set fill_cells 0
set partitions {}
set hard_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    lappend hard_blocks $inst
    if { $name in $blocks } {
      lappend partitions $inst
      set partition_area [expr { $partition_area + $area }]
    } else {
      set macro_area [expr { $macro_area + $area }]
    }
    continue
  }
  if { [$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
    incr fill_cells
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  incr logic_cells
  set logic_area [expr { $logic_area + $area }]
  if { [string match *_SL $name] } {
    incr slvt_cells
    set slvt_area [expr { $slvt_area + $area }]
  }
}
info_line cell_area_um2 [format %.1f $cell_area]
info_line tap_area_um2 [format %.1f $tap_area]
info_line macro_area_um2 [format %.1f $macro_area]
info_line fill_and_decap_cells $fill_cells

# UTILIZATION
# Standard cells with tree, repair and taps over the core less the macro
# footprints. At the top the partitions' footprints come off as well, and the
# column's figure is information: each partition judges its own.
set free_area [expr { $core_area - $macro_area - $partition_area }]
if { $cell_area <= 0.0 || $free_area <= 0.0 } {
  unmeasured utilization "cell area $cell_area um2, free area $free_area um2"
} elseif { $top_module eq "bagual_cpe" } {
  info_line partition_area_um2 [format %.1f $partition_area]
  info_line column_utilization [format %.3f [expr { $cell_area / $free_area }]]
} else {
  set utilization [expr { $cell_area / $free_area }]
  set low [expr { $utilization_target - $utilization_tolerance }]
  set high [expr { $utilization_target + $utilization_tolerance }]
  verdict utilization [format %.3f $utilization] [expr { $utilization >= $low && $utilization <= $high }] \
    [format %.2f..%.2f $low $high]
}

# SLVT SHARE
# The limit counts cells. The area share is information only.
if { $logic_cells == 0 } {
  unmeasured slvt_count_share "no logic cells"
} else {
  info_line slvt_cells "$slvt_cells of $logic_cells"
  info_line slvt_area_share [format %.3f [expr { $slvt_area / $logic_area }]]
  set share [expr { double($slvt_cells) / $logic_cells }]
  verdict slvt_count_share [format %.3f $share] [expr { $share <= $slvt_limit }] $slvt_limit
}

# CHANNELS
# Each hard block looks north and east for the nearest block whose span
# overlaps its own, so every facing pair is found once. Gaps between two
# partitions are judged. Gaps that a macro faces belong to the column's own
# floorplan and are listed as information.
proc overlap { low high other_low other_high } {
  return [expr { min($high, $other_high) - max($low, $other_low) }]
}

if { $top_module eq "bagual_cpe" } {
  if { [llength $partitions] != 4 } {
    unmeasured channels "[llength $partitions] partitions found, 4 expected"
  }
  set channels {}
  foreach inst $hard_blocks {
    set box [$inst getBBox]
    set nearest_north {}
    set nearest_east {}
    foreach other $hard_blocks {
      set other_box [$other getBBox]
      if { $other eq $inst } {
        continue
      }
      if { [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] > 0 && [$other_box yMin] >= [$box yMax] } {
        set gap [expr { [$other_box yMin] - [$box yMax] }]
        if { $nearest_north eq "" || $gap < [lindex $nearest_north 1] } {
          set nearest_north [list $other $gap]
        }
      }
      if { [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0 && [$other_box xMin] >= [$box xMax] } {
        set gap [expr { [$other_box xMin] - [$box xMax] }]
        if { $nearest_east eq "" || $gap < [lindex $nearest_east 1] } {
          set nearest_east [list $other $gap]
        }
      }
    }
    foreach nearest [list $nearest_north $nearest_east] {
      if { $nearest ne "" } {
        lappend channels [list $inst {*}$nearest]
      }
    }
  }

  set widest 0.0
  foreach channel $channels {
    lassign $channel first second gap
    set name "[$first getName]:[$second getName]"
    set width [expr { double($gap) / $dbu }]
    if { $first in $partitions && $second in $partitions } {
      set widest [expr { max($widest, $width) }]
      verdict channel_um/$name [format %.3f $width] [expr { $width <= $channel_limit }] $channel_limit
    } else {
      info_line channel_um/$name [format %.3f $width]
    }
  }
  info_line widest_partition_channel_um [format %.3f $widest]
}

# ASPECT RATIO
if { $top_module eq "bagual_cpe" } {
  if { $die_height <= 0.0 } {
    unmeasured aspect_ratio "die height $die_height"
  } else {
    set aspect [expr { $die_width / $die_height }]
    verdict aspect_ratio [format %.3f $aspect] [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] \
      [format %.2f..%.2f [expr { $aspect_target - $aspect_tolerance }] [expr { $aspect_target + $aspect_tolerance }]]
  }
}

# OUTPUT PORT WIRES
# The extraction is the SPEF beside the database unless SPEF names another.
# Every output port is listed, its wire's resistance is the sum along the
# extracted tree from the driving pin to the port, and a port whose net has
# no tree to the port in the SPEF is unmeasured.
proc spef_port_resistances { file } {
  set channel [open $file]
  set names {}
  set found {}
  set section ""
  while { [gets $channel line] >= 0 } {
    if { [string match {\*NAME_MAP*} $line] } {
      set section map
      continue
    }
    if { [string match {\*D_NET *} $line] } {
      set section conn
      set port ""
      set driver ""
      set edges {}
      continue
    }
    switch -glob -- $line {
      {\*CONN*} { set section conn; continue }
      {\*CAP*} { set section cap; continue }
      {\*RES*} { set section res; continue }
      {\*END*} {
        if { $port ne "" && $driver ne "" } {
          dict set found $port [tree_resistance $edges $driver $port]
        }
        set section ""
        continue
      }
    }
    set words [regexp -all -inline {\S+} $line]
    if { $section eq "conn" } {
      lassign $words kind node direction
      if { $kind eq "*P" && $direction eq "O" } {
        set port $node
      } elseif { $kind eq "*I" && $direction eq "O" } {
        set driver $node
      }
    } elseif { $section eq "res" && [llength $words] >= 4 } {
      lappend edges [lrange $words 1 3]
    }
  }
  close $channel
  return $found
}

# Resistance along the tree from one node to another, or "" without a path.
proc tree_resistance { edges from to } {
  set neighbours {}
  foreach edge $edges {
    lassign $edge a b ohm
    dict lappend neighbours $a [list $b $ohm]
    dict lappend neighbours $b [list $a $ohm]
  }
  set reached [dict create $from 0.0]
  set open [list $from]
  while { [llength $open] > 0 } {
    set node [lindex $open end]
    set open [lrange $open 0 end-1]
    if { ![dict exists $neighbours $node] } {
      continue
    }
    foreach next [dict get $neighbours $node] {
      lassign $next other ohm
      if { ![dict exists $reached $other] } {
        dict set reached $other [expr { [dict get $reached $node] + $ohm }]
        lappend open $other
      }
    }
  }
  if { [dict exists $reached $to] } {
    return [dict get $reached $to]
  }
  return ""
}

# Routed wire length in database units: each segment's length along its
# run, less the wire's width, which its ends extend by.
proc routed_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set total 0
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        set total [expr { $total + abs([$shape getDX] - [$shape getDY]) }]
      }
    }
  }
  return $total
}

set spef [file rootname $::env(ODB)].spef
if { [info exists ::env(SPEF)] } {
  set spef $::env(SPEF)
}
if { ![file exists $spef] } {
  unmeasured output_port_wires "no extraction $spef"
} else {
  set resistances [spef_port_resistances $spef]
  set worst_distance {0.0 none}
  set worst_resistance {0.0 none}
  set ports 0
  foreach { bterm iterm } [output_port_drivers] {
    incr ports
    set port [$bterm getName]
    set distance [port_driver_distance $bterm $iterm]
    set length [expr { double([routed_length [$bterm getNet]]) / $dbu }]
    set escaped [string map {[ \\[ ] \\]} $port]
    if { [dict exists $resistances $port] } {
      set resistance [dict get $resistances $port]
    } elseif { [dict exists $resistances $escaped] } {
      set resistance [dict get $resistances $escaped]
    } else {
      set resistance ""
    }
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { $resistance eq "" } {
      unmeasured output_port_wire/$port "no extracted tree from $driver to the port in $spef"
      continue
    }
    puts [format "PORT %s driver %s (%s) distance_um %.2f wire_um %.2f resistance_ohm %.1f" $port $driver \
      [[[$iterm getInst] getMaster] getName] $distance $length $resistance]
    if { $distance > [lindex $worst_distance 0] } {
      set worst_distance [list $distance $port]
    }
    if { $resistance > [lindex $worst_resistance 0] } {
      set worst_resistance [list $resistance $port]
    }
    if { $resistance > $port_resistance_limit } {
      verdict output_port_wire/$port [format "%.1f_ohm" $resistance] 0 $port_resistance_limit
    }
  }
  set distance_line [format "%.2f (%s)" {*}$worst_distance]
  set resistance_line [format "%.1f (%s)" {*}$worst_resistance]
  info_line output_ports $ports
  info_line output_port_distance_um $distance_line
  verdict output_port_resistance_ohm $resistance_line [expr { [lindex $worst_resistance 0] <= $port_resistance_limit }] $port_resistance_limit
}

if { $failures > 0 } {
  puts "check_physical: $failures failures"
  exit 1
}
puts "check_physical: all passed"
