# SYNTHESIS
set top_module subcarrier_cpe
set macros {fakeregfile_128x64}
set blackboxes {}
set blocks {}
set block_macros {}
set clock_port clk
set clock_period 888.888

# FLOORPLAN
# Core width and height are whole sites (0.054 um) and rows (0.27 um).
# Trial synthesis gave 4296.0 um2 of cells with scan flops, and with 15% for
# tree, repair and taps at 56% of the core less the two macros (561.8 um2)
# the first core was 9384 um2. The first routed partition measured
# 4523.4 um2 of cells, taps, tree and repair, only 5% over the scan netlist,
# so the core is resized to that area at 56%:
#   core = 4523.4 / 0.56 + 561.8 = 8639 um2
# The height stays at 172 rows (46.44 um), so the die is 47.52 um tall, a
# multiple of 2.16 um, and stacked copies stay on the top's rows and M4
# tracks. The width is then 3446 sites (186.084 um), and the die adds two
# rows of margin all round: 187.164 x 47.52 um.
set core_sites 3446
set core_rows 172

# Two rows of margin keep the outer rails and their vias inside the die.
set core_margin 0.54
set utilization_target 0.56

# Delay-line macros side by side at mid-width, mirrored so the pins face
# east, and near mid-height on a row whose die height is a multiple of
# 2.16 um, so that their pins fall on M4 tracks. The corridor between them
# takes the west macro's pins and their hold buffers.
set macro_corridor 12.0
set macro_halo 1.0
set macro_width 8.36
set macro_west [expr { 0.054 * round(($core_sites * 0.054 - 2 * $macro_width - $macro_corridor) / 2 / 0.054) }]
set macro_east [expr { 0.054 * round(($macro_west + $macro_width + $macro_corridor) / 0.054) }]
set macro_south [expr { 2.16 * round(($core_margin + ($core_rows * 0.27 - 33.6) / 2) / 2.16) - $core_margin }]
set macro_places [list fakeregfile_128x64 [list [list $macro_west $macro_south MY] [list $macro_east $macro_south MY]]]

# PINS
# Symbols enter on the west edge. The output bus takes the upper half of the
# east edge and everything else the lower half, with clk at mid-height. Pins
# stay on M4, whose tracks the top keeps aligned, and M6 tracks it does not.
set pin_middle [expr { $core_rows * 0.27 / 2 + $core_margin }]
set pin_sides [list \
  left:* {in_valid in_data* in_ready} \
  right:[expr { $pin_middle + 1.0 }]-[expr { $core_rows * 0.27 + 2 * $core_margin }] {out_valid out_data* out_ready} \
  right:0-[expr { $pin_middle - 1.0 }] {rst_n scan_* rp_* freq_* quad_* cfg_* sts_* bist_*}]
set pin_fixed {clk right 0.5}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_layer_clock M4

# POWER
# Rails on M1 and M2, stripes on M5 and M6 as in the kit's grid, and M7
# straps that become the VDD and VSS pins. Partition signals stop at M6, so
# a dense M7 set across the whole width, the delay-line corridor included,
# costs no routing track and lands only on M6 stripes. It lies between the
# straps of the 21.6 um set.
# The M5 offset puts both stripes of a pair on the first 0.5 um of the rows
# east of the east delay-line macro, where its pins and the clock buffers
# beside them are. At 0.3 um the VSS stripe fell in the macro's halo, so
# those rails had no via to M5 for their first 5.2 um and read the
# partition's worst drop.
set pdn_pin_layer M7
set pdn_stripes {
  {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 0.5}
  {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  {layer M7 width 0.544 spacing 0.544 pitch 21.6 offset 5.0}
}
set pdn_extra_straps [list \
  [list layer M7 width 0.544 spacing 0.544 pitch 5.4 offset 2.3 \
    count [expr { int(($core_sites * 0.054 - 2.3 - 3 * 0.544) / 5.4) + 1 }]]]
set pdn_connects {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 {0.34 0.08}}
}
set pdn_macro_connects {
  fakeregfile_128x64 {{M4 M5 {}}}
}

# PLACEMENT
# The top reads the partition through its pin models, so each output port's
# buffer stands at its pin (flow/ports.tcl).
set output_buffers_at_pins 1
set place_density 0.66
set min_routing_layer M2
set max_routing_layer M6
# Repair margins. The flow's slack equals sign-off's within 0.5 ps, and the
# ECO stage's reroute moves paths by up to 5 ps, which setup repair leaves
# room for ahead of it. Hold repair on estimated wires keeps 10 ps.
set setup_margin 5.0
set hold_margin 10.0

# CLOCK TREE
# Clock cells keep 3.5 um from a delay-line macro's sides, past the rail
# ends that have no via to M5 yet.
set clock_macro_clearance 3.5

# SCAN
set scan_chains 8
# Each chain ends in a lockup latch on the partition's tree, so the next
# partition or the top takes scan_out directly.
set scan_head {}
set scan_end_lockup 1
