# Metal revision 1 of the grade's top: the grade top's settings on the
# revision's own folder

source flow/predecoder_1250/setup.tcl

set build build/predecoder_1250_m1
