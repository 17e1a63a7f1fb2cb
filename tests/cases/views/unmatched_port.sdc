create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 818.5 -clock [get_clocks {clk}] -max -add_delay [get_ports {trig_valid}]
set_input_delay 818.5 -clock [get_clocks {clk}] -max -add_delay [get_ports {trig_vaild}]
