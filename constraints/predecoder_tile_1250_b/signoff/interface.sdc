# Port budgets of revision B's tile for sign-off and hand-off (ps), from the
# mean clock arrival at its registers

# Revision B's tile was laid out with the grade tile's budgets
# (constraints/predecoder_tile_1250/interface.sdc), and its views are
# written from those. Revision B's top takes more than two of them, at SS
# on its routed top: from the scan port scan_in[58] to band 7's scan_in[2],
# behind a hold cell, 435.7 ps on sign-off's parasitics and 449.5 ps on the
# layout flow's; from band 3's state_write_parity to the ring buffer's
# address, 399.0 and 401.4 ps. Each of those two budgets is the larger
# part, rounded up to the next 10 ps that leaves more than 5 ps; the scan
# inputs become a group of their own. Every other budget is the grade
# tile's.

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
set_input_delay {*}$outside -max 360 [get_ports row_parity]
set_input_delay {*}$outside -min 0 [get_ports row_*]

# Reset, register strobes and scan enable from the band controller and the west end
# of the spine (reset 327, address 350). The write data comes from the
# register block's data register at the west end, to all eight tiles (468).
set from_spine [get_ports {rst_n config_valid config_write config_address* scan_en}]
set_input_delay {*}$outside -max 400 $from_spine
set_input_delay {*}$outside -max 480 [get_ports config_wdata*]

# Scan from its port at the west end of the spine (revision B's top: 449.5)
set_input_delay {*}$outside -max 460 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [concat $from_spine [get_ports {scan_in* config_wdata*}]]

# Write-back to the ring-buffer macros through the write select, against the
# macro's setup with its clock hung 50 ps early (revision B's top: the
# parity to the address 401.4)
set write_back [get_ports {state_write* state_out*}]
set_output_delay {*}$outside -max 410 $write_back
set_output_delay {*}$outside -min 0 $write_back

# Event words into the top's event port register in the channel (86)
set_output_delay {*}$outside -max 250 [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Read data to the register port's read register at the west end (456), and
# scan outputs to their ports
set_output_delay {*}$outside -max 470 [get_ports config_rdata*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports {config_rdata* scan_out*}]
