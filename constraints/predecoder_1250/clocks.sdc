# Clocks of the top (ps, fF)

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ring-buffer macros have a typical view only, so their delays get twice
# the margin of the cells, and their setup and hold times grow by as much.
set ring_buffer [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $ring_buffer
set_timing_derate -late -cell_delay 1.10 $ring_buffer
set_timing_derate -early -cell_check 1.10 $ring_buffer
set_timing_derate -late -cell_check 1.10 $ring_buffer
