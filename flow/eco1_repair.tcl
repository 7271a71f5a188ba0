source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
load_stage eco1
set block [ord::get_db_block]
set ::clock_tree_built 1
read_extracted_timing $out/eco1.spef
set_dont_use $dont_use_cells

proc report_corners { label } {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s_setup_wns_ps_%s %.1f" $label $corner [sta::worst_slack -max -corner $corner]]
    lappend lines [format "%s_hold_wns_ps_%s %.1f" $label $corner [sta::worst_slack -min -corner $corner]]
  }
  puts [join $lines \n]
  return $lines
}
set slack_lines [report_corners before]

proc cell_state { inst } {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  return $state
}

# REPAIR ON THE PATCHED DATABASE
# The new paths are repaired in a pass of their own, before the top's
# repair passes. Estimates come from placement, with the extraction of the
# patched database read over them, so only the nets that repair makes or
# splits are estimated. The top's passes estimate from the stored global
# routes, and on the patched database their setup repair stopped at a new
# gate whose pin lies on the edge of a global-route cell (RSZ-0074, route
# to 2 of 3 pins) with setup at -31.1 ps on the new step compare.
detailed_placement
set states_before {}
foreach inst [$block getInsts] {
  dict set states_before [$inst getName] [cell_state $inst]
}
routing_layers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/eco1.spef
}
set repair_margin 5.0
repair_design
repair_timing -setup -setup_margin $repair_margin -max_passes 2000
repair_timing -hold -hold_margin $repair_margin -max_buffer_percent 5
lappend slack_lines {*}[report_corners estimated]

# Unchanged cells stay where they are while new and resized ones are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $states_before $name] || [dict get $states_before $name] ne [cell_state $inst] } {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set touched {}
proc touch_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set ::touched [$net getName] $net
    }
  }
}
set reach [ord::microns_to_dbu 1.0]
set added {}
set resized {}
set moved {}
set rewired {}
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $states_before $name] } {
    lappend added $inst
  } elseif { [dict get $states_before $name] eq [cell_state $inst] } {
    continue
  } elseif { [lindex [dict get $states_before $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  } elseif { [lrange [dict get $states_before $name] 1 2] ne [$inst getLocation] } {
    lappend moved $inst
  } else {
    lappend rewired $inst
  }
  touch_nets $inst
  lappend boxes [$inst getBBox]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach other $boxes {
    if { [$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
         [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax] } {
      touch_nets $inst
      break
    }
  }
}
destroy_wires [dict values $touched]
global_route -end_incremental
set rerouted $touched
puts "eco1_repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $rewired] with a new net on a pin, [dict size $rerouted] nets routed again"

# The stage pins four threads for the detailed route, the share that this
# flow may take on a machine that other runs use.
set_thread_count 4
set drc_report $out/eco1_repair_drc.rpt
set attempts 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  incr attempts
  if { $attempts > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] } {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
  puts "eco1_repair: $pin has no access point, the nets of its cell are routed again"
  set touched {}
  touch_nets $inst
  destroy_wires [dict values $touched]
  set rerouted [dict merge $rerouted $touched]
}
set drc_file [open $drc_report]
set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $out/eco1_repair_antennas.rpt]
require_supplies
write_db $out/eco1_repair.odb

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco1_repair.spef
read_extracted_timing $out/eco1_repair.spef
lappend slack_lines {*}[report_corners after]
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/eco1_repair_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $out/eco1_repair_paths.rpt

set report [open $out/eco1_repair_cells.rpt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName] repair"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $report "moved [$inst getName]"
}
foreach inst $rewired {
  puts $report "rewired [$inst getName]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $report "rerouted $name"
}
close $report

source flow/report.tcl
stage_report eco1_repair [list \
  "cells_added [llength $added]" \
  "cells_resized [llength $resized]" \
  "cells_moved [llength $moved]" \
  "cells_rewired [llength $rewired]" \
  "nets_rerouted [dict size $rerouted]" \
  {*}$slack_lines \
  "router_drc_markers $drc_markers" \
  "antenna_violations $antenna_violations"]
