violation type: Metal Spacing
	srcs: inst:port_hold_eco_0 net:net_far
	bbox = (12.8480, 4.9050) - (12.8620, 4.9230) on Layer M1
violation type: EOL
	srcs: net:net_far net:net_near
	bbox = (20.1000, 8.1000) - (20.1360, 8.1180) on Layer M2
violation type: Short
	srcs: net:hold_net_1 net:net_near
	bbox = (31.0000, 10.0000) - (31.0180, 10.0180) on Layer M3
violation type: Cut Spacing
	srcs: net:hold\[2\] 
	bbox = (40.0000, 12.0000) - (40.0180, 12.0180) on Layer V2
