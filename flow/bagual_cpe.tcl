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
#   partition 187.164 x 47.52 um, east edge at 206.172, so it starts at
#   x = 19.008 (44 x 0.432 um)
#   channels 8.64 um, the widest multiple of 2.16 um under the 10 um limit,
#   so the stack is 4 x 47.52 + 3 x 8.64 = 216.0 um (800 rows)
#   die height 220.32 um, width 1.3 x 220.32 = 286.4 um, so the core is
#   5224 sites (282.096 um) and the die 286.416 x 220.32 um, 1.30 to 1
#   east column 282.096 - 206.172 = 75.92 um wide
# The 19 um west of the partitions carries only the symbol inputs' wires
# and port buffers, which keeps every path between the column and the
# partitions as short as the column allows.
set core_sites 5224
set core_rows 800
set core_margin 2.16

set partition_width 187.164
set partition_x [expr { 206.172 - $partition_width }]
set partition_pitch 56.16
set partition_height 47.52
set partition_south 0.0
set macro_halo 1.0
set partition_places {}
for { set index 3 } { $index >= 0 } { incr index -1 } {
  lappend partition_places [list $partition_x [expr { $partition_south + $index * $partition_pitch }] R0]
}

# Across the column, from the partitions' east edge:
#   12.42 um for the partition pins, their distribution registers and the
#   rp, freq and bist buses running north and south
#   16.72 um capture stack, pins facing east (MY)
#   24.0 um centre for the FFT datapath, peak search and matcher, with both
#   stacks' pins and their hold buffers
#   16.72 um FFT and spectrum stack, pins facing west (R0)
#   6.07 um to the core edge for the output port buffers
# A partition's out_data pins lie 24.8 to 37.2 um above its south edge, so
# each macro starts 38.88 um (18 x 2.16) above a partition's south edge and
# ends 42 um higher, at 24.72 um into the next. The 14.16 um between two
# macros of a stack then lines up with one output bus, which crosses the
# column on M4 and M6 instead of climbing over the macros, and every macro
# lies on a row that is also an M4 track.
set capture_x 218.592
set fft_x 259.308
set macro_rise 38.88
set macro_step $partition_pitch
set column_centre [expr { ($capture_x + 16.72 + $fft_x) / 2 }]
set macro_places [list \
  subcarrier_cpe $partition_places \
  fakeram_256x64 [list \
    [list $capture_x [expr { $macro_rise + $macro_step }] MY] [list $capture_x $macro_rise MY] \
    [list $fft_x [expr { $macro_rise + 2 * $macro_step }] R0] [list $fft_x [expr { $macro_rise + $macro_step }] R0]] \
  fakeram7_256x32 [list [list $fft_x $macro_rise R0]]]

# PLACEMENT BLOCKAGES
# Boxes in core coordinates. Soft ones stop global placement but not repair
# and legalization. The channels between partitions get them, so the placer
# strings no column logic along them, while a repeater on a net from the
# west pins can still land there: over a partition there is no row within
# the legalizer's reach. Each stack's pin face keeps a 4 um corridor for the
# pins' wires and the hold buffers that the macro inputs need.
set corridor_width 4.0
set placement_blockages {}
for { set index 0 } { $index < 3 } { incr index } {
  set south [expr { $partition_south + $index * $partition_pitch + $partition_height }]
  lappend placement_blockages [list $partition_x $south [expr { $partition_x + $partition_width }] \
    [expr { $south + $partition_pitch - $partition_height }] soft]
}
set capture_face [expr { $capture_x + 16.72 }]
lappend placement_blockages [list $capture_face $macro_rise [expr { $capture_face + $corridor_width }] \
  [expr { $macro_rise + $macro_step + 42.0 }] soft]
lappend placement_blockages [list [expr { $fft_x - $corridor_width }] $macro_rise $fft_x \
  [expr { $macro_rise + 2 * $macro_step + 42.0 }] soft]

# PINS
# Each subcarrier's inputs stand beside its partition. Its outputs take the
# gap between two macros that its out_data bus crosses, 24.72 to 38.88 um
# above the partition's south edge. The ring is at the north end of the
# column and clock and test at its south end.
set pin_sides {}
for { set index 0 } { $index < 4 } { incr index } {
  set south [expr { $core_margin + $partition_south + (3 - $index) * $partition_pitch }]
  set north [expr { $south + $partition_height }]
  lappend pin_sides left:$south-$north [list sc${index}_in_valid sc${index}_in_data* sc${index}_in_ready]
  lappend pin_sides right:[expr { $south + $macro_rise + 42.0 - $macro_step }]-[expr { $south + $macro_rise }] \
    [list sc${index}_out_valid sc${index}_out_data* sc${index}_out_ready]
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
# mesh of 2.0 um straps at 6.4 um over the whole die, the widest that M8
# allows, which covers 62% of its area. The mesh carried more than half of
# the top's drop with 1.6 um straps. The straps keep their centre lines, so
# the bumps' feed points on the M9 straps stay where they were. Partitions
# join at their M7 pins through M8.
set pdn_pin_layer M9
set pdn_stripes {
  {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  {layer M7 width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
  {layer M8 width 2.0 spacing 1.2 pitch 6.4 offset 0.8}
  {layer M9 width 2.0 spacing 1.2 pitch 6.4 offset 0.8}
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
# Each output port's buffer stands at its pin, as at the partition
# (flow/ports.tcl): the top's own views drive a chip's wire at each output
# pin as if from that buffer, and cannot carry top wire between the two. The
# buffers of the sc* outputs go into the strip between the FFT stack and the
# core's east edge, those of the ring and scan outputs onto the end rows.
set output_buffers_at_pins 1
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
# Repair margins. The flow's slack equals sign-off's within 0.5 ps, and the
# ECO stage's reroute moves paths by up to 5 ps, which setup repair leaves
# room for ahead of it. Hold repair on estimated wires keeps 10 ps.
set setup_margin 5.0
set hold_margin 10.0

# SCAN
set scan_chains 8
# The chains run through the partitions as the RTL links them and then
# through the top's own segment, from u_sc3's scan_out to scan_out.
set scan_head {u_sc3 scan_out}
set scan_end_lockup 0
