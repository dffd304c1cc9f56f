# Register port (ps), against reg_clk at the port registers

source /opt/signoff/sdc.tcl
set host_side [at_mean_arrival reg_clk]

set requests [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$host_side -max 4500 $requests
set_input_delay {*}$host_side -min 0 $requests

set answers [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$host_side -max 4500 $answers
set_output_delay {*}$host_side -min 0 $answers
