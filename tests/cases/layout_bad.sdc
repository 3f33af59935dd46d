# Clocks of the deliberately bad case layout_bad.def, which checks/clock_skew.py must refuse
create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
