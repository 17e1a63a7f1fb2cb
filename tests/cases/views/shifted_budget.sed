/-max -add_delay \[get_ports {trig_ready}\]$/s/^set_output_delay [-0-9.]* /set_output_delay 100.0 /
