run,commit,stage,mode,wns_ps,tns_ns,hold_wns_ps,overflow,drc,utilization,cell_area_um2,instances,notes
synth-depth,3154f64,synth,,,,,,,,8784,68704,COALESCE_DEPTH 2; 11116 flops; SLVT 14.3%
synth-depth,3154f64,synth,,,,,,,,10093,78868,COALESCE_DEPTH 4; 12940 flops; SLVT 15.2%
synth-depth,3154f64,synth,,,,,,,,13701,105632,COALESCE_DEPTH 8; 17654 flops; SLVT 17.2%
place-first,3154f64,place,func,-381.9,-457.8,-7.0,,,57.0,11698,82281,COALESCE_DEPTH 4; repair with the func SDC only; ideal clocks
place-first,3154f64,place,mbist,-3780.5,-2237.4,-7.0,,,57.0,11698,82281,COALESCE_DEPTH 4; merged collar data register drove 517 pins
place-first,62cf84b,place,func,-161.9,-136.5,-7.0,,,52.9,11432,76696,COALESCE_DEPTH 4; repair_design in both modes; IR 1.91% VDD 2.20% VSS
place-first,62cf84b,place,mbist,-161.9,-132.1,-7.0,,,52.9,11432,76696,COALESCE_DEPTH 4; repair_design in both modes
place-depth2,7e2bf94,place,func,-137.8,-113.0,-7.0,0.099,,54.05,9918,73316,COALESCE_DEPTH 2; repair_design only; IR 1.57% VDD 1.78% VSS at 69.7 mW
place-depth2,7e2bf94,place,mbist,-137.8,-111.3,-7.0,0.099,,54.05,9918,73316,COALESCE_DEPTH 2; repair_design only
place-depth2,573aab3,place,func,-12.2,-1.2,-7.0,0.099,,54.08,9928,73366,COALESCE_DEPTH 2; repair_timing in both modes (flow changes uncommitted); IR 1.57% VDD 1.79% VSS
place-depth2,573aab3,place,mbist,-12.2,-1.2,-7.0,0.099,,54.08,9928,73366,COALESCE_DEPTH 2; repair_timing in both modes (flow changes uncommitted)
place-depth2,2cac7cc,place,func,-37.3,-0.1,-7.0,0.100,,53.96,10178,75188,COALESCE_DEPTH 2; repair_timing in both modes (flow changes uncommitted); IR 1.60% VDD 1.70% VSS
place-depth2,2cac7cc,place,mbist,-37.3,-0.1,-7.0,0.100,,53.96,10178,75188,COALESCE_DEPTH 2; repair_timing in both modes (flow changes uncommitted)
place-depth2,24748c8,place,func,-3.5,-0.004,-7.0,0.099,,53.43,9846,71853,COALESCE_DEPTH 2; pipelined mark path; repair_timing in both modes and tie net renamed at the stitch (flow changes uncommitted); IR 1.63% VDD 1.61% VSS
place-depth2,24748c8,place,mbist,-3.5,-0.004,-7.0,0.099,,53.43,9846,71853,COALESCE_DEPTH 2; pipelined mark path; repair_timing in both modes (flow changes uncommitted)
route-first,2cac7cc,cts,func,-51.6,-22.6,8.5,,,,,,flow changes of 2ec7419 not yet committed; hold at FF
route-first,2cac7cc,grt,func,-130.7,-95.3,10.0,0,,,,,setup repair in func only
route-second,33f20be,place,func,11.8,0.0,-7.0,0.10,,,,69020,RTL 24748c8; scan_en and scan_mode nets repaired; ideal clocks
route-second,33f20be,cts,func,-3.0,-0.005,8.8,,,,,,hold at FF; 3404 hold buffers in func and 83 in mbist
route-second,33f20be,grt,func,-0.8,-0.002,10.0,0,,56,19645,,268 hold buffers; mbist reads the same
route-second,cfe8655,drt,func,,,,0,0,,,,detailed route from the 33f20be global routes on 12 threads; 715824 um; antenna 0
route-second,cfe8655,final,func,-71.4,-6.388,0.4,,0,,,,extracted; hold at FF; worst lane 3 head_word0 to lane 2 head_word1
route-second,cfe8655,final,mbist,-71.4,-6.388,3.4,,0,,,,extracted; hold at FF
route-third,ec20d68,place,func,34.3,0.0,-7.0,0.10,,,,,RTL 24748c8; 40 ps setup margin; capture-mode repair last; ideal clocks
route-third,ec20d68,cts,func,-0.8,-0.001,10.0,,,,,,hold at FF; 3603 hold buffers in func; 67 mbist; 41 shift; 5 capture
route-third,5cb467c,grt,func,16.2,0.0,20.1,0,,57,19868,,last setup pass after the hold passes; hold at SS only
route-third,5cb467c,drt,func,-45.2,-0.555,4.2,,0,,,,extracted before the ECO; 761375 um; antenna 0; 12 threads 1 h 33 min
route-third,76445e6,eco,func,-1.3,-0.001,4.2,,,,,,63 threshold swaps in the repair session
route-third,76fb1d4,final,func,-1.3,-0.001,4.4,,,,,,swaps made by OpenDB on the routed database; filled and extracted; mbist the same
route-third,76fb1d4,final,shift,35.5,0.0,4.4,,,,,,capture the same
route-fourth,29aabd6,grt-fixes,func,21.0,0.0,10.0,0,,57.0,20001,,tie cells 18; port buffers 39; clock-leaf buffers 109; 417 slew buffers; 184 hold buffers in func; 0 slew misses on the global routes
route-fourth,29aabd6,drt,func,-26.4,-0.258,-1.2,,0,,,,extracted before the ECO; 13 router iterations; 2 h 17 min on 12 threads; 47.7 GB peak
route-fourth,e1d440d,eco,func,-3.1,-0.003,-1.2,,,,,,25 threshold swaps; one drive-strength change taken back
route-fourth,e1d440d,final,func,-3.1,-0.003,3.0,,,57.0,20001,,filled and extracted; mbist the same
route-fourth,e1d440d,final,shift,23.8,0.0,6.0,,,,,,capture +23.8 and +3.0
route-fifth,abb3263,grt-fixes,func,16.8,0.0,9.9,0,,57.0,20041,76775,tie cells 18; port buffers 39; clock-leaf buffers 109; 658 slew buffers in 379 nets; 185 hold buffers in func and 1 in mbist; 0 slew misses on the global routes
route-fifth,abb3263,drt,func,-33.6,-0.759,1.9,,0,,,,extracted before the ECO; 12 optimization iterations; 2 h 0 min on 12 threads; 35.8 GB peak
route-fifth,abb3263,eco,func,-6.8,-0.012,1.9,,,,,,66 threshold swaps; none taken back
route-fifth,abb3263,final,func,-6.8,-0.012,3.5,,,57.5,,76775,filled and extracted; mbist the same; sign-off the same
route-fifth,abb3263,final,shift,23.8,0.0,6.0,,,,,,capture +23.8 and +3.5
route-sixth,7c5cf56,synth,,,,,,,,17770.9,69348,window select split over eight copies of the function per lane; 11452 flops
route-sixth,7c5cf56,place,func,28.8,0.0,,,,,,,1613 buffers in 974 nets for the 20-load and 120 um limits in the func placement repair
route-sixth,7c5cf56,cts,func,-19.6,-0.036,10.0,,,56,19714,,3440 hold buffers in func and 246 in mbist
route-sixth,7c5cf56,grt,func,22.9,0.0,6.1,,,57,20170,,global-route parasitics on the layer RC fitted to run route-fifth; first repair -26.8 ps
route-sixth,7c5cf56,grt-fixes,func,18.6,0.0,10.0,0,,58,20297,,80 clock leaves split with 111 buffers; 451 slew buffers in 279 nets; 32 slew misses left on the estimate (423.7 ps at clkbuf_0_clk_core/A)
route-sixth,7c5cf56,drt,func,-4.7,-0.005,-0.2,,0,,,,extracted before the ECO; one endpoint; 0 slew misses; 10 optimization iterations; 1 h 7 min on 12 threads; 35.6 GB peak
route-sixth,7c5cf56,eco,func,10.9,0.0,-0.2,,,,,,one threshold swap
route-sixth,7c5cf56,final,func,10.9,0.0,1.1,,,58,20297,,filled and extracted; mbist the same
route-sixth,7c5cf56,final,shift,-96.1,-2.190,1.1,,,,,,rst_core_n through the synchronizer bypass to core_status[4]_reg/D against the 1000 ps reset bound; capture the same
route-seventh,a8db78c,place,func,29.5,0.0,-7.0,,,54.4,,69348,frozen die 256.608 x 142.560 um; ideal clocks
route-seventh,a8db78c,cts,func,-9.4,-0.029,13.3,,,,,,
route-seventh,a8db78c,grt,func,-147.5,-15.384,2.7,0,,57,19980,,detoured global routes on M2 and M3; first repair started at -461.4 ps; stopped in the fix stage
route-eighth,dacd461,grt,func,24.6,0.0,10.0,0,,57,19915,,resistance-aware global routing; first repair started at -76.9 ps; 850054 um of wire
route-eighth,dacd461,grt-fixes,func,22.6,0.0,10.0,0,,57,19999,,tie cells 18; port buffers 19; clock-leaf buffers 51; 35 slew misses on the estimate; capture and shift setup passes -39.5 to +22.6 ps; mbist -7.2 ps
route-eighth,dacd461,drt,func,-10.6,-0.016,-1.7,,0,,,,extracted before the ECO; 9 iterations; 1 h 3 min on 12 threads; 36.3 GB peak
route-eighth,d7a79c5,eco,func,5.5,0.0,-1.7,,,,,,5 threshold swaps in func; none in capture or mbist
route-eighth,d7a79c5,final,func,5.5,0.0,-0.1,,,57,19999,,filled and extracted; mbist the same; shift and capture +25.1; sign-off +9.2 setup and +0.2 hold
route-ninth,76c633c,grt,func,24.6,0.0,10.0,0,,57,19915,,fresh clone; one make signoff at 12 threads; every stage report equals route-eighth's
route-ninth,76c633c,grt-fixes,func,22.6,0.0,10.0,0,,57,19999,,as route-eighth
route-ninth,76c633c,drt,func,-10.6,-0.016,-1.7,,0,,,,extracted before the ECO; 9 iterations as route-eighth; 1 h 7 min on 12 threads; 36.4 GB peak
route-ninth,76c633c,eco,func,5.5,0.0,-1.7,,,,,,the same 5 threshold swaps in func
route-ninth,76c633c,final,func,5.5,0.0,-0.1,,,57,19999,,final netlist identical to route-eighth's; GDS at 2 h 54 min; sign-off +9.2 setup and +0.2 hold (signoff-seventh)
clock-trials,31687c0,cts,func,,,,,,,,,trees on route-ninth's placement; underated SS spread clk_core 54.7 to 38.1 ps and clk_cfg 133.7 to 51.2 ps; runs/clock-trials.rst
route-tenth,b7be211,place,func,30.6,0.0,,,,54.22,,69946,release 1.1 trial; fresh clone; per-macro collars; 37 spare clusters; utilization of the stitched database
route-tenth,b7be211,cts,func,-0.5,-0.0005,10.0,,,,,,after hold repair; clock input buffers; gates at their registers' centre as ICGx3; leaf trim
route-tenth,b7be211,grt,func,25.1,0.0,10.0,0,,,,,mbist +23.0 ps (route-eighth -9.1 ps)
route-tenth,b7be211,grt-fixes,func,22.0,0.0,10.0,0,,,,,74 clock leaves split with 109 buffers
route-tenth,b7be211,drt,func,-25.0,-0.085,-7.6,,0,,,,extracted before the ECO; 8 iterations; 68 min on 12 threads; 36.5 GB peak
route-tenth,b7be211,eco,func,6.9,0.0,-7.6,,,,,,9 threshold swaps in func; clock gates held
route-tenth,b7be211,final,func,6.9,0.0,-4.0,,,57.84,11235,,GDS at 2 h 37 min; sign-off +9.0 setup and -3.6 hold at FF (signoff-eighth); clk_core 48.8 ps and clk_cfg 68.6 ps spread
route-eleventh,ad82696,placed,func,30.6,0.0,-7.0,,,54.22,,69946,release 1.1 build (make signoff FLOW_THREADS=12 in a fresh clone); stitched utilization with spares
route-eleventh,ad82696,grt,func,25.1,0.0,10.0,0,,,,,mbist +23.0
route-eleventh,ad82696,grt-fixes,func,22.0,0.0,10.0,0,,,,,74 clock leaves split with 109 buffers; input hold passes added 274/11/7/1 buffers in func/mbist/shift/capture
route-eleventh,ad82696,drt,func,-32.2,-0.082,-2.3,,0,,,,extracted before the ECO; 8 iterations; 63 min on 12 threads; 36.9 GB peak
route-eleventh,ad82696,eco,func,5.7,0.0,-2.3,,,,,,11 threshold swaps in func; clock gates held
route-eleventh,ad82696,final,func,5.7,0.0,-1.6,,,57.96,11278,79496,GDS at 2 h 45 min; sign-off +9.8 setup and +0.07 hold at FF (signoff-ninth); clk_core 46.5 ps and clk_cfg 63.5 ps spread
route-twelfth,1d8b370,synth,,,,,,,,,69946,release 1.1 rebuilt as the ECO's start; 12 threads; synthesis digest equal to a clean build of 1f502c8
route-twelfth,1d8b370,drt,func,-32.2,-0.082,,,0,,,,extracted before the flow's ECO; 8 iterations 55302 to 0 as route-eleventh; 57 min; 36.1 GB peak
route-twelfth,1d8b370,final,func,5.7,0.0,-1.6,,0,57.96,,79496,GDS at 2 h 38 min; DEF netlist and SPEF digests equal to 1f502c8; sign-off +9.772 setup and +0.072 hold at FF; 11 swaps
metal-eco-first,e77968e,eco,func,9.77,0.0,0.01,,0,,,79496,release 1.2 on route-twelfth; 26 spare gates and 1 spare flop; 60 nets rerouted in a scratch session with 0 router violations; timing from via-resistance extraction (before +9.77 and +0.07 at FF)
metal-eco-second,0ac6b1a,eco,func,9.77,0.0,0.05,,0,,,79496,same patch as metal-eco-first; other nets held as obstructions; 0 router violations and 0 checker violations on the 60 patched nets; 1013.1 um of patched wire
signoff-tenth,e77968e,signoff,all,9.77,0.0,0.05,,14,,,79496,kingpost_eco on metal-eco-first: SIGNOFF FAIL 29 passed; routing 14 corner-spacing markers on M2 and M3 and drc 5 M3.S.6 between patched and held wires
signoff-eleventh,764b5db,signoff,all,9.772,0.0,0.052,,0,,,79496,kingpost_eco on metal-eco-second: 30 passed and rebuilt failed on views still being built; --only rebuilt 5 of 5 after them; netlist and hand-off checks pass
route-thirteenth,614f616,final,func,5.7,0.0,-1.6,,0,,,79496,release 1.2's fresh clone; log equal to route-twelfth's but for times; DEF netlist SPEF digests equal to 1f502c8; final.odb a3d79a91 differs from both earlier builds; GDS at 2 h 40 min; 37.7 GB peak
metal-eco-third,5b284cc,eco,func,9.77,0.0,0.05,,0,,,79496,release 1.2's fresh clone; same patch; patched DEF netlist views and timing table equal to metal-eco-second; 60 nets 1013.1 um; 0 router and 0 checker violations
signoff-twelfth,5b284cc,signoff,all,9.772,0.0,0.052,,0,,,79496,kingpost_eco --record on metal-eco-third: SIGNOFF PASS 31; frozen 0/0/0/0 and 60 nets; netlist and hand-off checks pass; record byte-equal to signoff-eleventh's
signoff-eco-mbist,614f616,signoff,func,,,,,,,,79496,kingpost_eco -D power_workload=test=mbist --only power ir on metal-eco-second: 98.063 mW and 1.837% IR; both pass
route-fourteenth,b774eeb,placed,func,16.6,0.0,-7.0,,,54.88,8830,70535,first build of the mended RTL; fresh clone; 12 threads; worst path rst_cfg_n to the AXI4-Lite gates; estimated floorplan utilization
route-fourteenth,b774eeb,cts,func,-3.3,-0.003,15.6,,,,,,one endpoint (crossbar into u_bank[5].b_mask[31])
route-fourteenth,b774eeb,grt,func,,,,0,,,,,stopped in the setup repair on the global routes when a review changed the ring path RTL
route-fifteenth,de1898c,placed,func,4.1,0.0,-7.0,,,54.47,8869,70862,fresh clone; 12 threads; stitched utilization; worst u_commit.look_dist_q[19]
route-fifteenth,de1898c,cts,func,-21.6,-0.104,15.3,,,,,,u_commit.look_dist_q[19] and look_borrow_q
route-fifteenth,de1898c,grt,func,-9.0,-0.012,22.2,0,,,,,after the setup repair; the same lookup
route-fifteenth,de1898c,grt-fixes,func,-10.3,-0.014,23.7,0,,,,,after the hold repairs and the fixes on the global routes
route-sixteenth,65d2b58,placed,func,20.3,0.0,-7.0,,,,,70567,second window select copy; worktree build at 3 threads; worst clk_core path +36.0
route-sixteenth,65d2b58,cts,func,-13.7,-0.043,22.1,,,,,,tap lane lookup (u_ingress[3])
route-sixteenth,65d2b58,grt,func,8.7,0.0,15.7,0,,,,,after the setup repair; tracker send decision and window select; stopped there to free memory
route-fifteenth,de1898c,drt,func,-24.1,-0.066,-0.0,,0,,,,extracted before the flow's ECO; 8 iterations 57244 to 0; 1 h 41 min on 12 threads; 36.7 GB peak; 0 antenna
route-fifteenth,de1898c,eco,func,-1.2,-0.001,-0.0,,0,,,,5 threshold swaps in func; none in capture; the own-page lookup alone
signoff-thirteenth,de1898c,signoff,all,-17.3,-0.028,2.2,,,,,,signoff --only slack on route-fifteenth's final database: 88 of 90 items; setup -17.3 ps func and mbist SS on look_dist_q[19] and look_borrow_q (2 of 24250 endpoints); shift and capture +20.4; hold +2.2 FF and +22.5 SS in every mode
route-fifteenth,54c3e7a,eco,func,11.7,0.0,22.5,,0,,,,sign-off swaps (9_swaps.odb): 19 threshold swaps timed by make signoff-swaps-timing on signoff-thirteenth's SS parasitics; -17.3 before; hold unchanged in every mode
route-fifteenth,54c3e7a,finish,func,5.9,0.0,-0.0,,0,58.3,11404,80583,flow's final report after the sign-off swaps; shift and capture +20.1
signoff-fourteenth,0664cc6,signoff,all,11.7,0.0,2.2,,0,58.3,11404,80583,make signoff --record on route-fifteenth after the sign-off swaps: SIGNOFF PASS (30); netlist checks and fault cases pass; TT setup +42.8 and hold +14.0; clock slew 56.8 ps; port skew 17.6 ps; power 102.18 mW; IR 1.88%
route-seventeenth,3364199,finish,func,,,,,0,,,,the head rebuilt from a fresh clone at 12 threads: 1_synth.v and 5_place.def and DEFs written from 6_cts 7_grt 7_fixed and 8_drt equal route-fifteenth's; DRT 1 h 11 min with the same violations per iteration; final.def and final.v equal and final.spef equal apart from its date
route-eighteenth,bc5e816,cts,func,-21.6,-0.104,20.3,,,,,,window gates at x 177.7 to 178.2 um (route-fifteenth 137.6 to 138.7 and one at 158.5); clk_cfg port registers' mean arrival 251.1 ps at SS (286.1); restarted from route-fifteenth's placement; 12 threads
route-eighteenth,bc5e816,grt,func,-13.9,-0.022,22.8,0,,,,,after the setup repair; the own-page lookup
route-eighteenth,bc5e816,grt-fixes,func,-6.7,-0.008,26.3,0,,,,,98 clock leaves split with 132 copies (route-fifteenth 103 and 137); 6 slew misses left on mbist_active_reg's net
route-eighteenth,bc5e816,drt,func,-14.5,-0.033,0.7,,0,,,,extracted before the flow's ECO; 8 iterations 56967 to 0; 1 h 07 min on 12 threads; 37.3 GB
route-eighteenth,bc5e816,eco,func,6.1,0.0,0.3,,0,,,,clk_cfg leaf trim 43 faster and 60 slower then 4 slower; 2 setup swaps; none in capture and mbist
route-eighteenth,bc5e816,finish,func,4.2,0.0,0.3,,0,,,,flow's final report after the 19 sign-off swaps; make clock-figures clk_core 43.3 and clk_cfg 60.8 ps (derated 69.4 and 87.5)
route-eighteenth,bc5e816,slack,all,8.7,0.0,2.7,,,,,,signoff --only slack on the final database: 90 of 90 items
route-eighteenth,48ac6b2,eco,func,8.7,0.0,2.7,,0,,,,20th sign-off swap mbist_active_reg to SLVT for slew (344.1 to 299.5 ps); make signoff-swaps-timing on sign-off's parasitics -8.7 before the 20 swaps; hold unchanged
signoff-fifteenth,48ac6b2,signoff,all,8.7,0.0,2.7,,0,58.2,11368,80429,signoff run --record on route-eighteenth after the 20 sign-off swaps: SIGNOFF PASS (30); netlist checks and fault cases pass beside it; TT setup +42.5 and hold +13.9; clock slew 53.5 ps; port skew 15.7 ps; power 102.13 mW; IR 1.88%; mutants 29 of 30
route-nineteenth,101d89e,place,func,4.1,0.0,-7.0,,,,,,fresh clone of 101d89e at 12 threads; ideal clocks; as route-eighteenth
route-nineteenth,101d89e,grt,func,-13.9,-0.022,22.8,0,,,,,fresh clone at 12 threads; as route-eighteenth; window gates at x 177.7 to 178.2 um
route-nineteenth,101d89e,grt-fixes,func,-6.7,-0.008,26.3,0,,,,,as route-eighteenth; FF hold +10.0; DRT iterations 56967 9048 and 7183 as route-eighteenth; stopped at 15:22 in the fourth iteration
