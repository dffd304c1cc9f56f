# Syndrome rows and event words (ps), from the mean clock arrival at the port registers

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

set rows [get_ports syndrome_*]
set_input_delay {*}$core_side -max 420 $rows
set_input_delay {*}$core_side -min 0 $rows

set events [get_ports event_*]
set_output_delay {*}$core_side -max 470 $events
set_output_delay {*}$core_side -min 0 $events
