source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
load_stage cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
routing_layers
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The constraints are read again on the routed estimates, so that the port
# budgets' reference registers are chosen with their clock wires.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing

set global_wns [sta::worst_slack -max -corner ss]
set global_hold [sta::worst_slack -min -corner ff]
puts [format "global route: setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" $global_wns $global_hold]
write_db $out/global_route.odb
if { [info exists ::env(GLOBAL_ROUTE_ONLY)] } {
  source flow/report.tcl
  stage_report global_route
  exit
}

# ANTENNAS
# The kit's LEFs state no antenna rules, so the check normally finds nothing
# and no diode is needed.
set antenna_violations [check_antennas -report_file $out/route_antennas.rpt]
if { $antenna_violations > 0 } {
  repair_antennas -iterations 5 -ratio_margin 20
  set antenna_violations [check_antennas -report_file $out/route_antennas.rpt]
}

# DETAILED ROUTE
# Eight threads are pinned, because the router's result depends on the
# thread count.
set_thread_count 8
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set drc_file [open $out/route_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $out/route_antennas.rpt]

require_supplies
write_db $out/route.odb

# TIMING ON EXTRACTED WIRES
# The extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef

read_extracted_timing $out/route.spef
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $out/route_paths.rpt
source flow/report.tcl
stage_report route [list \
  [format "global_route_setup_wns_ps_ss %.1f" $global_wns] \
  [format "global_route_hold_wns_ps_ff %.1f" $global_hold] \
  "router_drc_markers $drc_markers" \
  "antenna_violations $antenna_violations"]
