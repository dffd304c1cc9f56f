# Scan shift mode, both clocks at 100 MHz

set clk_period 10000
set reg_clk_period 10000
set tester_share 0.2
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# Every flop loads from its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] streams.sdc]
source [file join [file dirname [info script]] register_port.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]
