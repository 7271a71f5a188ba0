source flow/load.tcl
if { [info exists ::env(STAGE_DIR)] } {
  set out $::env(STAGE_DIR)
}

# PASSES
# The stage runs three sessions: functional repair on the routed database,
# hold repair under the shift constraints at every corner, and the
# functional constraints again on that result. Each pass reads the database
# and extraction of the one before.
set eco_mode func
set eco_input route
set eco_output eco
foreach {name variable} {ECO_MODE eco_mode ECO_INPUT eco_input ECO_OUTPUT eco_output} {
  if { [info exists ::env($name)] } {
    set $variable $::env($name)
  }
}
load_stage $eco_input
set block [ord::get_db_block]
set ::clock_tree_built 1

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, and shift mode holds it there. That left 2,156 of the top's
# 3,767 registers unclocked, and the ring inputs' reference 11 ps later at
# SS than sign-off's, which times them. The enable is held at 0 here
# instead: it changes no delay through the gate.
if { $eco_mode eq "shift" } {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if { [llength $gate_enables] > 0 } {
    set_case_analysis 0 $gate_enables
  }
}
read_extracted_timing $out/$eco_input.spef
set_dont_use $dont_use_cells

proc report_corners { label } {
  foreach corner $::corners {
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps at %s" $label $::eco_mode \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $corner]
  }
}

# TIMING ON THE ROUTED DATABASE
# Each corner's misses are measured on the extraction of the pass before,
# and only cells on failing paths change.
report_corners before
set hold_by_corner {}
foreach corner $corners {
  dict set hold_by_corner $corner [sta::worst_slack -min -corner $corner]
}
set setup_before [sta::worst_slack -max -corner ss]
set hold_before [sta::worst_slack -min]
puts [format "before: setup WNS %.1f ps at ss, hold WNS %.1f ps over the corners" $setup_before $hold_before]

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

proc touch_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set ::touched [$net getName] $net
    }
  }
}

# REPAIR ROUND
# Endpoints within 5 ps of missing are repaired. This session reads every
# endpoint within 0.5 ps of sign-off, but the nets that the round routes
# again move by a few ps: with no margin, and then with 3 ps, a setup and a
# hold path still missed by 2 ps after the round. Slew misses on the
# extraction, such as a partition pin past its view's max_transition, are
# repaired first.
# Hold repair judges its paths on global-route estimates, which read an SRAM
# address path 7 ps better than its extraction, so it left that path alone.
# Endpoints within 2 ps of missing hold on the extraction therefore first
# get a delay cell in front of their pin, where their setup slack allows it:
# HB1xp67, which adds about 12 ps at FF and 18 ps at SS. Synthesis and
# repair leave the platform's xp cells out; here one is named on purpose.
# One round only: a second incremental global route in the same session
# left a new hold buffer's net without guides, and so without wires. The
# database is written before extraction, which drops the router's patches.
# Every routing pass after an edit sweeps the whole die, about a quarter of
# an hour at the partition. One with 29 hold buffers for an 8 ps margin
# stopped on a pin that lost its access point (DRT-1231), which the retry
# below answers.
# The top with ECO 1 repairs setup to 15 ps (ECO_SETUP_MARGIN): on its
# patched controller paths a pass that had repaired setup to +5.5 ps on
# its estimates read -4.4 ps on the extraction after its route.
set eco_setup_margin 5.0
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set eco_hold_margin 5.0

# The last pass edits only for a real miss (ECO_TRIGGER 0). Every edit
# costs a detailed route of the whole die, about 17 minutes at the top,
# and the first pass there had left hold at +4.7 ps at FF.
set eco_trigger $eco_hold_margin
if { [info exists ::env(ECO_TRIGGER)] } {
  set eco_trigger $::env(ECO_TRIGGER)
}
set eco_rounds 1
set delay_cell HB1xp67_ASAP7_75t_L
set delay_hold_window 2.0
set delay_setup_room 60.0
set slew_buffer BUFx4_ASAP7_75t_L
set slew_setup_room 30.0
set pin_buffer BUFx2_ASAP7_75t_L
set setup_now $setup_before
set hold_now $hold_before
set changed_total 0
set rounds_run 0
set drc_report $out/${eco_input}_drc.rpt
set reach [ord::microns_to_dbu 1.0]
define_process_corner -ext_model_index 0 X
set_thread_count 8

# Repair on a loaded SPEF finds no estimates for the nets it creates or
# splits, falls back to wire load models (EST-0027) and reads them as bare
# pins, so a setup miss made by an edit went unseen. With global-route
# estimates made first and the extraction read over them, untouched nets
# keep their extracted wires and every changed net is estimated again.
estimate_parasitics -global_routing
puts [format "estimates: setup WNS %.1f ps at ss, hold WNS %.1f ps over the corners" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min]]
read_extracted_timing $out/$eco_input.spef

for { set round 1 } { $round <= $eco_rounds } { incr round } {
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: $slew_misses slew misses on the extraction"
  if { $setup_now >= min($eco_setup_margin, $eco_trigger) && $hold_now >= min($eco_hold_margin, $eco_trigger) && $slew_misses == 0 } {
    break
  }
  # Extracted hold misses and near misses, with their setup slack, named
  # before any edit: a new timing search frees the paths of the last.
  set hold_misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $delay_hold_window \
                      -group_path_count 50 -endpoint_path_count 1] {
    lappend hold_misses [list [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }]]
  }
  set delay_loads {}
  foreach miss $hold_misses {
    lassign $miss name slack
    if { [llength [get_pins -quiet $name]] == 0 } {
      puts [format "eco: port %s has %.1f ps of hold, left to hold repair" $name $slack]
      continue
    }
    set setup_path [lindex [find_timing_paths -path_delay max -corner ss -to [get_pins $name]] 0]
    set setup_slack [expr { [$setup_path slack] * 1e12 }]
    if { $setup_slack < $delay_setup_room } {
      puts [format "eco: %s has %.1f ps of hold, setup slack %.1f ps leaves no room for a delay cell" $name $slack $setup_slack]
    } else {
      puts [format "eco: %s has %.1f ps of hold and %.1f ps of setup, a delay cell goes in front" $name $slack $setup_slack]
      lappend delay_loads $name
    }
  }
  # Input pins over their slew limit on the extraction, which repair_design
  # does not see on its own estimates, get a buffer in front of them where
  # their setup slack allows one. At the partition such a buffer once went
  # on the output select's mux inputs and cost 105 ps on an output path.
  set slew_loads {}
  if { $slew_misses > 0 } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    foreach line [split $slew_report \n] {
      if { [regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] &&
           [llength [get_pins -quiet $name]] > 0 && [get_property [get_pins $name] direction] eq "input" } {
        set setup_path [lindex [find_timing_paths -path_delay max -corner ss -through [get_pins $name]] 0]
        set setup_slack [expr { $setup_path eq "" ? 1e6 : [$setup_path slack] * 1e12 }]
        if { $setup_slack < $slew_setup_room } {
          puts [format "eco: %s is over its slew limit, setup slack %.1f ps leaves no room for a buffer" $name $setup_slack]
        } else {
          lappend slew_loads $name
        }
      }
    }
    puts "eco: slew buffers in front of [llength $slew_loads] pins: [lrange $slew_loads 0 9]"
  }
  # insert_buffer stops with a floating-point exception in the detailed
  # placer's search for a legal site (dpl::Opendp::pointOffMacro) until the
  # placer has run in the session. The routed database is legal, so this
  # moves nothing.
  detailed_placement
  set states_before [cell_states]
  routing_layers
  global_route -start_incremental
  # repair_design builds a tree from the global routes of every net, and
  # stops (RSZ-0074) at a net whose routes from the session before reach
  # fewer pins than it has, as in the top's shift pass of the output buffer
  # trial. The pins over their limit then get only the buffers below.
  if { $slew_misses > 0 && [catch { repair_design } message] } {
    puts "eco: repair_design stopped, $message"
  }
  foreach name $slew_loads {
    insert_buffer -load_pins [get_pins $name] -buffer_cell $slew_buffer \
      -buffer_name eco_slew_ -net_name eco_slew_net_
  }
  # A delay cell is too weak to drive a partition pin within the views'
  # 40 ps, so a buffer follows it there.
  foreach name $delay_loads {
    set pin [get_pins $name]
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    if { [get_property [get_cells -of_objects $pin] ref_name] in $blocks } {
      insert_buffer -load_pins $pin -buffer_cell $pin_buffer \
        -buffer_name eco_pin_ -net_name eco_pin_net_
    }
  }
  if { $hold_now < $eco_hold_margin } {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  }
  set setup_edited [sta::worst_slack -max -corner ss]
  puts [format "eco: after the edits setup WNS %.1f ps at ss, hold WNS %.1f ps over the corners" \
    $setup_edited [sta::worst_slack -min]]
  if { $setup_edited < $eco_setup_margin } {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 2000
  }

  # Cells that did not change stay where they are while the new and resized
  # ones are legalized.
  set changed {}
  dict for {name state} [cell_states] {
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

  # Nets on a new, moved or resized cell lose their wires, and are routed
  # again. So do the nets of every cell beside one, since a new neighbour can
  # take the access points of a pin whose net keeps its old wires.
  set touched {}
  set moved_boxes {}
  set changed_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $states_before $name] && [dict get $states_before $name] eq [cell_state $inst] } {
      continue
    }
    incr changed_count
    touch_nets $inst
    lappend moved_boxes [$inst getBBox]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach moved $moved_boxes {
      if { [$box xMax] + $reach >= [$moved xMin] && [$box xMin] - $reach <= [$moved xMax] &&
           [$box yMax] + $reach >= [$moved yMin] && [$box yMin] - $reach <= [$moved yMax] } {
        touch_nets $inst
        break
      }
    }
  }
  destroy_wires [dict values $touched]
  global_route -end_incremental
  puts "eco round $round: $changed_count cells new or changed, [dict size $touched] nets routed again"
  if { $changed_count == 0 } {
    break
  }
  incr changed_total $changed_count
  incr rounds_run

  # DETAILED ROUTE
  # Should a pin still have no access point (DRT-1231), the nets of its cell
  # lose their wires too and the router runs again.
  set drc_report $out/${eco_output}_drc.rpt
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
    if { $inst eq "NULL" } {
      error "eco: no cell for pin $pin"
    }
    puts "eco: $pin has no access point, the nets of its cell are routed again"
    set touched {}
    touch_nets $inst
    destroy_wires [dict values $touched]
  }
}

if { $drc_report ne "$out/${eco_output}_drc.rpt" } {
  file copy -force $drc_report $out/${eco_output}_drc.rpt
  set drc_report $out/${eco_output}_drc.rpt
}
set drc_file [open $drc_report]
set drc_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $out/${eco_output}_antennas.rpt]
require_supplies
write_db $out/$eco_output.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_output.spef
read_extracted_timing $out/$eco_output.spef
report_corners after
set paths_report $out/${eco_output}_paths.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $paths_report
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format summary >> $paths_report
}
set corner_lines {}
foreach corner $corners {
  lappend corner_lines [format "before_hold_wns_ps_%s %.1f" $corner [dict get $hold_by_corner $corner]]
  lappend corner_lines [format "after_hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
source flow/report.tcl
stage_report $eco_output [list \
  "mode $eco_mode" \
  [format "before_setup_wns_ps_ss %.1f" $setup_before] \
  {*}$corner_lines \
  "eco_rounds $rounds_run" \
  "eco_cells $changed_total" \
  "router_drc_markers $drc_markers" \
  "antenna_violations $antenna_violations"]
