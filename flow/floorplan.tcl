source flow/load.tcl
load_netlist $out/synth.v
source flow/scan_swap.tcl
source flow/scan_stitch.tcl
read_constraints
require_constrained

# DIE AND ROWS
set site_width 0.054
set row_height 0.27
set core_width [expr { $core_sites * $site_width }]
set core_height [expr { $core_rows * $row_height }]
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
# Instances of each master take the listed places in name order.
set block [ord::get_db_block]
dict for {master places} $macro_places {
  set instances {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if { [llength $instances] != [llength $places] } {
    error "$master: [llength $instances] instances for [llength $places] places"
  }
  foreach name $instances place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list [expr { $core_margin + $x }] [expr { $core_margin + $y }]] -orientation $orient -exact
  }
}

# A macro must lie inside the core on the site grid and overlap no other.
set macro_boxes {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "macro [$inst getName] has no place"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro [$inst getName] leaves the core"
  }
  set x_offset [expr { ([$box xMin] - [$core xMin]) % [ord::microns_to_dbu $site_width] }]
  set y_offset [expr { ([$box yMin] - [$core yMin]) % [ord::microns_to_dbu $row_height] }]
  if { $x_offset != 0 || $y_offset != 0 } {
    error "macro [$inst getName] is off the site grid"
  }
  foreach {other other_box} $macro_boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
         [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      error "macro [$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# TAPS AND ENDCAPS
# Rows are cut around each macro by its halo, which is the keep-out.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PLACEMENT BLOCKAGES
if { [info exists placement_blockages] } {
  foreach blockage $placement_blockages {
    lassign $blockage x1 y1 x2 y2 kind
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [ord::microns_to_dbu [expr { $core_margin + $value }]]
    }
    set placement_blockage [odb::dbBlockage_create $block {*}$box]
    if { $kind eq "soft" } {
      $placement_blockage setSoft
    }
  }
}

# PINS
foreach {edge patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge
}
foreach {port edge position} $pin_fixed {
  set layer $pin_layer_clock
  set width [expr { double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [ord::microns_to_dbu 1.0] }]
  set x [expr { $edge eq "right" ? $die_width - 0.1 : ($edge eq "left" ? 0.1 : $position * $die_width) }]
  set y [expr { $edge in {left right} ? $position * $die_height : ($edge eq "top" ? $die_height - 0.1 : 0.1) }]
  # The pin runs along its layer: 0.2 um into the die, one wire wide.
  set size [expr { $edge in {left right} ? [list 0.2 $width] : [list $width 0.2] }]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
require_supplies

write_db $out/floorplan.odb
source flow/report.tcl
stage_report floorplan
