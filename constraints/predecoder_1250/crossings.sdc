# Clock-domain crossings and asynchronous inputs (ps)

# A crossing may take at most one core period, whatever the clock latencies,
# so that each synchronizer's first stage keeps the rest of its cycle to
# settle. Hold is not checked across, since the clocks have no fixed phase.
set crossing_bound 800

# Register clock to core clock

# The registered request reaches the core only through a two-flop synchronizer
set request_sync [get_pins {u_reg_port.u_request_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Direction, address and write data are held by the handshake from before the
# request rises until the core has loaded them, so they need only arrive
# ahead of the synchronized request.
set request_data [get_pins {u_regs.write*/D u_regs.address*/D u_regs.wdata*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_data
set_false_path -hold -from [get_clocks reg_clk] -to $request_data

# Core clock to register clock

# The acknowledge returns to the port through a two-flop synchronizer
set acknowledge_sync [get_pins {u_reg_port.u_acknowledge_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data is held by the core from the acknowledge until the request
# falls, and the port loads it only once the synchronized acknowledge has
# risen. A register reset lowers the request only once the port's reg_clk
# registers are in reset, so they never load read data that the core clears.
set read_data [get_pins {u_reg_port.reg_rdata*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_data
set_false_path -hold -from [get_clocks clk] -to $read_data

# Reset inputs

# Each reset pin gets a token arrival on the clock of its synchronizers, only
# so that the bounds below start from a timed point. That arrival counts the
# clock latency at the port registers (about 290 ps for clk), so it comes
# out of the bound. The token is a share of the bound in every mode: a share
# of the mode's period, as at 1.06 GHz, put 500 ps of the 800 ps bound into
# it in shift mode. rst_n keeps about 440 ps to its synchronizer, reg_rst_n
# about 670 ps.
source /opt/signoff/sdc.tcl
set reset_token [expr {0.05 * $crossing_bound}]
set_input_delay {*}[at_mean_arrival clk] -max $reset_token [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -max $reset_token [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]

# rst_n is asynchronous and enters the core through its reset synchronizer
set core_reset_sync [get_pins {u_core_reset_sync.u_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# reg_rst_n is asynchronous and has a reset synchronizer in each clock domain
set port_reset_sync [get_pins {u_reg_port.u_port_reset_sync.u_sync.first_stage*/D u_reg_port.u_port_reset_core_sync.u_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $port_reset_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_sync
