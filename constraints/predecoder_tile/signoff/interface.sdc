# Port budgets of the tile for sign-off and hand-off (ps), from the mean clock arrival at its registers

# The layout was built with the planned budgets in ../interface.sdc. These
# are the top's measured part of each path on the routed 1.0, 1.1 and
# revision C tops at SS (the largest), rounded up to the next 10 ps that
# leaves more than 5 ps. Where the part is under the planned budget, that budget
# stays.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring-buffer state from the macro read mux, whose select comes from the
# band's parity register (618)
set_input_delay {*}$outside -max 630 [get_ports state_in*]
set_input_delay {*}$outside -min 50 [get_ports state_in*]

# Row from the band controller in the channel beside the tile (162). The
# parity also drives the read select of the macros (415 on revision C).
set row_inputs [get_ports {row_index* row_history row_syndrome* row_valid}]
set_input_delay {*}$outside -max 250 $row_inputs
set_input_delay {*}$outside -max 430 [get_ports row_parity]
set_input_delay {*}$outside -min 0 [get_ports row_*]

# Reset and register strobes from the band controller and the west end of
# the spine (reset 376, address 371). Scan enters from its port at the west
# end (459), and the write data from the register block's data register
# there, to all eight tiles (521).
set from_spine [get_ports {rst_n config_valid config_write config_address* scan_en}]
set_input_delay {*}$outside -max 400 $from_spine
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -max 530 [get_ports config_wdata*]
set_input_delay {*}$outside -min 0 [concat $from_spine [get_ports {scan_in* config_wdata*}]]

# Write-back to the ring-buffer macros through the write select, against the
# macro's setup with its clock hung 50 ps early (parity 407, enable 398,
# data 384)
set write_back [get_ports {state_write* state_out*}]
set_output_delay {*}$outside -max 420 $write_back
set_output_delay {*}$outside -min 0 $write_back

# Event words into the top's event port register in the channel (102)
set_output_delay {*}$outside -max 250 [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Read data to the register port's read register at the west end (500), and
# scan outputs to the next flop of their chain at the top (93)
set_output_delay {*}$outside -max 510 [get_ports config_rdata*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports {config_rdata* scan_out*}]
