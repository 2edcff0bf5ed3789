# Budget of a port that the netlist does not have
s/get_ports {s_lane2_data\[5\]}/get_ports {s_lane2_data[50]}/
