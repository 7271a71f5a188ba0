# Stage summary
proc stage_report { stage { extra {} } } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set to_um2 [expr { 1.0 / [ord::microns_to_dbu 1.0] / [ord::microns_to_dbu 1.0] }]
  set core_area [expr { [$core dx] * [$core dy] * $to_um2 }]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] * $to_um2 }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    if { [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "cells %d (SLVT %.1f%%)" $cells [expr { 100.0 * $slvt / max($cells, 1) }]]
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "core_area_um2 %.1f" $core_area]
  lappend lines [format "utilization %.3f (cells and taps over core less macros)" [expr { $cell_area / ($core_area - $macro_area) }]]
  if { [sta::network_is_linked] && [llength [all_clocks]] > 0 } {
    lappend lines [format "setup_wns_ps_ss %.1f" [sta::worst_slack -max -corner ss]]
    lappend lines [format "setup_tns_ps_ss %.1f" [sta::total_negative_slack -max -corner ss]]
    if { [sta::find_scene ff] ne "NULL" } {
      lappend lines [format "hold_wns_ps_ff %.1f" [sta::worst_slack -min -corner ff]]
    }
  }
  foreach line $extra {
    lappend lines $line
  }
  set file [open $::out/$stage.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
