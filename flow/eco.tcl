source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}
load_stage route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $out/route.spef
}

# TIMING ON THE ROUTED DATABASE
# Each corner's misses are measured on the extracted wires of the route
# stage, and only cells on failing paths change.
set setup_before [sta::worst_slack -max -corner ss]
set hold_before [sta::worst_slack -min -corner ff]
puts [format "before: setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" $setup_before $hold_before]

# A cell's state is its master, place and the net on each pin, so a swap of
# pins counts as a change too.
proc cell_state { inst } {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr { $net eq "NULL" ? "" : [$net getName] }]
  }
  return $state
}

proc cell_states { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
set states_before [cell_states]

# REPAIR
# The hold margin covers the difference between this extraction and
# sign-off's, and flat timing's few picoseconds more inside a partition.
set eco_setup_margin 5.0
set eco_hold_margin 8.0
global_route -start_incremental
if { $hold_before < $eco_hold_margin } {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
}
if { [sta::worst_slack -max -corner ss] < $eco_setup_margin } {
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 2000
}

# Cells that did not change stay where they are while the new and resized
# ones are legalized.
set states_after [cell_states]
set changed {}
dict for {name state} $states_after {
  if { ![dict exists $states_before $name] || [dict get $states_before $name] ne $state } {
    lappend changed $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a moved or resized cell lose their wires, and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if { [dict exists $states_before $name] && [dict get $states_before $name] eq $state } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set changed_count [llength $changed]
puts "eco: $changed_count cells new or changed, [dict size $touched] nets routed again"

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
set drc_file [open $out/eco_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $out/eco_antennas.rpt]
require_supplies
write_db $out/eco.odb

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $out/eco_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $out/eco_paths.rpt
source flow/report.tcl
stage_report eco [list \
  [format "before_setup_wns_ps_ss %.1f" $setup_before] \
  [format "before_hold_wns_ps_ff %.1f" $hold_before] \
  "eco_cells $changed_count" \
  "router_drc_markers $drc_markers" \
  "antenna_violations $antenna_violations"]
