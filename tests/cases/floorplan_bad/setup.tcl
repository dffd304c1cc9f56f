# A tile setup that breaks the floorplan targets: dense die, signals on M7

set utilization 0.75
set aspect 1.0
set columns 128
set signal_layers M2-M7
set column_pin_layers {M3 M5}
set power_pin_layer M7
set scan_chains 8
set plain_flop {DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)}
set scan_flop_pattern {SDFHx[1-3]_ASAP7_75t_(R|L|SL)}
