run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01,8e50660,synthesis,-1.048,-162.609,,,,295762,,first synthesis at the real 8.5 ns period; 15266 cells; slack by ideal clocks and fan-out wires before repair
r02,815231b,synthesis,0.000,0.000,,,,296143,,synthesis aimed at 7.0 ns; 15241 cells
r03,f238895,detail_place,0.545,0.000,-0.697,516,,393092,50.9,slow corner with ideal clocks; overflow is a global-route estimate with 30% of each layer held back
