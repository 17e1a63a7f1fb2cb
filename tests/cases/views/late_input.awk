# The late outside delay of cfg_req_data[24] raised by raise ps
/^set_input_delay .* -max -add_delay \[get_ports \{cfg_req_data\[24\]\}\]$/ { $2 = sprintf("%.4f", $2 + raise) }
{ print }
