# The period leaves the crossing path a positive setup slack below the goal
create_clock -name clk -period 190 [get_ports clk]
