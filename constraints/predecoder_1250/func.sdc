# Functional mode, BIST at speed included

set clk_period 800
set reg_clk_period 10000
set tester_share 0.05
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# Scan shift is off, so scan muxes pass functional data and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] streams.sdc]
source [file join [file dirname [info script]] register_port.sdc]
source [file join [file dirname [info script]] scan.sdc]
source [file join [file dirname [info script]] crossings.sdc]
