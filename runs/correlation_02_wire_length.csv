wire_values,class,nets,global_route_length_mm,routed_length_mm,length_ratio,global_route_vias,routed_vias,estimated_capacitance_pf,extracted_capacitance_pf,capacitance_ratio,estimated_resistance_kohm,extracted_resistance_kohm,resistance_ratio
calibrated,clock,2244,468.5,342.6,0.731,31773,37229,63.7,59.4,0.932,1113,896,0.805
calibrated,into memories,1654,124.9,99.7,0.798,4708,4881,17.7,16.9,0.958,182,142,0.779
calibrated,signal fanout 1,48029,1300.0,933.7,0.718,151783,161963,209.7,165.4,0.789,5510,3654,0.663
calibrated,signal fanout 2-3,25620,1546.6,1148.5,0.743,134066,171517,235.5,201.6,0.856,5004,3940,0.787
calibrated,signal fanout 4-7,8398,1421.4,1092.1,0.768,98788,122568,202.5,192.5,0.950,3488,2936,0.842
calibrated,signal fanout 8+,5016,1175.6,848.8,0.722,92782,116388,155.3,152.1,0.980,3185,2706,0.850
calibrated,signal below 50 um,63586,1142.8,644.0,0.564,209533,251995,176.5,112.1,0.635,7690,5331,0.693
calibrated,signal below 200 um,18601,1807.1,1226.7,0.679,160488,197853,236.9,212.3,0.896,5605,4505,0.804
calibrated,signal below 500 um,5245,1525.1,1231.1,0.807,89742,103083,220.4,217.6,0.987,3050,2606,0.854
calibrated,signal 500 um and above,1285,1093.4,1021.1,0.934,22364,24386,187.0,186.4,0.997,1024,936,0.915
