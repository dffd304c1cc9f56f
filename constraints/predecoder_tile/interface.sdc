# Port budgets of the tile (ps), from the mean clock arrival at its registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring-buffer state from the macro read mux. Macro clock to data 218 ps plus
# 10% for its typical-only view (240), read select 30, wire and repeater to the
# tile pin 60, skew between the levels 100: 430. The earliest change is the
# macro's 196 ps less that skew, taken as 50.
set_input_delay {*}$outside -max 430 [get_ports state_in*]
set_input_delay {*}$outside -min 50 [get_ports state_in*]

# Row from the band controller's input register in the channel beside the tile.
# Clock to output 60, wire 80, skew 100: 240, taken as 250.
set_input_delay {*}$outside -max 250 [get_ports row_*]
set_input_delay {*}$outside -min 0 [get_ports row_*]

# Reset, register strobes and scan from the west end of the spine, up to
# 400 um away. Clock to output 60, repeated wire 200, skew 100: 360, taken as 400.
set from_spine [get_ports {rst_n config_valid config_write config_address* config_wdata* scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $from_spine
set_input_delay {*}$outside -min 0 $from_spine

# Write-back to the ring-buffer macros. Macro setup 50 plus 10% (55), macro
# clock hung 50 ps early, write select and wire to the macro pins 90, skew 100:
# 295, taken as 300.
set write_back [get_ports {state_write* state_out*}]
set_output_delay {*}$outside -max 300 $write_back
set_output_delay {*}$outside -min 0 $write_back

# Event words into the top's event port register in the channel. Wire 70,
# setup 30, skew 100: 200, taken as 250.
set_output_delay {*}$outside -max 250 [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Read data and scan outputs back to the west end of the spine. Repeated wire
# 200, read mux 60, setup 30, skew 100: 390, taken as 400.
set to_spine [get_ports {config_rdata* scan_out*}]
set_output_delay {*}$outside -max 400 $to_spine
set_output_delay {*}$outside -min 0 $to_spine
