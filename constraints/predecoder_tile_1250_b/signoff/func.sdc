# Functional mode of revision B's tile for sign-off and hand-off, BIST at
# speed included. The clock, its variation and the boundary are the grade
# tile's; the port budgets are revision B's own (interface.sdc here).

set clk_period 800
set grade_constraints [file join [file dirname [info script]] .. .. predecoder_tile_1250]
# In the hand-off set, this folder stands inside a copy of the grade's
if {![file exists [file join $grade_constraints clock.sdc]]} {
    set grade_constraints [file join [file dirname [info script]] ..]
}
source [file join $grade_constraints clock.sdc]
source [file join $grade_constraints boundary.sdc]

# Scan shift is off in functional mode, so scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
