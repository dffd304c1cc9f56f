level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_note
predecoder_tile,synth-w128,synthesis,5.1,,,,,2972.5,a2f0e64 estimate with wire model
predecoder_tile,place-1,global placement,66.0,0.0,4.3,,,,3ddabed ideal clocks SS 5% derate
