# Procedures shared by the ECO 1 stages (flow/eco1.tcl and
# flow/eco1_repair.tcl). The frozen top's timing-repair stage (flow/eco.tcl)
# and scan stitching (flow/scan_stitch.tcl) keep their own copies, since the
# frozen scripts stay as released so that make rebuilds the released database.

# Worst setup and hold slack at each corner, as report lines under a label
proc corner_slack_lines { label } {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s_setup_wns_ps_%s %.1f" $label $corner [sta::worst_slack -max -corner $corner]]
    lappend lines [format "%s_hold_wns_ps_%s %.1f" $label $corner [sta::worst_slack -min -corner $corner]]
  }
  puts [join $lines \n]
  return $lines
}

# A cell's state is its master, place, orientation and the net on each pin,
# so a swap of pins counts as a change too.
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

# The signal and clock nets of a cell join the nets to be routed again,
# ::touched, a dictionary of net name to net.
proc touch_nets { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set ::touched [$net getName] $net
    }
  }
}

# The nets of every cell within 1 um of one of the boxes are routed again
# too, since a new neighbour can take the access points of a pin whose net
# keeps its old wires.
proc touch_neighbours { boxes } {
  set reach [ord::microns_to_dbu 1.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach other $boxes {
      if { [$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
           [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax] } {
        touch_nets $inst
        break
      }
    }
  }
}

# Placed cells whose names are not keys of the dictionary free stay where
# they are while the others are legalized. Returns the locked cells.
proc legalize_free_cells { free } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $locked
}

# DETAILED ROUTE
# Eight threads are pinned for the detailed route, as in the top's repair
# passes, so that its result does not follow the session's thread count.
# Should a pin have no access
# point (DRT-1231), the nets of its cell lose their wires too and the router
# runs again, up to three times. Returns the nets that those retries routed
# again, and the number of the router's markers left in the report.
proc route_detailed { label drc_report } {
  set block [ord::get_db_block]
  set_thread_count 8
  set retried {}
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
      error "$label: no cell for pin $pin"
    }
    puts "$label: $pin has no access point, the nets of its cell are routed again"
    set ::touched {}
    touch_nets $inst
    destroy_wires [dict values $::touched]
    set retried [dict merge $retried $::touched]
  }
  set drc_file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  return [list $retried $markers]
}

# TIMING ON EXTRACTED WIRES
# The stage's database is extracted and read back, with the worst paths
# reported for setup at SS and hold at FF. Returns the slack lines, named
# by the label.
proc extract_and_report { stage label } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/$stage.spef
  read_extracted_timing $::out/$stage.spef
  set lines [corner_slack_lines $label]
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format summary > $::out/${stage}_paths.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format summary >> $::out/${stage}_paths.rpt
  return $lines
}
