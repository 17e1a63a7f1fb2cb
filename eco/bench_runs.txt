# Tests of the changed design, each added to a run of release 1.2 whose plusargs start as given
+test=errors +then=late_hold
+test=reset_both +then=late_hold_resets
