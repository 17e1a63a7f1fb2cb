/^    pin("trig_valid") {$/,/^    pin(/s/timing_type : hold_rising;/timing_type : removal_rising;/
