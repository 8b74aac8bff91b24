run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
001,mce_lane,synthesis,-0.088,-3.290,,,,7289,52127,first synthesis; ideal clocks and fan-out wires; sets the floorplan
002,mce_lane,synthesis,-0.071,-4.216,,,,6995,50064,RTL update; layout estimate meets 1.25 ns with 6 ps
003,mce_lane,placement,0.000,0.000,,0.099,,7815,55647,detailed placement; worst slack +27.5 ps ideal clocks; overflow is placement density
004,mce_top,placement,0.0575,0.000,0.004,,,,22318,placed with the routed lane's views; hold at the fast corner before repair; estimated drop 1.75% VDD
007,mce_lane,sign-off,0.000,0.000,0.009,362,0,8134,56943,clock tree to GDS with the M4 ring grid; sign-off run 1 setup +33.0 ps; overflow counts the 25% reserve only
008,mce_lane,sign-off,0.000,0.000,0.011,374,0,8149,56865,M4 straps between the rails; sign-off run 2 setup +30.0 ps; IR drop 0.34% at 29 mW
009,mce_lane,clock tree,0.000,0.000,0.015,,,8114,56147,hold repair of missed ends only; flow estimate on placement wires; setup +59.3 ps
009,mce_lane,global route,0.000,0.000,0.015,481,,8123,56304,flow estimate on global routes; setup +17.7 ps; overflow counts the 25% reserve only
009,mce_lane,sign-off,0.000,0.000,0.010,,0,8123,56304,sign-off run 3 before the ECO; setup +56.3 ps
009,mce_lane,eco,0.000,0.000,0.012,,0,8124,56308,4 hold buffers on sign-off parasitics; sign-off run 4 setup +56.3 ps; IR drop 0.34%
005,mce_top,clock tree,0.0464,0.000,0.015,,,3618,24625,flow estimate on placement wires; lanes within 22 ps of the top registers' mean clock arrival
005,mce_top,global route,0.0470,0.000,0.015,1147,,3748,26839,flow estimate on global routes; overflow counts the 25% reserve only (1405 before repair)
006,mce_top,detailed route,0.0239,0.000,0.009,,0,3748,26839,sign-off run 3 before repair; 46 pins over the slew limit
006,mce_top,eco,0.0346,0.000,0.014,,0,3781,27412,round 1 on sign-off parasitics; 45 nets on wide M7; sign-off run 5 leaves 8 pins over
006,mce_top,eco,0.0538,0.000,0.014,,0,3788,27509,round 2; 7 nets on wide M7; sign-off run 6 leaves 2 pins over
006,mce_top,eco,0.0512,0.000,0.014,,0,3790,27520,round 3; 2 nets on wide M7; sign-off run 7 passes timing and layout but power and ir
012,mce_top,detailed route,0.0377,0.000,0.0092,,0,3803,28580,rebuilt from placement with the synchronizer stitch and the four-strap M8 grid; sign-off run 3; 56 pins over the slew limit; drop 1.76%
012,mce_top,eco,0.0131,0.000,0.0153,,0,3865,,round 1 on sign-off parasitics (50 buffers sized; 10 nets on wide M7); sign-off run 5 leaves 5 pins over
012,mce_top,eco,0.0133,0.000,0.0153,,0,,,round 2 (1 sized; 1 wide); sign-off run 6 leaves 2 pins over
012,mce_top,sign-off,0.0134,0.000,0.0153,,0,3869,29569,round 3 (2 sized; 1 wide); whole run SIGNOFF PASS; DRC and LVS pass; flat setup +42.0 ps; hold +10.1 ps
013,both,correlation,,,,,,,,flow parasitics against sign-off extraction on the layouts of runs 010 and 012; fitted wire values per level; no layout built
014,mce_top,global route,0.0465,0.000,-0.0016,,,3761,26527,"from run 012's placement: fitted wire values, hold repair on missed ends only, 40% slew margin; 2495 hold buffers (4452 before)"
015,mce_lane,sign-off,0.0305,0.000,0.0124,,0,8065,55737,make signoff from a clean checkout (372768a); release whole run SIGNOFF PASS; judge before repair +29.8 ps; drop 0.34%
015,mce_top,sign-off,0.0635,0.000,0.0073,,0,3759,26121,"same run; rounds 91/7/3/0 slew pins, 46 hold buffers in round 1; release whole run SIGNOFF PASS; drop 1.74%; flat hold -15.7 ps at scan_in ports (pending)"
016,mce_lane,sign-off,0.0305,0.000,0.0124,,0,8065,55737,make signoff from a clean checkout (954dcef); layouts as run 015; release whole run SIGNOFF PASS; record 18/18
016,mce_top,sign-off,0.0635,0.000,0.0073,,0,3759,26121,"same run; layouts as run 015; release whole run SIGNOFF PASS; record 19/19; flat setup +11.0 ps, hold +16.2 ps (SS) +5.9 ps (FF) against the top's own port reference"
017,mce_lane,sign-off,0.0319,0.000,0.0117,,0,8210,57041,"make signoff SIGNOFF_RECORD=1 from a clean checkout (3b45d1d); 62 spare groups (127.5 um2) and 10,441 decap cells; SIGNOFF PASS, figures recorded; drop 0.30%"
017,mce_top,sign-off,0.0178,0.000,0.0108,,0,3940,27721,"same run; 27 spare groups (55.5 um2) and 23,649 decap cells; rounds 73/12/1/0 slew pins, 10 hold buffers in round 1; SIGNOFF PASS; flat setup -0.3 ps with the timer's joint gate inputs, +25.2 ps with inputs timed one by one (ca2581d), hold +37.8 (SS) +11.1 (FF)"
018,mce_lane,sign-off,0.0319,0.000,0.0117,,0,8210,57041,"make signoff SIGNOFF_RELEASE=1 from a clean checkout of the v1.2 tag (0973786); layouts as run 017; release whole run SIGNOFF PASS; record 18/18"
018,mce_top,sign-off,0.0178,0.000,0.0108,,0,3940,27721,"same run; layouts as run 017; release whole run SIGNOFF PASS; record 19/19; own checks pass in the same call, flat setup +25.2 ps, hold +37.8 (SS) +11.1 (FF)"
019,mce_top_rev2,sign-off,0.0178,0.000,0.0108,,,3940,27721,"revision 2 in metal on run 018's top: 11 spare gates, 0 cells added/removed/moved/resized, 84 nets rerouted, 12 masks (M2-M7, V1-V6); trial run of logic, layout and timing PASS; whole run recording"
020,mce_lane,sign-off,0.0319,0.000,0.0117,,0,8210,57041,"make signoff SIGNOFF_RELEASE=1 from a clean checkout (f71258c, fast-forwarded to 7148452 before the top's whole runs); final DEF equal to run 018's; release whole run SIGNOFF PASS; record 18/18"
020,mce_top,sign-off,0.0178,0.000,0.0108,,0,3940,27721,"same run; final DEF equal to run 018's; release whole run SIGNOFF PASS; record 19/19; own checks pass, flat setup +25.2 ps, hold +37.8 (SS) +11.1 (FF)"
020,mce_top_rev2,sign-off,0.0178,0.000,0.0108,,0,3940,27721,"same run; revision 2 in metal, DEF equal to run 019's; 0 cells added/removed/moved/resized, 84 nets rerouted, 12 masks; release whole run SIGNOFF PASS; record 19/19 against the recording run at 7148452; own checks pass"
021,mce_top_rev2,sign-off,0.0177,0.000,0.0108,,0,3940,27721,"revision 2 again on run 020's top with every other wire held: same 11 spares, 0 cells added/removed/moved/resized, 35 nets rerouted, 4 masks (V1, M2, V2, M3); whole run with --record SIGNOFF PASS (30 passed); own checks pass"
022,mce_lane,sign-off,0.0319,0.000,0.0117,,0,8210,57041,"make signoff SIGNOFF_RELEASE=1 from a clean checkout of d722cbe (release 1.4), no fast-forward; final DEF equal to run 018's; release whole run SIGNOFF PASS; record 18/18"
022,mce_top,sign-off,0.0178,0.000,0.0108,,0,3940,27721,"same run; final DEF equal to run 018's; release whole run SIGNOFF PASS; record 19/19; own checks pass, flat setup +25.2 ps, hold +37.8 (SS) +11.1 (FF)"
022,mce_top_rev2,sign-off,0.0177,0.000,0.0108,,0,3940,27721,"same run; revision 2 in four masks, DEF equal to run 021's; 0 cells added/removed/moved/resized, 35 nets rerouted, 4 masks (V1, M2, V2, M3); release whole run SIGNOFF PASS; record 19/19 against run 021; own checks pass"
023,mce_top,RTL simulation,,,,,,,,"long-job bench at 7f17b5a (tests/long/run_shapes.sh): 694.6 path steps per 1,000 cycles within 50-step jobs of 8,192 paths; whole jobs of the standard set 662.6 at 4 steps, 666.6 at 5; latency 85 uncontended, 91.1 mean loaded"
