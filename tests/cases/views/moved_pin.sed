/^  PIN trig_valid$/,/^  END trig_valid$/s/RECT .*/RECT  0 100.000 0.084 100.024 ;/
