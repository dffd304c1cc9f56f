# Top hold of revision C: the grade top's steps on revision C's settings,
# from the routed top with its row groups' clocks trimmed

source [file join [file dirname [info script]] setup.tcl]
run_stage_after_lead flow/predecoder_1250/hold.tcl
