# ROUTER MARKERS AFTER AN ECO PASS
# The nets named in the markers that an ECO pass's detailed route left lose
# their wires and are routed again, in a session of their own, at most twice.
# On the partition, after a retry for a pin without an access point
# (DRT-1231), the ECO's router kept 191 markers, spacing between the tree's
# root nets and the rails, through ten iterations without a change. Routed
# again in the same session, the 81 nets named in them came back to the same
# 191 markers, with the routing stage's layers or without. In a new session
# on the pass's database they came out clean (405, 73, 46, 1, 0 markers).
# Without markers the session changes nothing.
source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
set stage $::env(ECO_OUTPUT)
set drc_report $out/${stage}_drc.rpt
load_stage $stage
set ::clock_tree_built 1

proc count_markers { report } {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

set markers_before [count_markers $drc_report]
set repairs 0
while { $repairs < 2 } {
  set nets [marker_nets $drc_report]
  if { [llength $nets] == 0 } {
    break
  }
  if { $repairs == 0 } {
    read_constraints
  }
  incr repairs
  puts "eco_markers: repair $repairs, [count_markers $drc_report] markers, [llength $nets] nets named in them routed again"
  routing_layers
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
set markers_after [count_markers $drc_report]
puts "eco_markers: $markers_before markers before, $markers_after after $repairs repairs"
if { $repairs == 0 } {
  exit
}

# The database and its extraction replace the pass's, and the pass's report
# takes the new marker count. The next pass, or the finish stage, reads the
# new extraction and reports its timing.
set antenna_violations [check_antennas -report_file $out/${stage}_antennas.rpt]
require_supplies
write_db $out/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
set channel [open $out/$stage.rpt]
set lines [split [string trimright [read $channel]] \n]
close $channel
set kept {}
foreach line $lines {
  if { ![regexp {^(router_drc_markers|antenna_violations) } $line] } {
    lappend kept $line
  }
}
lappend kept "router_drc_markers $markers_after"
lappend kept "antenna_violations $antenna_violations"
lappend kept "marker_repairs $repairs (router markers $markers_before before)"
set channel [open $out/$stage.rpt w]
puts $channel [join $kept \n]
close $channel
puts [join $kept \n]
