run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,mce_lane,synthesis,-0.088,-3.290,,,,10040,52127,first synthesis; ideal clocks and fan-out wires; sets the floorplan
002,mce_lane,synthesis,-0.071,-4.216,,,,9747,50064,RTL update; layout estimate meets 1.25 ns with 6 ps
003,mce_lane,placement,0.000,0.000,,0.099,,10624,55647,detailed placement; worst slack +27.5 ps ideal clocks; overflow is placement density
004,mce_top,placement,0.0575,0.000,0.004,,,,22318,placed with the routed lane's views; hold at the fast corner before repair; estimated drop 1.75% VDD
