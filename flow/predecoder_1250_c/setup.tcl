# Top of revision C of the 1.25 GHz grade: revision B's settings, spare
# plan and tiles, in a folder of its own

source flow/predecoder_1250_b/setup.tcl

set build build/predecoder_1250_c

# On revision B's settings the first layout of revision C left row groups of
# bands 1, 2 and 6 leading by up to 46.6 ps at SS after routing (45 ps
# allowed), 8.6 ps ahead of the 38 ps aimed at on placement estimates, while
# the least lead at FF was 5.8 ps (3 ps needed). The row taps aim 3 ps later.
set row_clock_lead 35
