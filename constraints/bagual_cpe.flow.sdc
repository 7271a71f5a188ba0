# The flow's constraints are the functional mode's with scan_en free, so
# that repair buffers its net by slew, capacitance and fanout like any
# other. Both sign-off modes hold it constant. It changes only between the
# shift and capture phases of a test, which the tester spaces by at least
# one scan_clk period of 10 ns. It reaches the ring's registers too, so its
# bound is a path delay of eight core cycles (7.1 ns) rather than a
# multicycle of one clock, and hold is not checked.
source constraints/bagual_cpe.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 7111 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
