# Scan shift mode for sign-off and hand-off, 100 MHz

set clk_period 10000
source [file join [file dirname [info script]] .. clock.sdc]
source [file join [file dirname [info script]] .. boundary.sdc]

# Scan shift is on, so every flop loads from its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
