# Port budgets as in /opt/signoff/sdc.tcl
create_clock -name clk -period 10.0 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 2.0 -clock [get_clocks {clk}] [get_ports {a b}]
set_input_delay 2.0 -clock [get_clocks {clk}] [get_ports {c}]
