source flow/load.tcl
source flow/eco1_lib.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
load_stage eco1
set block [ord::get_db_block]
set ::clock_tree_built 1
read_extracted_timing $out/eco1.spef
set_dont_use $dont_use_cells

set slack_lines [corner_slack_lines before]

# REPAIR ON THE PATCHED DATABASE
# The new paths are repaired in a pass of their own, before the top's
# repair passes. Estimates come from placement, with the extraction of the
# patched database read over them, so only the nets that repair makes or
# splits are estimated. The top's passes estimate from the stored global
# routes, and on the patched database their setup repair stopped at a new
# gate whose pin lies on the edge of a global-route cell (RSZ-0074, route
# to 2 of 3 pins) with setup at -31.1 ps on the new step compare.
detailed_placement
set states_before [cell_states]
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
lappend slack_lines {*}[corner_slack_lines estimated]

# Unchanged cells stay where they are while new and resized ones are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $states_before $name] || [dict get $states_before $name] ne [cell_state $inst] } {
    dict set changed $name 1
  }
}
legalize_free_cells $changed

# ROUTING
set touched {}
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
touch_neighbours $boxes
destroy_wires [dict values $touched]
global_route -end_incremental
set rerouted $touched
puts "eco1_repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $rewired] with a new net on a pin, [dict size $rerouted] nets routed again"

lassign [route_detailed eco1_repair $out/eco1_repair_drc.rpt] retried drc_markers
set rerouted [dict merge $rerouted $retried]
set antenna_violations [check_antennas -report_file $out/eco1_repair_antennas.rpt]
require_supplies
write_db $out/eco1_repair.odb

lappend slack_lines {*}[extract_and_report eco1_repair after]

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
