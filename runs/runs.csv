run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,mce_lane,synthesis,-0.088,-3.290,,,,10040,52127,first synthesis; ideal clocks and fan-out wires; sets the floorplan
002,mce_lane,synthesis,-0.071,-4.216,,,,9747,50064,RTL update; layout estimate meets 1.25 ns with 6 ps
003,mce_lane,placement,0.000,0.000,,0.099,,10624,55647,detailed placement; worst slack +27.5 ps ideal clocks; overflow is placement density
