# Port budgets of the grade tile with row_parity cut from 360 to 300 ps, under the top's part of its path

# The 1.06 GHz budgets were planned from the floorplan. Here each one is the
# top's part of the path as measured on the grade's top (its arrival at the
# pin, or its time from the pin to capture, from the mean arrival at the
# tile's registers), rounded up. Where that part was under the 1.06 GHz
# budget, the budget stays.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring-buffer state from the macro read mux, whose select comes from the
# band's parity register (493). The earliest change is the macro's 196 ps
# access less the skew between the levels, taken as 50.
set_input_delay {*}$outside -max 500 [get_ports state_in*]
set_input_delay {*}$outside -min 50 [get_ports state_in*]

# Row from the band controller in the channel beside the tile. The parity
# fans out to the read select as well (345), and valid comes through the row
# counter's logic (257).
set_input_delay {*}$outside -max 250 [get_ports {row_index* row_history row_syndrome*}]
set_input_delay {*}$outside -max 270 [get_ports row_valid]
set_input_delay {*}$outside -max 300 [get_ports row_parity]
set_input_delay {*}$outside -min 0 [get_ports row_*]

# Reset, register strobes and scan from the band controller and the west end
# of the spine (reset 327, address 350). The write data comes from the
# register block's data register at the west end, to all eight tiles (468).
set from_spine [get_ports {rst_n config_valid config_write config_address* scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $from_spine
set_input_delay {*}$outside -max 480 [get_ports config_wdata*]
set_input_delay {*}$outside -min 0 [concat $from_spine [get_ports config_wdata*]]

# Write-back to the ring-buffer macros through the write select, against the
# macro's setup with its clock hung 50 ps early (data 369, enable and
# address up to 367)
set write_back [get_ports {state_write* state_out*}]
set_output_delay {*}$outside -max 380 $write_back
set_output_delay {*}$outside -min 0 $write_back

# Event words into the top's event port register in the channel (86)
set_output_delay {*}$outside -max 250 [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Read data to the register port's read register at the west end (456), and
# scan outputs to their ports
set_output_delay {*}$outside -max 470 [get_ports config_rdata*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports {config_rdata* scan_out*}]
