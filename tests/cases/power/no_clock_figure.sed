/^  "clock_power_mw": /d
