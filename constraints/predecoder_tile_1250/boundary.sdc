# Drivers and loads at the tile edge

# Every input is driven by a repeater of the top, and every output sees the
# top's first repeater behind about 20 um of wire. Timing views are written
# without this file, since their arcs must not count the outside driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
