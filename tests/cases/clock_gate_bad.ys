# Lane 2's station clock gate with its test pin stuck at 1, as the mutant
# check draws it
connect -port g_lane[2].u_lane.u_station.u_station_gate.u_cell SCE 1'1
