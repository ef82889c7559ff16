wire_values,estimate,mean_difference_ns,worst_difference_ns,largest_pessimism_ns,within_0.2_ns,estimate_wns_ns,extracted_wns_ns,wns_difference_ns
calibrated,placement,0.002,-1.200,0.345,34,-0.318,-0.493,-0.175
calibrated,global_route,0.005,-0.772,0.183,168,-0.190,-0.493,-0.303
