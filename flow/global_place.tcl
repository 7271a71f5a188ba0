source flow/load.tcl
source flow/ports.tcl
load_stage pdn
read_constraints
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -buffer_cell $port_driver
set pinned {}
if { $output_buffers_at_pins } {
  set pinned [pin_output_buffers]
}

# GLOBAL PLACEMENT
utl::teeStringBegin
global_placement -timing_driven -routability_driven -density $place_density
set placer_log [utl::teeStringEnd]
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
set overflow [lindex [regexp -all -line -inline {^\s*\d+ \|\s+([0-9.]+) \|} $placer_log] end]
set congestion [lindex [regexp -all -inline {overflowed tiles: \d+ \(([0-9.]+)%\)} $placer_log] end]

# SCAN CHAINS
source flow/scan_stitch.tcl

estimate_parasitics -placement
require_constrained
require_supplies

write_db $out/global_place.odb
source flow/report.tcl
stage_report global_place [list "density_overflow $overflow" "routing_overflow_tiles_pct $congestion"]
