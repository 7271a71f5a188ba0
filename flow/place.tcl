source flow/load.tcl
load_stage global_place
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# DESIGN REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks show no skew.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

require_constrained
require_supplies

write_db $out/place.odb
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/place_paths.rpt
report_checks -path_delay max -corner ss -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} >> $out/place_paths.rpt
source flow/report.tcl
stage_report place
