# Timing views of the tile: the layout constraints without the outside drivers
# and loads, which the arcs of a view must not count

set clk_period 800
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] interface.sdc]
