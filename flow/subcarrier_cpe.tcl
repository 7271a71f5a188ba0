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
# Trial synthesis gives a cell area A of 4125.8 um2 with 2335 flops, and
# 4296.0 um2 once they are scan flops (0.0729 um2 more each). With 15% for
# tree, repair and taps at 56% of the core less the two macros (561.8 um2):
#   core = 1.15 x 4296.0 / 0.56 + 561.8 = 9384 um2
# Four partitions stacked beside a 56 um column keep the top near 1.3 to 1,
# which asks for a partition about 4.4 times as wide as it is tall:
#   172 rows (46.44 um) x 3742 sites (202.068 um) = 9384 um2
# The die adds two rows of margin all round, 203.148 x 47.52 um, and 47.52 um
# is a multiple of 2.16 um, so stacked copies stay on the top's rows and M4
# tracks.
set core_sites 3742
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
# straps that become the VDD and VSS pins. The denser M7 sets cover the lane
# (west third) and derotator (east third) regions and stop short of the
# corridor at the delay-line pins.
set pdn_pin_layer M7
set pdn_stripes {
  {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  {layer M7 width 0.544 spacing 0.544 pitch 21.6 offset 5.0}
}
set pdn_extra_straps [list \
  [list layer M7 width 0.544 spacing 0.544 pitch 5.4 offset 2.3 count [expr { int($macro_west / 5.4) - 1 }]] \
  [list layer M7 width 0.544 spacing 0.544 pitch 5.4 offset [expr { $macro_east + $macro_width + 6.0 }] \
    count [expr { int(($core_sites * 0.054 - $macro_east - $macro_width - 6.0) / 5.4) }]]]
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
set place_density 0.66
set min_routing_layer M2
set max_routing_layer M6
set setup_margin 0.0
set hold_margin 10.0

# SCAN
set scan_chains 8
set scan_tail {}
