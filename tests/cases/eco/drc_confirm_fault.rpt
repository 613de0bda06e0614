violation type: Short
	srcs: net:eco_dbid_net_10 net:eco_dbid_net_25
	bbox = (194.7900, 18.9600) - (194.8200, 19.0000) on Layer M1
