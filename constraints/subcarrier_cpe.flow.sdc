# The flow's constraints are the functional mode's with scan_en free, so
# that repair buffers its net by slew, capacitance and fanout like any
# other. Both sign-off modes hold it constant. It changes only between the
# shift and capture phases of a test, which the tester spaces by at least
# one scan_clk period of 10 ns, so eight core cycles (7.1 ns) bound its
# paths with room to spare, and hold is not checked.
source constraints/subcarrier_cpe.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The scan input checks, which the functional mode disables, are timed here
# on the functional clock, so that hold repair covers the shift paths from
# a register's output to the next register's scan input. Shift mode clocks
# the same trees with scan_clk, whose hold checks depend only on the tree and
# the path, and the flow cannot time that mode itself: OpenSTA passes no
# clock edge through a gate whose test enable is held at 1.
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# The top's clock reaches its registers through a long branch of its own and
# the partition's clk pin through a short one, and the 5% derates on both,
# which the budget of in_valid leaves out, cost the top's check at the pin
# about 30 ps at SS. A grade's flow asks that of the partition's in_valid
# paths on top of the budget. Sign-off keeps the budget.
if { [info exists symbol_input_flow_excess] } {
  set_input_delay {*}$core -max [expr { $symbol_input_budget + $symbol_input_flow_excess }] [get_ports in_valid]
}
