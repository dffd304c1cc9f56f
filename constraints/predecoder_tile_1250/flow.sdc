# Layout constraints: the functional clock with scan_en left free, so that
# shift paths get hold repair as well

set clk_period 800
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] interface.sdc]
