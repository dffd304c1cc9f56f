# Drivers and loads at the die edge

# Every input, the clocks included, is driven by a repeater of the
# surrounding logic, and every output drives about 50 um of wire and a gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
