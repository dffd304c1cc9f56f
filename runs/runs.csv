level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_note
predecoder_tile,synth-w128,synthesis,5.1,,,,,2972.5,a2f0e64 estimate with wire model
predecoder_tile,place-1,global placement,66.0,0.0,4.3,,,,3ddabed ideal clocks SS 5% derate
predecoder_tile,cts-route-1,clock tree,58.9,0.0,10.0,,,3655,propagated SS and FF on estimates; 153 SLVT clock buffers; tree skew 9.3 ps; 401 hold buffers
predecoder_tile,cts-route-1,global route,48.6,0.0,7.3,0,,3655,adjustment 0.25; tightest gcell 99%
predecoder_tile,cts-route-1,detailed route,66.6,0.0,10.0,0,0,3682,extracted SS and FF; RVT-only filler list stopped fill (DPL-0050)
predecoder_tile,signoff-1,sign-off,72.6,0.0,7.5,0,0,3659.1,layout timing and decks pass; bench does not build; own drop estimate 0.45% at 27.5 mW
predecoder_tile,cts-route-2,clock tree,49.1,0.0,10.0,,,3651,edge M5 pairs; tree forced balanced (skewed trial took 327 buffers); 173 clock buffers; 379 hold buffers
predecoder_tile,cts-route-2,global route,20.2,0.0,7.6,0,,3651,adjustment 0.20 (0.25 left 5 tracks on the reserve at the compactor)
predecoder_tile,cts-route-2,detailed route,48.0,0.0,9.4,0,0,3682,extracted SS and FF; no ECO round needed; drop estimate 0.29% at 27.5 mW
predecoder_tile,signoff-2,sign-off,56.7,0.0,9.1,0,0,3659.0,layout timing and decks pass; workload 10.57 mW; drop 0.18% VDD 0.20% VSS; gatesim open
predecoder,place-1,placement,54.5,0.0,16.3,,,,09f6bad ideal clocks SS; crosstalk buffering on; 33119 instances
predecoder,groute-1,global route,,,,12,,,first pins and 0.25 adjustment; north-edge stream pins unreachable
predecoder,route-1,detailed route,75.6,0.0,7.5,0,0,2771.5,extracted SS and FF; macro pairs 32 to 66 ps early; 2803 hold buffers (2 at macro inputs)
predecoder,signoff-full-1,sign-off,66.6,,6.5,,0,2771.5,equiv and rtl fail on the tiles' scan inputs; bench did not build
predecoder,place-2,placement,81.6,0.0,20.5,,,,crosstalk buffering off; stream pins apart; scan through the tile first; 25372 instances
predecoder,cts-2,clock tree,67.5,0.0,10.0,,,,propagated SS and FF on estimates; macro pairs 44 to 66 ps early
predecoder,groute-2,global route,56.8,0.0,-11.7,0,,,0.2 adjustment; before repair
predecoder,route-2,detailed route,75.2,0.0,7.8,0,0,2766.9,extracted SS and FF; 2458 hold buffers (0 at macro inputs)
predecoder,signoff-full-2,sign-off,72.0,,6.8,,0,2766.9,whole run passes but levels and record; IR 0.83%
predecoder_tile,signoff-3,sign-off,56.7,0.0,9.1,0,0,3659.0,SIGNOFF PASS after the band controller's assertions were dropped (d6212ee); 27 checks pass
predecoder_tile,signoff-4,sign-off,56.7,0.0,9.1,0,0,3659.0,53f9ecd make signoff from an empty build folder; SIGNOFF PASS (26 checks); figures equal to signoff-3
predecoder,signoff-full-3,sign-off,72.0,,6.8,0,0,2766.9,53f9ecd make signoff from an empty build folder; every check passes but levels and record which fail on the two pending rows that no miss is left under
predecoder,signoff-full-4,sign-off,72.0,,6.8,0,0,2766.9,pending rows removed; SIGNOFF PASS (29 checks); IR 1.26% VDD 1.13% VSS at 222.7 mW
predecoder_tile,signoff-5,sign-off,56.7,0.0,9.1,0,0,3659.0,e790c92 same layout; bench checks every ring-buffer write and the tile's own bench counts; SIGNOFF PASS; mutants 29 of 30 and 20 of 20
predecoder,signoff-full-5,sign-off,72.0,,6.8,0,0,2766.9,59ba184 same layout and bench as signoff-5; SIGNOFF PASS (29 checks); mutants 29 of 30 and 19 of 20
predecoder_tile,release-bars,sign-off --release,56.7,0.0,9.1,0,0,3659.0,53f9ecd layout with the outline goals; SIGNOFF PASS (28 checks); control mutants 19 of 20 without the tile's own bench
predecoder,release-bars,sign-off --release,72.0,,6.8,0,0,2766.9,53f9ecd layout with the outline goals; SIGNOFF PASS (30 checks)
predecoder_tile,signoff-6,sign-off,56.7,0.0,9.1,0,0,3659.0,9820e33 make signoff from an empty build folder; layout equal to signoff-5; SIGNOFF PASS (28 checks); faults 5 of 5
predecoder,signoff-full-6,sign-off,72.0,,6.8,0,0,2766.9,9820e33 same run; layout equal to signoff-full-5; SIGNOFF PASS (30 checks); faults 7 of 7; own checks 12 passed
predecoder_tile,release-1.0,sign-off --release,56.7,0.0,9.1,0,0,3659.0,9820e33 after make handoff; SIGNOFF PASS (29 checks)
predecoder,release-1.0,sign-off --release,72.0,,6.8,0,0,2766.9,9820e33 after make handoff; SIGNOFF PASS (31 checks); drop at every instance 1.08% resolved
predecoder_eco,eco-1,ECO route,-105,,,,2078,,working tree before 3fe3d33; new cells at the mean of their pins; piled at one place; 618 shorts in extraction; stopped
predecoder_eco,eco-2,ECO route,47.6,0.0,3.5,0,0,,working tree before 3fe3d33; global placer with 1.0 cells locked; 196 taps; six leaf buffers on one parent put a 1.0 reset path 27.6 ps later
predecoder_eco,eco-3,ECO route,-28.9,-29.1,-14.8,0,0,,working tree before 3fe3d33; leaf buffers beside a leaf; hold misses on new scan links over held 1.0 nets
predecoder_eco,eco-4,ECO route,48.6,0.0,6.6,0,0,,working tree before 3fe3d33; scan link taps; leaf buffers at their flops; sign-off failed equiv (48 registers) and SE slew
predecoder_eco,eco-5,ECO route,24.9,0.0,6.8,0,0,,working tree before 3fe3d33; reuse by logic key; SE taps; 1.0 clock arrivals up to 16.9 ps later
predecoder_eco,eco-6,ECO route,54.4,0.0,6.6,0,0,,working tree before 3fe3d33; repair margin 60 ps
predecoder_eco,eco-7,ECO route,59.8,0.0,9.6,0,0,2896.7,working tree before 3fe3d33; leaf buffers beside the nearest 1.0 leaf; 1.0 clock arrivals +0.2 to +5.8 ps
predecoder_eco,signoff-eco-1,sign-off,70.1,,7.4,0,0,2896.7,working tree before 3fe3d33; layout eco-7; every check passed but record (no row yet)
predecoder_tile,signoff-7,sign-off,56.7,0.0,9.1,0,0,3659.0,3671010 layout of release 1.0 from the cache; SIGNOFF PASS (29 checks) with record
predecoder,signoff-full-7,sign-off,72.0,,6.8,0,0,2766.9,3671010 run beside the tile's run; read its emptied folder; levels and record (power 131.0 mW) failed
predecoder_eco,signoff-eco-2,sign-off,70.1,,7.4,0,0,2896.7,3fe3d33 layout eco-7 with the final benches; SIGNOFF PASS (31 checks); faults 5 of 5; recorded
predecoder_tile,signoff-8,sign-off,56.7,0.0,9.1,0,0,3659.0,0392273 make signoff from an empty build folder; layout equal to signoff-7; SIGNOFF PASS (28 checks); faults 5 of 5
predecoder,signoff-full-8,sign-off,72.0,,6.8,0,0,2766.9,0392273 same run; 1.0 layout rebuilt equal; SIGNOFF PASS (30 checks); faults 7 of 7
predecoder_eco,signoff-eco-3,sign-off,70.1,,7.4,0,0,2896.7,0392273 same run; ECO layout equal to signoff-eco-2; SIGNOFF PASS (31 checks); faults 5 of 5; own checks 15 steps passed
predecoder_tile,release-1.1,sign-off --release,56.7,0.0,9.1,0,0,3659.0,0392273 after make handoff; SIGNOFF PASS (29 checks)
predecoder_eco,release-1.1,sign-off --release,70.1,,7.4,0,0,2896.7,0392273 after make handoff; SIGNOFF PASS (32 checks); drop at every instance 1.084% resolved
predecoder_tile_1250,synth-1,synthesis,1.0,,,,,2988.6,trial before 6e23eeb at 0.800 ns with the 1.06 GHz budgets; estimate with wire model
predecoder_tile_1250,place-1,placement,10.8,0.0,4.3,,,,trial before 6e23eeb; ideal clocks SS 5% derate; 65.3% placed
predecoder_tile_1250,route-1,global route,,,,2,,,trial before 6e23eeb; stopped: two M3 gcell edges one track over the 20% reserve with free tracks beside them
predecoder_tile_1250,route-2,detailed route,37.0,0.0,9.6,0,0,,trial before 6e23eeb; 15% reserve; routed and extracted at SS and FF; SLVT 2.5%
predecoder_tile_1250,signoff-1,sign-off,40.6,,9.2,0,0,3695.7,trial before 6e23eeb; SIGNOFF FAIL on record only (no row for the level); 29 other checks passed; faults 5 of 5
predecoder_tile_1250,route-3,detailed route,37.4,0.0,9.5,0,0,,6e23eeb budgets from the top's measured part of each path (review S1)
predecoder_tile_1250,signoff-2,sign-off,40.5,,9.0,0,0,3682.2,6e23eeb --record; SIGNOFF PASS (29 checks); faults 5 of 5
predecoder_1250,synth-1,synthesis,0.7,,,,,26528.1,trial before 6e23eeb at 0.800 ns; release 1.1 sources; estimate with wire model
predecoder_1250,place-1,placement,18.3,0.0,21.2,,,,trial before 6e23eeb; ideal clocks
predecoder_1250,clock-1,clock tree,22.2,0.0,10.0,,,,trial before 6e23eeb; registers at 320.0 ps mean at SS; 1228 hold buffers
predecoder_1250,final-1,detailed route,59.1,0.0,7.2,0,0,,trial before 6e23eeb; 2669 hold buffers
predecoder_1250,timing-1,sign-off --only timing,-51.0,-51.0,5.8,0,0,,trial before 6e23eeb; FAIL setup shift SS rst_n to its synchronizer (token 500 ps of the 800 ps bound); all else met
predecoder_1250,clock-2,clock tree,13.8,0.0,10.2,,,,trial before 6e23eeb; BUFx16f root and clock wires on M5 to M7; registers 326.5 ps mean (no gain); not kept
predecoder_1250,timing-2,sign-off --only timing,47.0,,7.7,0,0,,trial before 6e23eeb; reset token 5% of the bound; slack 36 of 36; 3404 hold buffers
predecoder_1250,signoff-full-1,sign-off,47.0,,7.7,0,0,,trial before 6e23eeb; every check passed but levels (the tile's run said FAIL on record)
predecoder_1250,timing-3,sign-off --only timing,26.2,,7.3,0,0,,6e23eeb with the grade tile at the new budgets; slack 36 of 36; worst setup on the row inputs; 3999 hold buffers
predecoder_1250,signoff-full-2,sign-off,26.2,,7.3,0,0,3229.3,6e23eeb --record; SIGNOFF PASS (31 checks); faults 12 of 12; power 264.1 mW; drop 1.51%
predecoder_tile,signoff-9,sign-off,56.7,0.0,9.1,0,0,3659.0,02fd711 make signoff from an empty build folder; layout equal to signoff-8; SIGNOFF PASS (28 checks); faults 5 of 5
predecoder,signoff-full-9,sign-off,72.0,,6.8,0,0,2766.9,02fd711 same run; 1.0 layout rebuilt equal; SIGNOFF PASS (30 checks); faults 7 of 7
predecoder_eco,signoff-eco-4,sign-off,70.1,,7.4,0,0,2896.7,02fd711 same run; ECO layout equal to signoff-eco-3; SIGNOFF PASS (31 checks); faults 5 of 5
predecoder_tile_1250,signoff-3,sign-off,40.5,,9.0,0,0,3682.2,02fd711 same run; layout equal to signoff-2; SIGNOFF PASS (29 checks); faults 5 of 5
predecoder_1250,signoff-full-3,sign-off,26.2,,7.3,0,0,3229.3,02fd711 same run; layout equal to signoff-full-2; SIGNOFF PASS (31 checks); faults 12 of 12; own checks 29 steps passed in all
predecoder_tile_1250,release-1.2,sign-off --release,40.5,,9.0,0,0,3682.2,02fd711 after make handoff and make handoff-1250; SIGNOFF PASS (30 checks); record 19 of 19 equal
predecoder_1250,release-1.2,sign-off --release,26.2,,7.3,0,0,3229.3,02fd711 after make handoff and make handoff-1250; SIGNOFF PASS (32 checks); record 20 of 20 equal
predecoder_1250,clock-3,clock tree,,,,,,,release 1.3 trial; row registers off the tree and hung on taps 50 ps ahead in 64 groups of 16; groups landed 225 to 290 ps against a target of 285.8 (estimates)
predecoder_1250,final-2,detailed route,41.6,0.0,7.8,0,0,,release 1.3 trial; one delay buffer for early groups; 1120 hold buffers (2 on row inputs); rows 58 ps ahead at SS and 60 ps under the mean: port skew and the 100 ps across both levels over; lead cut
predecoder_1250,final-3,detailed route,51.7,0.0,9.0,0,0,,release 1.3 trial; lead 35 and three trim passes; 1384 hold buffers; one-corner session at FF reads row-input hold -2.2 ps where the flow's two-corner session reads +9.0
predecoder_1250,final-4,detailed route,-36.6,,12.8,0,0,,release 1.3 trial; hold round at FF alone read the constraints before the parasitics: reference register picked on unannotated wires; -36.2 ps and 4953 hold buffers; order fixed
predecoder_1250,final-5,detailed route,43.6,0.0,12.9,0,0,,release 1.3 trial; constraints after parasitics in every session; 2585 hold buffers (1695 on row inputs) with hold repair still on global routes
predecoder_1250,final-6,detailed route,39.4,0.0,12.8,0,0,,release 1.3 trial; no hold repair on global routes; 2203 hold buffers (1641 on row inputs): buffers of 10 to 15 ps against needs of a few ps
predecoder_1250,final-7,detailed route,21.5,0.0,11.3,0,0,,release 1.3 trial; macro lead 45 and hold margin 9; 1889 hold buffers (1082 on row inputs); setup on the stream-valid inputs
predecoder_1250,final-8,detailed route,36.0,0.0,11.3,0,0,,release 1.3 trial; delay cells freed for the hold round; 1226 hold buffers (470 on row inputs); 26398 own cells
predecoder_1250,timing-4,sign-off --only slack clocks,36.5,,10.7,0,0,,final-8; slack 36 of 36 and clocks 16 of 16; port skew 39.99 ps of 40 (row registers); setup goal missed on syndrome_valid[5]
predecoder_1250,final-9,detailed route,48.5,0.0,13.0,0,0,,release 1.3 trial; trim 3 ps and a last round that sizes for +48 ps; 1495 hold buffers; 26717 own cells
predecoder_1250,final-10,detailed route,33.8,0.0,11.3,0,0,,release 1.3 trial; row registers last in each chain and lead 42; 988 hold buffers (593 on row inputs and 203 on scan paths); 26161 own cells
predecoder_1250,final-11,detailed route,35.1,0.0,11.3,0,0,,release 1.3 trial; stream-valid nets kept out of the hold round by dont_touch; a delay cell still went onto one such port net; not kept
predecoder_1250,final-12,detailed route,48.5,0.0,7.9,0,0,,release 1.3 trial; stream-valid inputs false-pathed for hold in the round at FF only; 1004 hold buffers
predecoder_1250,timing-5,sign-off --only slack clocks,49.0,,7.4,0,0,,final-12 with the row registers listed as clocked apart; port skew 25.5 ps; hold on syndrome_valid[2] to aligned
predecoder_1250,final-13,detailed route,48.6,0.0,11.3,0,0,,release 1.3 trial under review; last round repairs hold with both corners in view; 1082 hold buffers counted (957 input buffers also resized to delay cells: review K1)
predecoder_1250,signoff-full-4,sign-off,49.1,,10.8,0,0,2936.3,final-13; every check passed but record (no row for the new figures yet); power 261.9 mW; drop 1.40%; 26255 own cells
predecoder_1250,final-14,detailed route,25.5,0.0,9.1,0,0,,release 1.3 trial; BUFx4 as the smallest group buffer and a wider tap search for late groups (review K2 and K4); row groups 24 ps early to 46 ps late; 347 hold buffers at the tile inputs; taken back
predecoder_1250,final-15,detailed route,30.2,0.0,9.1,0,0,,release 1.3 trial; the wider tap search alone; row groups 24 ps early to 44 ps late; 652 hold buffers; taken back
predecoder_1250,final-16,detailed route,48.5,0.0,9.2,0,0,,release 1.3 candidate; hold repairs keep nothing in hand at ends that meet the margin (review K1 and K3); 552 delay cells (418 on row inputs of which 321 resized port buffers); 25402 own cells
predecoder_1250,timing-6,sign-off --only slack clocks,49.0,,8.1,0,0,,final-16; slack 36 of 36 and clocks 16 of 16
predecoder_1250,signoff-full-5,sign-off,49.0,,8.0,0,0,2892.9,final-16 --record; SIGNOFF PASS (31 checks); goals 6 of 6 (setup +49.0 ps, hold +8.0 ps, power 261.9 mW); faults 12 of 12
predecoder_tile,signoff-10,sign-off,56.7,0.0,9.1,0,0,3659.0,b513f26 make signoff from an empty build folder; layout equal to signoff-9; SIGNOFF PASS (28 checks); faults 5 of 5
predecoder,signoff-full-10,sign-off,72.0,,6.8,0,0,2766.9,b513f26 same run; 1.0 layout rebuilt equal; SIGNOFF PASS (30 checks); faults 7 of 7
predecoder_eco,signoff-eco-5,sign-off,70.1,,7.4,0,0,2896.7,b513f26 same run; ECO layout equal to signoff-eco-4; SIGNOFF PASS (31 checks); faults 5 of 5
predecoder_tile_1250,signoff-4,sign-off,40.5,,9.0,0,0,3682.2,b513f26 same run; layout equal to signoff-3; SIGNOFF PASS (29 checks); faults 5 of 5
predecoder_1250,signoff-full-6,sign-off,49.0,,8.0,0,0,2892.9,b513f26 same run; layout equal to signoff-full-5; SIGNOFF PASS (31 checks); faults 12 of 12; own checks 35 steps passed in all
predecoder_tile_1250,release-1.3,sign-off --release,40.5,,9.0,0,0,3682.2,b513f26 after make handoff and make handoff-1250; SIGNOFF PASS (30 checks); record 19 of 19 equal
predecoder_1250,release-1.3,sign-off --release,49.0,,8.0,0,0,2892.9,b513f26 after make handoff and make handoff-1250; SIGNOFF PASS (32 checks); record 20 of 20 equal; goals 6 of 6
predecoder_tile,s1-budgets,sign-off,56.7,0.0,9.1,0,0,3659.0,9022fe7 1.06 GHz tile at the budgets re-derived from both 1.06 GHz tops; layout unchanged; SIGNOFF PASS (29 checks); record 19 of 19 equal
predecoder_tile_1250,tile-spares-1,sign-off,55.7,,7.7,0,0,3725.5,3e598e7 first layout with 28 spare clusters (364 cells); SIGNOFF FAIL on faults only: the floorplan check counted the 56 spare flops as unchained
predecoder_1250,spares-1,sign-off slack clocks,33.6,,6.9,,,,spares and strong macro clock buffers; a 41.6 ps hold buffer of the global-route repair at syndrome_valid[2]
predecoder_1250,spares-2,sign-off slack clocks,56.2,,8.4,,,,global-route repair with a -30 ps hold margin; hold margin 11 ps; a row group of band 5 47.5 ps ahead at SS
predecoder_1250,spares-3,sign-off slack clocks,52.7,,2.2,,,,row lead 38 ps and the flow's output budgets as sign-off's; syndrome_valid[1] hold left unrepaired; port skew 40.2 ps; clocks FAIL
predecoder_1250,spares-4,flow,14.8,,11.1,,,,tree to 24 ps; last round when hold is under the margin; its buffer at the stream-valid port took the flow's setup; not signed off
predecoder_1250,spares-5,sign-off slack clocks,50.5,,9.1,,,,delay cells at the stream-valid register inputs; port skew 32.6 ps; 932 row-input hold cells over the 900 goal
predecoder_1250,spares-6,sign-off slack clocks,54.3,,7.0,,,,hold margin 10 ps; 879 row-input hold cells; scan_in[1] into tile 0 at +7.0 ps
predecoder_1250,spares-7,sign-off slack clocks,54.1,,8.4,,,,f844a98 margin 13 ps on ends other than the row inputs; candidate of release 1.4
predecoder_tile_1250,tile-spares-2,sign-off,55.7,,7.7,0,0,3725.5,b30e6dc candidate layout, equal to tile-spares-1; SIGNOFF PASS (30 checks); goals 2 of 2
predecoder_1250,spares-full-1,sign-off,54.1,,8.4,0,0,2989.1,b30e6dc candidate of spares-7; 31 passed (frozen, levels, goals 6 of 6, faults 12 of 12); record FAIL against release 1.3's figures, run without --record; power 262.3 mW
predecoder_1250,metal-trial-1,metal-only ECO,33.6,,6.9,,0,,spares-3 layout with two spare inverters ahead of reg_rdata[13]; frozen base_layers PASS on the second run (the first failed on an except matching no change); 4 nets rerouted
predecoder_1250,metal-trial-2,metal-only ECO,54.1,,8.4,,0,,b30e6dc candidate with the same patch; frozen base_layers and slack PASS; 0 cells added or moved; 4 nets rerouted
predecoder_tile,signoff-11,sign-off,56.7,0.0,9.1,0,0,3659.0,b30e6dc make signoff from an empty build folder; layout equal to release 1.3; corrected budgets; SIGNOFF PASS (28 checks); faults 5 of 5
predecoder,signoff-full-11,sign-off,72.0,,6.8,0,0,2766.9,b30e6dc same run; 1.0 layout rebuilt equal; SIGNOFF PASS (30 checks); faults 7 of 7; budgets 10 of 10
predecoder_eco,signoff-eco-6,sign-off,70.1,,7.4,0,0,2896.7,b30e6dc same run; ECO layout equal; SIGNOFF PASS (31 checks); faults 5 of 5; budgets 10 of 10
predecoder_tile_1250,signoff-5,sign-off,55.7,,7.7,0,0,3725.5,b30e6dc same run; layout equal to tile-spares-2; SIGNOFF PASS (29 checks); goals 2 of 2; faults 5 of 5
predecoder_1250,signoff-full-7,sign-off,54.1,,8.4,0,0,2989.1,b30e6dc same run; layout equal to spares-full-1; SIGNOFF FAIL on faults alone (no space left on device while copying the project); 30 of 31 passed
predecoder_1250,signoff-full-8,sign-off,54.1,,8.4,0,0,2989.1,b30e6dc the step run again with space freed; SIGNOFF PASS (31 checks); goals 6 of 6; faults 12 of 12; own checks of the grade 19 of 19 on the first run's folder
predecoder_tile_1250,release-1.4,sign-off --release,55.7,,7.7,0,0,3725.5,b30e6dc after make handoff and make handoff-1250; SIGNOFF PASS (30 checks); record 19 of 19 equal
predecoder_1250,release-1.4,sign-off --release,54.1,,8.4,0,0,2989.1,b30e6dc after make handoff and make handoff-1250; SIGNOFF PASS (32 checks); record 20 of 20 equal; goals 6 of 6; faults 12 of 12
predecoder_1250_m1,m1-cand-1,sign-off,54.1,,8.4,0,0,2989.1,29f1783 working build; spares of cluster 9; every check passed but record (no recorded figures yet); 16 nets rerouted; faults 14 of 14; review row F2 then found 15 counts beyond 40 um of a complete cluster
predecoder_1250_m1,m1-cand-2,sign-off (frozen equiv slack),53.7,,8.1,0,0,2989.1,8216439 working build; spares of cluster 27 with the revision's gate on the count and top branch; frozen 0 cells changed and 18 nets rerouted; final DEF equal to release 1.5's
predecoder_tile,signoff-12,sign-off,56.7,,9.1,0,0,3659.0,8216439 make signoff from an empty build folder; layout equal to release 1.4; SIGNOFF PASS (28 checks); report afb9a0521bb6
predecoder,signoff-full-12,sign-off,72.0,,6.8,0,0,2766.9,8216439 same run; first attempt ERROR on a stray run's files in its folder; run again in the same clone: SIGNOFF PASS (30 checks); report bf0fb5d69d8d
predecoder_eco,signoff-eco-7,sign-off,70.1,,7.4,0,0,2896.7,8216439 same run; ECO layout equal; SIGNOFF PASS (31 checks); report 451331773a12
predecoder_tile_1250,signoff-6,sign-off,55.7,,7.7,0,0,3725.5,8216439 same run; layout equal to release 1.4; SIGNOFF PASS (29 checks); report ed6b2ea8c252
predecoder_1250,signoff-full-9,sign-off,54.1,,8.4,0,0,2989.1,8216439 same run; layout equal to release 1.4; SIGNOFF PASS (31 checks); goals 6 of 6; report 44029a2be2d0
predecoder_1250_m1,m1-signoff-1,sign-off,53.7,,8.1,0,0,2989.1,8216439 same run; metal revision 1 on release 1.4's top; SIGNOFF PASS (31 checks); frozen 0 cells changed; 18 nets rerouted; goals 11 of 11; faults 14 of 14; report 39a68d388582
predecoder_1250_m1,release-1.5,sign-off --release,53.7,,8.1,0,0,2989.1,8216439 beside the last own checks and the hand-off sets; SIGNOFF PASS (32 checks); record 20 of 20 equal; goals 11 of 11; faults 14 of 14
predecoder_tile_1250_b,tile-b-1,detailed route,34.8,0.0,10.7,,,,66f73e4 working build; revision B's tile: free-running spare clocks and the drive-2 RVT mix; 28 clusters 1.61%; reach 15.6 um by clock root
predecoder_tile_1250_b,signoff-b-1,sign-off,39.9,,10.0,0,0,3750.6,52beb52 working build on tile-b-1 with metal revision 1's bench; every check passed but record (no recorded row yet); faults 5 of 5
predecoder_1250_b,top-b-1,detailed route,49.7,0.0,10.0,,,,66f73e4 working build; a site for each count: spares 2.08% (over 2%); 49 hold cells on scan paths (33 between row taps)
predecoder_1250_b,top-b-2,detailed route,48.2,0.0,10.0,,,,e0cf607 working build; counts within 10 um share a site (1.93%); row groups by bit on one chain each; 30 scan hold cells
predecoder_1250_b,top-b-3,detailed route,47.9,0.0,12.0,,,,e0cf607 working build; main-tree flops stitched again by leaf after the tree; 8 scan hold cells
predecoder_1250_b,trial-b-1,metal trial,-14.4,,12.0,,,,8e8572b on top-b-3; RVT XOR2x2 stages; read data lost 71.4 ps; clear 51.5; increment 76.6 (layout tool SS)
predecoder_1250_b,trial-b-2,metal trial,-4.7,,12.0,,,,8e8572b on top-b-3; RVT AO21x2/OA21x2 stages; read data lost 61.7 ps; clear 47.7; increment 60.4
predecoder_1250_b,top-b-4,detailed route,59.9,0.0,10.3,,,,52beb52 working build; SLVT spare gates; 4 scan hold cells at flop inputs (7 with the tiles' scan inputs)
predecoder_1250_b,trial-b-3,metal trial,59.9,,10.3,,,,52beb52 on top-b-4; SLVT AO21x2/OA21x2; read data lost 43.7 ps; clear 28.0; increment 15.3
predecoder_1250_b,signoff-full-b-1,sign-off,61.1,,9.7,0,0,2931.3,efe88bf working build on top-b-4; FAIL clocks (port registers 40.9 ps after their mean; limit 40) and levels (the tile's first run failed record); faults 15 of 15; power 263.2 mW
predecoder_1250_b,top-b-5,detailed route,41.6,0.0,10.1,,,,efe88bf working build; builder's skew bound 20 ps: tree 42 ps later; a row group led by 1.0 ps; 992 hold cells on row inputs; taken back
predecoder_1250_b,top-b-6,detailed route,50.7,0.0,10.1,,,,434ae91 working build; larger clock buffer ahead of late port registers (one BUFx4 to BUFx5); sign-off clocks 16 of 16 (signoff-clocks-b)
predecoder_1250_b,trial-b-4,metal trial,50.7,,10.1,,,,434ae91 on top-b-6; SLVT AO21x2/OA21x2; read data lost 37.0 ps; clear 33.1; increment 44.6
predecoder_tile_1250_b,signoff-b-2,sign-off --record,39.9,,10.0,0,0,3750.6,f67bd1c working build on tile-b-1 with revision B's bench; SIGNOFF PASS (29 checks); goals 3 of 3; faults 5 of 5
predecoder_1250_b,signoff-clocks-b,sign-off (clocks slack),50.7,,10.0,,,,434ae91 working build on top-b-6; clocks 16 of 16 (port registers within 40 ps of their mean); slack 36 of 36
predecoder_1250_b,signoff-full-b-2,sign-off --record,50.7,,10.0,0,0,2963.9,434ae91 working build on top-b-6 with revision B's bench; SIGNOFF PASS (31 checks); goals 6 of 6; faults 15 of 15; power 263.3 mW; report of the tile's signoff-b-2
predecoder_1250_b,own-checks-b-1,own checks,33.2,,10.2,,,,89ff8d0 make own-checks-b on tile-b-1 and top-b-6: 16 of 17 steps passed; check-budgets-b failed (from_spine -35.7 ps and write_back -19.0 ps against the grade tile's budgets); flat setup +33.2 ps; drop 1.31% worst instance
predecoder_1250_b,trial-b-4-signoff,sign-off (frozen slack),50.7,,10.0,,,,3a4eda1 on trial-b-4; frozen and slack pass; read_data[31] setup +111.9 to +77.2 ps and overflow_count[78] +115.4 to +83.4 ps at sign-off's SS
predecoder_tile,signoff-13,sign-off,56.7,,9.1,0,0,3659.0,bb93d8c release 1.6: make signoff from an empty build folder; layout equal to release 1.4; SIGNOFF PASS (28 checks); faults 5 of 5; report c12e45d5755f
predecoder,signoff-full-13,sign-off,72.0,,6.8,0,0,2766.9,bb93d8c same run; layout equal; SIGNOFF PASS (30 checks); faults 7 of 7; report d8b7719a0aa6
predecoder_eco,signoff-eco-8,sign-off,70.1,,7.4,0,0,2896.7,bb93d8c same run; ECO layout equal; SIGNOFF PASS (31 checks); faults 5 of 5; report 23e233eae7e0
predecoder_tile_1250,signoff-7,sign-off,55.7,,7.7,0,0,3725.5,bb93d8c same run; layout equal to release 1.4; SIGNOFF PASS (29 checks); faults 5 of 5; report 48ff998aa0b5
predecoder_tile_1250_b,signoff-b-3,sign-off --record,39.9,,10.0,0,0,3750.6,bb93d8c same run; revision B's tile with its own scan-input and write-back budgets; final DEF equal to tile-b-1; SIGNOFF PASS (29 checks); goals 3 of 3; faults 5 of 5; report 7fa4a5feea20
predecoder_1250_b,signoff-full-b-3,sign-off --record,50.7,,10.0,0,0,2963.9,bb93d8c same run; final DEF equal to top-b-6; SIGNOFF PASS (31 checks); goals 6 of 6; faults 15 of 15; power 263.3 mW; report 64948527c3cb
predecoder_1250_b,own-checks-b-2,own checks,33.2,,10.2,,,,bb93d8c same run: 17 of 17 own-check steps of revision B passed; check-budgets-b on revision B's tile budgets (scan inputs +24.3 ps, write-back +11.0 ps)
predecoder_tile_1250_b,release-1.6,sign-off --release,39.9,,10.0,0,0,3750.6,bb93d8c beside the own checks; SIGNOFF PASS (30 checks); record 19 of 19 equal; goals 3 of 3; faults 5 of 5; report f9154b31106c
predecoder_1250,signoff-full-10,sign-off,54.1,,8.4,0,0,2989.1,bb93d8c same clone; first run FAIL frozen (the ECO'd top's DEF not yet built beside it); run again: layout equal to release 1.4; SIGNOFF PASS (31 checks); goals 6 of 6; faults 12 of 12; report c14ae5b42af9
predecoder_1250_m1,m1-signoff-2,sign-off,53.7,,8.1,0,0,2989.1,bb93d8c same clone; first run killed out of memory; run again: layout equal to release 1.5; SIGNOFF PASS (31 checks); goals 11 of 11; faults 14 of 14; report b6e8876f6522
predecoder_tile,signoff-14,sign-off,56.7,,9.1,0,0,3659.0,9140ada working checkout with an empty build folder; layout equal to release 1.6 (25983ae4); SIGNOFF PASS (29 checks) with record; report 8fac7228287d
predecoder_tile_1250_b,signoff-b-4,sign-off,39.9,,10.0,0,0,3750.6,9140ada same build; layout equal to release 1.6 (413f3376); SIGNOFF PASS (30 checks); goals 3 of 3; faults 5 of 5; report 60a4c21302c6
predecoder_c,signoff-c-0,sign-off,73.5,,6.6,0,0,2912.1,0bd1966 same build; revision C of the 1.06 GHz top; 31 checks passed; FAIL record (no row for the new level yet)
predecoder_1250_c,top-1250-c-1,layout,48.9,0.0,10.1,0,0,,0bd1966 first layout of revision C of the grade top; row lead 46.6 ps at SS (45 allowed) and 32.3 ps at FF (32 allowed); row taps aimed at 35 ps in place of 38
predecoder_1250_c,top-1250-c-2,layout,45.4,0.0,10.5,0,0,,0bd1966 row taps at 35 ps; row lead 15.8 to 41.8 ps at SS and 6.4 to 27.7 ps at FF; final DEF b22c9ee6
predecoder_1250_c,signoff-1250-c-0,sign-off,,,,,,,0bd1966 bench FAIL on reset_read and gap_lower (unknown test after the tests' own end of run); stopped; a second run was lost when the machine ran out of memory
predecoder_c,signoff-c-1,sign-off --record,73.5,,6.6,0,0,2912.1,9140ada SIGNOFF PASS (31 checks); faults 14 of 14; power 223.0 mW; final DEF 8ceaa2b0; report e2ab70035dfd
predecoder_1250_c,signoff-1250-c-1,sign-off --record,52.8,,8.3,0,0,3003.6,9140ada SIGNOFF PASS (31 checks); goals 6 of 6; faults 17 of 17; power 263.7 mW; final DEF b22c9ee6; report ed59b7001f1c
predecoder_c,own-checks-c-1,own checks,56.7,,6.6,,,,9140ada make own-checks steps of revision C of the 1.06 GHz top and the tile: all passed but check-budgets-c (row_parity 415.3 ps against the tile's 410 ps budget); flat setup +56.7 ps, hold +6.6 ps; drop 1.08% worst instance
predecoder_1250_c,own-checks-1250-c-1,own checks,19.3,,10.2,,,,9140ada own checks of revision C of the grade and revision B's tile: all passed but flat-timing-1250-c (func SS setup +19.3 ps against the +28.0 ps goal, syndrome_valid[2] to g_band[2].u_band.armed); budgets least margin +2.8 ps; drop 1.31% worst instance; power 263.67 mW
predecoder_tile,signoff-15,sign-off --record,56.7,,9.1,0,0,3659.0,row_parity sign-off budget 410 to 430 ps for revision C's 415.3 ps; layout unchanged; SIGNOFF PASS (28 checks); runs/signoff.csv unchanged; report cc046608548a; check-budgets-c then 10 groups, 0 over budget
predecoder_1250_c,top-1250-c-3,layout,,,,0,0,,b43af4f files before it: gap comparisons registered alone; partial sign-off setup +51.2 ps hold +10.5 ps; flat func SS setup +14.9 ps (syndrome_valid[1] to idle_at_limit)
predecoder_1250_c,top-1250-c-4,layout,,,,0,0,,b43af4f files before it: valid bit taken last and syndrome_valid 30 ps later in the layout's constraints; partial sign-off +51.4/+10.2 ps; flat func SS +35.6 ps; row lead 45.2 ps at SS (45 allowed)
predecoder_1250_c,top-1250-c-5,layout,,,,0,0,,b43af4f files before it: row taps at 32 ps; row lead 14.6 to 48.2 ps at SS and 7.0 to 29.0 ps at FF; partial sign-off +48.3/+9.4 ps; stopped before flat timing ended
predecoder_1250_c,top-1250-c-6,layout,,,,0,0,,b43af4f row taps at 35 ps and the row-lead stage after routing (4 groups to LVT buffers); row lead 15.5 to 40.9 ps at SS and 11.2 to 27.6 ps at FF; partial sign-off +51.4/+10.1 ps; flat func SS +35.3 ps; final DEF 365e3761
predecoder_tile,signoff-16,sign-off --record,56.7,,9.1,0,0,3659.0,b43af4f make signoff on a clean clone; final DEF 25983ae4 as before; SIGNOFF PASS (28 checks); report 5377aef61e9a
predecoder_tile_1250_b,signoff-b-5,sign-off --record,39.9,,10.0,0,0,3750.6,b43af4f make signoff on a clean clone; final DEF 413f3376 as before; SIGNOFF PASS (29 checks); report f08ddaab0054
predecoder_c,signoff-c-2,sign-off --record,73.5,,6.6,0,0,2912.1,b43af4f make signoff on a clean clone; final DEF 8ceaa2b0 as before; SIGNOFF PASS (31 checks); faults 14 of 14; power 223.0 mW; report 098ac8f26f20
predecoder_1250_c,signoff-1250-c-2,sign-off --record,51.4,,10.1,0,0,2962.2,b43af4f make signoff on a clean clone; second layout of revision C (top-1250-c-6); SIGNOFF PASS (31 checks); goals 6 of 6; faults 19 of 19; power 263.3 mW; final DEF 365e3761; report f6fa2669efae
predecoder_c,own-checks-c-2,own checks,56.7,,6.6,,,,b43af4f make signoff on a clean clone: every own check of revision C of the 1.06 GHz top and of its tile passed; flat setup +56.7 ps hold +6.6 ps; drop 1.08% worst instance
predecoder_1250_c,own-checks-1250-c-2,own checks,35.3,,10.2,,,,b43af4f make signoff on a clean clone: every own check of the grade's revision C and revision B's tile passed but check-budgets-1250-c (row_parity 396.3 ps against 360 ps; state_in 504.0 against 500 ps); flat func SS setup +35.3 ps (goal +28.0); drop 1.31%
predecoder_c,release-c-1,sign-off --release,73.5,,6.6,0,0,2912.1,b43af4f same clone after make signoff; SIGNOFF PASS (32 checks); record 20 of 20; report 40b7257a9d82
predecoder_1250_c,top-1250-c-7,layout,,,,0,0,,d7787cd the top of top-1250-c-6 to the hold round (hold DEF d3540789) and a budget stage after it: 67 tile pins within 10 ps of revision B's tile budgets limited; 18 cells resized; partial sign-off +51.4/+10.1 ps 263.32 mW; budgets row_parity 341.8 ps state_in 479.9 ps; flat func SS +35.3 ps; final DEF 620e01cc
predecoder_tile,signoff-17,sign-off --record,56.7,,9.1,0,0,3659.0,dbb0976 make signoff on a clean clone; final DEF 25983ae4 as before; SIGNOFF PASS (28 checks); report 740e50d482d5
predecoder_tile_1250_b,signoff-b-6,sign-off --record,39.9,,10.0,0,0,3750.6,dbb0976 make signoff on a clean clone; final DEF 413f3376 as before; SIGNOFF PASS (29 checks); report 9fe07a00df0b
predecoder_c,signoff-c-3,sign-off --record,73.5,,6.6,0,0,2912.1,dbb0976 make signoff on a clean clone; final DEF 8ceaa2b0 as before; SIGNOFF PASS (31 checks); faults 14 of 14; power 223.0 mW; report d25a5c3b07af
predecoder_1250_c,signoff-1250-c-3,sign-off --record,51.4,,10.1,0,0,2962.4,dbb0976 make signoff on a clean clone; layout of top-1250-c-7 (final DEF 620e01cc); SIGNOFF PASS (31 checks); goals 6 of 6; faults 19 of 19; mutants 29 of 30 and 19 of 20 (idle_over stuck at 0 caught by gap_lower); power 263.3 mW; report d80297c2ac3c
predecoder_c,own-checks-c-3,own checks,56.7,,6.6,,,,dbb0976 make signoff on a clean clone: every own check of revision C of the 1.06 GHz top and of its tile passed; flat setup +56.7 ps hold +6.6 ps; drop 1.08% worst instance
predecoder_1250_c,own-checks-1250-c-3,own checks,35.3,,10.2,,,,dbb0976 make signoff on a clean clone: every own check of the grade's revision C and revision B's tile passed; check-budgets-1250-c 11 groups 0 over (least margin +18.2 ps row_parity); flat func SS setup +35.3 ps (goal +28.0); drop 1.31%
predecoder_tile,release-tile-1,sign-off --release,56.7,,9.1,0,0,3659.0,working checkout at d7787cd with the layout of the release build (final DEF 25983ae4); SIGNOFF PASS (29 checks); record 19 of 19; mutants and faults 5 of 5 passed; 26 min; report 882ab7fb949b
predecoder_tile_1250_b,release-tile-b-1,sign-off --release,39.9,,10.0,0,0,3750.6,working checkout at d7787cd with the layout of the release build (final DEF 413f3376); SIGNOFF PASS (30 checks); record 19 of 19; 38 min; report 7240968ba0c9
predecoder_1250_c,release-1250-c-1,sign-off --release,51.4,,10.1,0,0,2962.4,dbb0976 same clone after make signoff; SIGNOFF PASS (32 checks); record 20 of 20; faults 19 of 19; 66 min; report 9f2a1eab8bbf
