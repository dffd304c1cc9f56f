# Functional mode for sign-off and hand-off, BIST at speed included

set clk_period 943
source [file join [file dirname [info script]] .. clock.sdc]
source [file join [file dirname [info script]] .. boundary.sdc]

# Scan shift is off in functional mode, so scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
