run,commit,engines,stage,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,area_um2,note
001,working tree before 2262cb5,4,synthesis,-101,,,,,192852,95526,synthesis estimate of the layout; ENGINES set to 2 from this count
002,working tree before 2262cb5,4,placement,-115.2,-1596.4,2.6,0.0996,,192852,98707,SS 5% OCV ideal clocks; overflow is the placer's density figure
003,5dbc6dc,2,placement,-219.2,-3039.7,-9.1,0.0988,,92573,50043,first two-engine floorplan; x1 inverters on channel wires
004,2ad7f4b,2,placement,0.0,0.0,-9.1,0.0996,,92573,49983,setup repair and x8 drivers at the channel mouths; worst setup slack +43.3 ps
