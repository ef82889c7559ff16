run,record,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct
place_01,place_01.rst,place,-7.473,-2350.6,-0.282,,,1724227,64556,52.1
place_01_repair,place_01.rst,place trial with repair_timing,-0.05,-0.59,,,,1727480,,
place_02,place_02.rst,place,-2.483,-591.3,-0.282,,,1707400,63961,52.1
resize_01,resize_01.rst,place + setup repair,-0.282,-0.94,-0.282,,,1708855,63783,52.0
resize_02,resize_01.rst,place + setup repair,0.034,0.0,-0.282,,,1704668,63643,52.0
run2_cts,full_01.rst,clock tree + repair,-0.186,-0.786,0.024,,,,63305,58.4
run2_grt,full_01.rst,global route + repair,-0.690,-0.985,0.036,0,,,63305,58.6
run3_cts,full_01.rst,clock tree + repair,-0.118,-0.628,0.033,,,,63901,58.3
run3_grt,full_01.rst,global route + repair,-0.218,-1.360,0.048,0,,,63901,58.4
backend_01_cts,backend_01.rst,clock tree + repair (capped),-0.571,-23.606,0.053,,,1858783,,57.6
backend_01_grt,backend_01.rst,global route + repair (capped),-0.082,-0.936,0.052,0,,1863315,,57.7
backend_01_route,backend_01.rst,detailed route,,,,0,0,,,
backend_01_final,backend_01.rst,finish (extracted),-0.962,-6.028,-0.026,0,0,1863506,,57.7
run2_final,full_01.rst,route + fill + extraction,-2.041,-28.848,-0.005,0,0,1865131,63305,58.6
eco_01,eco_01.rst,ECO round on the trial final,-1.041,-137.1,0.100,0,0,,,
run4_place,full_02.rst,place + setup repair,-0.581,-3.245,-0.285,,,1727032,64749,52.0
run4_cts,full_02.rst,clock tree + repair,-0.333,-3.816,0.083,,,1893608,,58.9
run4_grt,full_02.rst,global route + repair,-0.067,-0.162,0.000,0,,1904300,,59.2
run4_final,full_02.rst,route + fill + extraction (flow),-0.539,-0.658,0.059,0,0,1904420,64749,59.2
run4_signoff,full_02.rst,sign-off (slow corner extracted +12% C),-1.034,-1.96,0.082,0,,,,
eco4,eco_02.rst,ECO round on run4 final (resize + electrical + hold),-0.826,-20.83,-0.073,0,0,1905407,,59.2
run5_final,full_03.rst,route + fill + extraction at each corner (flow),-1.611,-3.492,0.035,0,0,1904217,64749,59.2
run5_eco,full_03.rst,ECO round: resize + long-net buffers + hold (flow),0.008,0.0,0.066,0,0,1905233,64749,59.2
run5_signoff,full_03.rst,sign-off (slow corner extracted +12% C),0.110,0.0,0.099,0,,,,
regions_trial,regions_01.rst,global route with search regions (run5 netlist),-0.254,-14.29,0.002,0,,,,
eco5_electrical,eco_03.rst,ECO trial on run5 final: extracted-wire electrical buffers (sign-off electrical and slack),0.099,0.0,-0.005,0,0,1906307,,59.3
run6_grt,full_04.rst,global route with calibrated wire values,-0.190,-5.178,0.095,0,,,67787,
run6_final,full_04.rst,route + fill + extraction at each corner (flow),-0.493,-2.715,0.010,0,0,1965985,67787,58.9
run6_eco,full_04.rst,ECO round: resize + long-net buffers + hold (flow),-0.003,-0.005,0.083,0,0,1967396,67787,59.0
run7_final,full_05.rst,route + fill + extraction at each corner (flow; equal to run6 on 12 threads),-0.493,-2.715,0.010,0,0,1965985,67787,58.9
run7_eco_a,full_05.rst,ECO round with electrical repair on extracted wire (stopped: STA-0116),,,,,,,,
run7_eco_b,full_05.rst,ECO round with electrical repair (one kept scan-enable buffer at 0.30 pF),0.036,0.0,0.085,0,0,,67787,59.0
run7_eco,full_05.rst,ECO round: electrical repair on extracted wire + resize + long-net buffers + hold (flow),0.045,0.0,0.060,0,0,1967639,67787,59.0
run8_eco,full_05.rst,ECO round with clock-pin buffers + electrical repair on extracted wire (flow),0.038,0.0,0.084,0,0,1967629,67787,59.0
run8_signoff,full_05.rst,sign-off (slow corner extracted +12% C): SIGNOFF PASS,0.178,0.0,0.100,0,0,1440862,67787,59.0
run9_final,full_05.rst,clean clone of 3aab2bc to the finished block (byte-equal to run7),-0.493,-2.715,0.010,0,0,1965985,67787,58.9
run10_grt,full_06.rst,clean clone of 36583b4: global route (equal to run6 and run7),-0.190,-5.178,0.095,0,,,67787,
run10_final,full_06.rst,clean clone of 36583b4: route + filler cells + extraction (byte-equal to run7),-0.493,-2.715,0.010,0,0,1965985,67787,58.9
run10_eco,full_06.rst,ECO round with clock-pin buffers + electrical repair (byte-equal to run8),0.038,0.0,0.084,0,0,1967629,67787,59.0
run10_signoff,full_06.rst,whole make signoff --record from a clean clone of 36583b4: SIGNOFF PASS,0.178,0.0,0.100,0,0,1440862,67787,59.0
tree1_cts,tree_01.rst,trial 1: tree by level from the register bands (CTS),-0.824,-0.828,0.098,,,1914285,67787,57.4
tree3_cts,tree_01.rst,trial 3: buffer beside each clock gate (CTS),-0.007,-0.007,0.101,,,1911734,67787,57.3
tree3_grt,tree_01.rst,trial 3: global route,0.004,0.000,0.099,0,,1916161,67787,57.4
tree3_final,tree_01.rst,trial 3: route + filler cells + extraction,-0.285,-3.055,0.040,0,,1916319,67787,57.4
tree4_cts,tree_01.rst,trial 4: room for the memories above the leaves (CTS; global route stopped with GRT-0183),-0.006,-0.006,0.100,,,1910754,67787,57.3
tree5_cts,tree_01.rst,trial 5: leaf groups at most 80 um wide (CTS),0.007,0.000,0.098,,,1922633,67787,57.6
tree5_grt,tree_01.rst,trial 5: global route,0.038,0.000,0.100,0,,1928833,67787,57.8
tree6_cts,tree_01.rst,trial 6: branches resized toward the mean (CTS),0.005,0.000,0.098,,,1921579,67787,57.6
tree6_grt,tree_01.rst,trial 6: global route,-0.032,-0.075,0.098,0,,1926512,67787,57.8
run11_final,full_07.rst,clean clone of 0e8ffaa (trial 5): route + filler cells + extraction,-0.594,-1.304,0.019,0,0,1928975,67787,57.8
run11_eco,full_07.rst,ECO round,0.088,0.000,0.101,0,0,1929844,67787,57.9
run11_signoff,full_07.rst,whole make signoff --record from a clean clone of 0e8ffaa: SIGNOFF PASS (release 1.1),0.173,0.0,0.112,0,0,1403077,67787,57.9
run12_final,full_07.rst,clean clone of e52e70b (trial 6): route + filler cells + extraction,-0.210,-2.397,0.064,0,0,1926632,67787,57.8
run12_eco,full_07.rst,ECO round,0.046,0.000,0.078,0,0,1927636,67787,57.8
run12_signoff,full_07.rst,whole make signoff --record from a clean clone of e52e70b (trial 6): SIGNOFF PASS (not released),0.164,0.0,0.092,0,0,,67787,
run13_final,full_08.rst,clean clone of f6b6e7d (release 1.1.1): route + filler cells + extraction,-0.594,-1.304,0.019,0,0,1928975,67787,57.8
run13_eco,full_08.rst,ECO round (signed GDS with the fill keep-out),0.088,0.000,0.101,0,0,1929844,67787,57.9
run13_signoff,full_08.rst,whole make signoff --record from a clean clone of f6b6e7d: SIGNOFF PASS (release 1.1.1),0.173,0.0,0.112,0,0,1403077,67787,57.9
run14_grt,full_09.rst,clean clone of 9fe700d: global route after repair,0.058,0.000,0.100,0,,1938778,68672,57.8
run14_final,full_09.rst,clean clone of 9fe700d: route + filler cells + extraction,-0.140,-0.513,0.036,0,0,1938838,68672,57.8
run14_eco,full_09.rst,ECO round continued at f55b17c (four antenna rounds),0.093,0.000,0.098,0,0,1939972,68672,57.8
run14_signoff,full_09.rst,make signoff --record continued at 7fda81b: SIGNOFF FAIL on one goal (die 3410851 um2 over 3400000),0.200,0.0,0.106,0,0,1413210,68672,57.8
run15_grt,full_10.rst,clean clone of 14d53d0 (one row of margin north and south): global route after repair,-0.110,-0.176,0.096,0,,1939748,68672,57.8
run15_final,full_10.rst,clean clone of 14d53d0: route + filler cells + extraction,-0.359,-0.460,0.018,0,0,1939961,68672,57.8
run15_eco,full_10.rst,ECO round (signed GDS with the fill keep-out),0.014,0.000,0.100,0,0,1941218,68672,57.9
run15_signoff,full_10.rst,whole make signoff --record from a clean clone of 14d53d0: SIGNOFF PASS (release 1.2),0.114,0.0,0.102,0,0,1414450,68672,57.9
run16_grt,full_11.rst,clean clone of efc7c2c on a replacement machine: global route after repair,-0.110,-0.176,0.096,0,,1939748,68672,57.8
run16_final,full_11.rst,clean clone of efc7c2c: route + filler cells + extraction,-0.359,-0.460,0.018,0,0,1939961,68672,57.8
run16_eco,full_11.rst,ECO round (signed GDS with the fill keep-out),0.014,0.000,0.100,0,0,1941218,68672,57.9
run16_signoff,full_11.rst,whole make signoff from a clean clone of efc7c2c: SIGNOFF PASS with the record check (release 1.2 rebuilt),0.114,0.0,0.102,0,0,1414452,68672,57.9
run16_eco_fill_trial,full_12.rst,trial: fill-aware ECO round on run16's finished layout (one capacitance violation after routing; the pass after it repaired it),0.126,0.000,0.097,0,0,1941311,68672,57.9
run17_grt,full_12.rst,clean clone of c02e086: global route after repair,-0.255,-0.570,0.100,0,,1939520,68783,57.8
run17_final,full_12.rst,clean clone of c02e086: route + filler cells + extraction,-0.403,-0.718,0.059,0,0,1939650,68783,57.8
run17_eco,full_12.rst,ECO round under fill continued at 7bf214b (pass after routing: nothing to repair),0.114,0.000,0.100,0,0,1940393,68783,57.8
run17_signoff,full_12.rst,whole make signoff --record (c02e086 then 7bf214b): SIGNOFF PASS (release 1.3),0.238,0.0,0.114,0,0,1413626,68783,57.8
