run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
place_01,place_01.rst,place,-7.473,-2350.6,-0.282,,,1724227,64556,52.1
place_01_repair,place_01.rst,place trial with repair_timing,-0.05,-0.59,,,,1727480,,
place_02,place_02.rst,place,-2.483,-591.3,-0.282,,,1707400,63961,52.1
resize_01,resize_01.rst,place + setup repair,-0.282,-0.94,-0.282,,,1708855,63783,52.0
resize_02,resize_01.rst,place + setup repair,0.034,0.0,-0.282,,,1704668,63643,52.0
