# Layout constraints: the functional clocks with scan_en left free, so that
# shift paths get hold repair as well

set clk_period 800
set reg_clk_period 10000
set tester_share 0.05
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] streams.sdc]
source [file join [file dirname [info script]] register_port.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Free here, the scan enable comes from the tester like the chain inputs, on
# the clock of each chain
set_input_delay {*}[at_mean_arrival clk] -max [expr {$tester_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -max [expr {$tester_share * $reg_clk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]

# The tester sets the enable cycles before a chain shifts, so each chain's
# flops need it only on their own clock's edges
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
