wire_values,estimate,mean_difference_ns,worst_difference_ns,largest_pessimism_ns,within_0.2_ns,estimate_wns_ns,extracted_wns_ns,wns_difference_ns
run5,placement,-0.254,-2.933,0.333,129,-0.309,-1.611,-1.302
run5,global_route,-0.168,-1.728,0.398,99,-0.067,-1.611,-1.543
calibrated,placement,-0.247,-2.928,0.357,126,-0.314,-1.611,-1.297
calibrated,global_route,-0.041,-0.625,0.392,140,-0.986,-1.611,-0.625
