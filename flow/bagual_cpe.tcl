# SYNTHESIS
set top_module bagual_cpe
set macros {fakeram_256x64 fakeram7_256x32}
set blackboxes {subcarrier_cpe}
set blocks {subcarrier_cpe}
set block_macros {fakeregfile_128x64}    ;# named in the partitions' RTL
set clock_port clk
set clock_period 888.888

# FLOORPLAN
# Coordinates are from the core's corner, eight rows (2.16 um) in from the
# die, so the outer partitions meet the core's edges and leave no strip too
# thin for the grid. A block sits on the site grid, and its own M4 and M5
# tracks fall on the top's only where its corner is a multiple of 2.16 um
# in y (rows and the 0.048 um M4 pitch) and of 0.432 um in x.
#   partition 203.148 x 47.52 um at a pitch of 51.84 um, so channels are 4.32 um
#   west strip: partitions from x = 5.184 (die)
#   u_sc3 south to u_sc0 north, 4 x 47.52 + 3 x 4.32 = 203.04 um (752 rows)
#   east column from 212.652: 3.24 gap, capture stack 16.72, centre 17.3,
#   FFT and spectrum stack 16.72, 2.5 to the core edge, 56.5 in all
#   core 4944 sites (266.976 um) x 752 rows (203.04 um)
#   die 271.296 x 207.36 um, 1.31 to 1
set core_sites 4944
set core_rows 752
set core_margin 2.16

set partition_x 3.024
set partition_pitch 51.84
set partition_height 47.52
set partition_south 0.0
set macro_halo 1.0
set partition_places {}
for { set index 3 } { $index >= 0 } { incr index -1 } {
  lappend partition_places [list $partition_x [expr { $partition_south + $index * $partition_pitch }] R0]
}

# Capture buffers on the column's west side with pins facing east (MY), the
# FFT working memories and the spectrum on its east side with pins facing
# west (R0). Both stacks are centred on the die at a pitch of 47.52 um, and
# each macro lies on a row that is also an M4 track.
set capture_x 213.732
set fft_x 247.752
set column_centre [expr { ($capture_x + 16.72 + $fft_x) / 2 }]
set macro_places [list \
  subcarrier_cpe $partition_places \
  fakeram_256x64 [list \
    [list $capture_x 103.68 MY] [list $capture_x 56.16 MY] \
    [list $fft_x 127.44 R0] [list $fft_x 79.92 R0]] \
  fakeram7_256x32 [list [list $fft_x 32.40 R0]]]

# PINS
# Each subcarrier's ports stand beside its partition, the ring at the north
# end of the column and clock and test at its south end.
set pin_sides {}
for { set index 0 } { $index < 4 } { incr index } {
  set south [expr { $core_margin + $partition_south + (3 - $index) * $partition_pitch }]
  set north [expr { $south + $partition_height }]
  lappend pin_sides left:$south-$north [list sc${index}_in_valid sc${index}_in_data* sc${index}_in_ready]
  lappend pin_sides right:$south-$north [list sc${index}_out_valid sc${index}_out_data* sc${index}_out_ready]
}
set column_west [expr { $core_margin + $capture_x }]
set column_east [expr { $core_margin + $fft_x + 16.72 }]
lappend pin_sides top:$column_west-$column_east {ring_*}
lappend pin_sides bottom:$column_west-$column_east {rst_n test_mode scan_clk scan_en scan_in* scan_out*}
set pin_fixed [list clk bottom [expr { ($core_margin + $column_centre) / ($core_sites * 0.054 + 2 * $core_margin) }]]
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_layer_clock M5

# POWER
# The column's cells get the partition's rails and stripes. M8 and M9 are a
# mesh of 1.6 um straps at 6.4 um over the whole die, half of its area, and
# the bumps' landing pads sit on the M9 straps. Partitions join at their M7
# pins through M8.
set pdn_pin_layer M9
set pdn_stripes {
  {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  {layer M7 width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
  {layer M8 width 1.6 spacing 1.6 pitch 6.4 offset 1.0}
  {layer M9 width 1.6 spacing 1.6 pitch 6.4 offset 1.0}
}
set pdn_extra_straps {}
set pdn_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 {0.34 0.08}}
  {M7 M8 {}}
  {M8 M9 0.114}
}
set pdn_macro_connects {
  fakeram_256x64 {{M4 M5 {}}}
  fakeram7_256x32 {{M4 M5 {}}}
  subcarrier_cpe {{M7 M8 {}}}
}

# PLACEMENT
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set setup_margin 0.0
set hold_margin 10.0

# SCAN
set scan_chains 8
set scan_tail {u_sc0 scan_in}
