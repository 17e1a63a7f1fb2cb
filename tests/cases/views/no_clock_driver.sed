/^set_driving_cell .*\[get_ports {clk}\]$/d
