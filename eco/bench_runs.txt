# Bench runs of the changed design, added to those of release 1.2
+test=late_hold
+test=late_hold_resets +verilator+rand+reset+2 +verilator+seed+15
