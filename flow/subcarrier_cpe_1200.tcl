# The 1.2 GHz grade keeps the partition's outline, pins, macros and grid.
source flow/subcarrier_cpe.tcl
set clock_period 833.3

# CLOCK TREE
# The corridor's rows reach their first M5 via pair 5.2 um east of the west
# delay-line macro (92.78 against 87.58 um). The two SRAM clock buffers that
# the 3.5 um clearance left on that rail end drew the partition's worst VSS
# drop at the grade's power (1.03%), and 5.5 um puts them past the pair.
set clock_macro_clearance 5.5

# PORT TIMING
# The top's check at each partition's in_valid pin read -28 ps at SS after
# its clock tree on the first grade partition, whose own in_valid path had
# +2.4 ps (constraints/subcarrier_cpe.flow.sdc).
set symbol_input_flow_excess 40

# HOLD BUFFERS
# The kit's list bars every *xp* cell, and with them the HB1xp67 delay cell.
# At the grade the partition stands at the top of its utilization band, and
# HB1xp67 gives a hold buffer's delay in 80% of BUFx2's area, so the grade's
# layout stages free it. Synthesis keeps the kit's list.
if { [namespace exists ::ord] } {
  set kit_xp_cells {}
  foreach file [cell_lefs $flavors] {
    set channel [open $file]
    foreach {line name} [regexp -all -inline -line {^MACRO (\S+)} [read $channel]] {
      if { [string match *xp*_ASAP7* $name] && ![string match HB1xp67_* $name] } {
        lappend kit_xp_cells $name
      }
    }
    close $channel
  }
  set dont_use_cells [list *x1p*_ASAP7* {*}$kit_xp_cells SDF* ICG* DFFHQx4*]
}
