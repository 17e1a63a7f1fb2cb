Second whole sign-off
=====================

This run is ``signoff run signoff/tpf.toml -j 8`` on the layout that ``make gds`` built with the
macros on track rows and the reworked grid (M7 cut to short stacks between M6 and M8, M8 and M9
at 5.4 um per net), and on the testbench that holds the design's assertions off until the first
reset has acted. It took 28 minutes. The verdict was SIGNOFF FAIL.

What changed since the first whole run
--------------------------------------

==========================  ==========================  ==========================
Item                        First run                   This run
==========================  ==========================  ==========================
DRC (outside stock rules)   15,869 markers (V6, M7)     0
Bench runs                  did not build               11 of 11 pass
Coverage                    did not run                 98.9% lines, 97.9% branches
Gate-level simulation       did not run                 22 of 22 items pass
Mutants                     did not run                 14 of 30, control 14 of 20
Setup slack, SS             +23.2 ps                    +32.4 ps
Hold slack, FF              +8.8 ps                     +11.8 ps
Power on the workload       80.4 mW                     80.9 mW
IR drop                     3.57% VDD, 3.98% VSS        1.47% VDD, 1.53% VSS
==========================  ==========================  ==========================

Failing items
-------------

- ``ir``: ``power.sources: ['M9', 12.96, 10.68] lies on no wire of VDD``. The feed points in
  the configuration at the start of the run belonged to the older strap plan. The points now
  in the configuration lie on the present M9 straps of their nets. A separate run,
  ``signoff run signoff/tpf.toml --only power,ir``, on the same layout with those points
  passed: 1.47% (9.27 mV) on VDD and 1.53% (9.67 mV) on VSS at 80.9 mW, against 3%.
- ``mutants``: 14 of 30 caught against 26 needed. Survivors include
  ``g_stream[21].u_stream.degree_next[1]`` stuck at 1, ``u_stream_ctrl.idle_q`` bits and the
  replacement age matrix ``older_q``. The bench drives few streams and few reports, so the
  degree, idle and replacement logic of most streams is never loaded. Better tests are needed.
- ``record``: no recorded whole run yet.

Not checked
-----------

- The macros have typical views only; timing and power through them are estimates.
- The band density of the stream logic (design review R2-4) was not measured.
