set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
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
} elseif { $level eq "bagual_cpe" } {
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
if { $logic_cells == 0 } {
  unmeasured slvt_area_share "no logic cells"
} else {
  info_line slvt_cells "$slvt_cells of $logic_cells"
  info_line slvt_count_share [format %.3f [expr { double($slvt_cells) / $logic_cells }]]
  set share [expr { $slvt_area / $logic_area }]
  verdict slvt_area_share [format %.3f $share] [expr { $share <= $slvt_limit }] $slvt_limit
}

# CHANNELS
# Each hard block looks north and east for the nearest block whose span
# overlaps its own, so every facing pair is found once. Gaps between two
# partitions are judged. Gaps that a macro faces belong to the column's own
# floorplan and are listed as information.
proc overlap { low high other_low other_high } {
  return [expr { min($high, $other_high) - max($low, $other_low) }]
}

if { $level eq "bagual_cpe" } {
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
if { $level eq "bagual_cpe" } {
  if { $die_height <= 0.0 } {
    unmeasured aspect_ratio "die height $die_height"
  } else {
    set aspect [expr { $die_width / $die_height }]
    verdict aspect_ratio [format %.3f $aspect] [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] \
      [format %.2f..%.2f [expr { $aspect_target - $aspect_tolerance }] [expr { $aspect_target + $aspect_tolerance }]]
  }
}

if { $failures > 0 } {
  puts "check_physical: $failures failures"
  exit 1
}
puts "check_physical: all passed"
