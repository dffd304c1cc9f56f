# Timing views of the top: the layout constraints without the drivers and
# loads of the die edge, which the arcs of a view must not count

set clk_period 800
set reg_clk_period 10000
set tester_share 0.05
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] streams.sdc]
source [file join [file dirname [info script]] register_port.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# A timing model keeps no exception that names an end point, so the reset
# pins get theirs again by start point alone. Each of them reaches nothing but
# the first stage of its synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan enable, free as in the layout, on the clock of each chain
set_input_delay {*}[at_mean_arrival clk] -max [expr {$tester_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -max [expr {$tester_share * $reg_clk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
