/^      ctrl_late_hold_q <= 1'b0;$/d
