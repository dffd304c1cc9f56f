# Layout constraints of revision C of the grade's top: the grade's, with
# the stream valid inputs taken 30 ps later.
#
# Flat timing across both levels counts the stream budgets from the mean
# clock arrival of all registers, the tiles' among them. On revision C's
# layouts that mean lay 30 ps later than the top's own at SS (314.6 against
# 284.4 ps), and syndrome_valid is the one stream input with logic ahead of
# its registers, so the repair here keeps the margin that flat timing reads.
# Sign-off times the top with the grade's own constraints.

source [file join [file dirname [info script]] .. predecoder_1250 flow.sdc]

set_input_delay {*}[at_mean_arrival clk] -max [expr {420 + 30}] [get_ports syndrome_valid*]
