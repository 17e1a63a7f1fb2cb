Release 1.2
===========

Release 1.2 of ``tpf`` puts 60 clusters of spare cells into the base layers of both speed
grades, so that a fix found after tape-out can be made in metal alone, and closes the block
again. The RTL is unchanged, and the synthesized netlists of both grades are byte for byte
those of release 1.1.1. The outline, the pins and the LEF abstract are unchanged too. The
plan is in the specification (Floorplan, Spare cells), its review in the design review (S
rows), and the spares' place in the hand-off in the integration notes (Spare cells).

Both grades were built and signed off from commit 5372c20, each in a clean clone with
``build/`` a link to an empty folder under ``/var/cache``. An earlier pair of release runs,
on commit e3ad7b1, signed off both grades too, but the 900 MHz grade's setup margin had
fallen by 8.1 ps. Its cause and fix are below (Setup margin at 900 MHz). The fix leaves the
800 MHz layout byte for byte as it was.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command, on 5372c20
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record THREADS=7 ROUTE_THREADS=7
       SIGNOFF_JOBS=4``
     - SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not
       applicable; PROJECT CHECKS PASSED, every planted case failed as it must, and the
       comparison with the released RTL passed; exit 0 after 125 minutes
     - SIGNOFF PASS, 29 passed, the same five not applicable; PROJECT CHECKS PASSED, every
       planted case failed as it must; exit 0 after 97 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N -j 4`` on the same build (``release-800-run`` at 800 MHz)
     - SIGNOFF PASS, 30 passed (the record compared, 24 of 24 figures), frozen, antenna,
       levels and faults not applicable; exit 0 after 80 minutes
     - SIGNOFF PASS, 30 passed (the record compared, 24 of 24 figures), frozen, antenna,
       levels and faults not applicable; exit 0 after 87 minutes

Both builds ran side by side on the 15 cores, and the layout stages ran at four threads
with seven for the detailed router. At 800 MHz the release run started once the target's
sign-off had ended, while the target still compared the RTL with the released one, and
wrote to a folder of its own. The test command, ``.ci/run`` (``make ci``), ran in a
third clean clone of 5372c20 with an empty ``HOME``: 8 passed, 0 failed, in 1,245 s while
both builds ran. The recorded runs wrote their figures to ``runs/signoff.csv``, which this
release commits.

The first release runs, on e3ad7b1, found one planted view case out of date. The
``late_input`` case raises the outside delay of ``cfg_req_data[24]`` by a fixed amount, set
to pass that port's margin by about 10 ps on the release 1.1 layouts (220 ps at 800 MHz,
40 ps at 900 MHz). The layouts with spares had margins of +238.3 and +113.5 ps there, so
the check rightly passed on the case and ``check-views-cases`` failed. The amounts are now
250 and 125 ps (commit 12293d2), and the case fails by 11.7 ps at 800 MHz and by
10.1 ps at 900 MHz in the runs above.

The sign-off summaries of the recorded runs read, in part:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 882 s
   PASS  electrical   19 of 19 items passed, 1944 s
   PASS  slack        54 of 54 items passed, 1948 s
   SIGNOFF PASS tpf-800: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  lvs          7 of 7 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  electrical   19 of 19 items passed, 1879 s
   PASS  slack        54 of 54 items passed, 1883 s
   SIGNOFF PASS tpf-900: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

Release 1.1.1's figures are from its recorded runs (commit 0738c3e), release 1.2's from the
runs above. Setup is at SS and hold at FF; ``mbist`` reads as ``func`` in both releases.

=====================================  ===================  ===================  ===================  ===================
Figure                                 800 MHz, 1.1.1       800 MHz, 1.2         900 MHz, 1.1.1       900 MHz, 1.2
=====================================  ===================  ===================  ===================  ===================
Setup, ``func`` and ``mbist`` (ps)     +33.9                +52.1                +21.9                +35.7
Setup, ``shift`` (ps)                  +6,576               +6,574               +6,562               +6,646
Hold, every mode (ps)                  +12.6                +13.0                +12.9                +12.4
Cells after synthesis                  56,948               56,948               57,260               57,260
Cells routed, with the spares          66,376               68,564               68,858               68,635
Cells routed, without the spares       66,376               67,604               68,858               67,675
Cell area (um2)                        9,174                9,380                9,304                9,386
Utilization of the core (sign-off)     54.2%                54.8%                54.6%                54.8%
Starting utilization, free area        58.2%                59.0%                58.3%                59.2%
Densest band bin (project check)       64.7%                63.0%                63.1%                60.8%
Static drop, VDD and VSS               1.28%, 1.49%         1.31%, 1.60%         1.45%, 1.74%         1.70%, 1.68%
Clock skew, worst corner (ps)          44.7                 59.3                 33.5                 29.7
Mean clock insertion at SS (ps)        342.8                332.6                326.2                346.4
Power on the workload (mW)             81.47                81.98                88.05                88.31
Clock power (mW)                       2.63                 2.95                 2.93                 3.09
Wire length (mm)                       717.0                692.2                727.1                734.4
Routing violations, DRC markers        0, 0                 0, 0                 0, 0                 0, 0
=====================================  ===================  ===================  ===================  ===================

The starting utilization comes from the floorplan check, the band from ``make check-band``;
all else from the sign-off reports. The 960 spares take 117.2 um2, so the logic's cell area
changed by +89 um2 at 800 MHz and -36 um2 at 900 MHz. The spares add 93 uW to the workload's
power, almost all of it at the 120 spare flops' clock pins, and 1.0 uW of leakage.

What changed and why
--------------------

Spare stage. A stage after the power grid places the 60 clusters fixed at the planned
corners, ties every spare input but the flop clocks low, and marks the spares dont-touch.
Every later stage checks the spares before it saves. Both scan stitches and the chain file
leave the spare flops out, the floorplan check holds the placed layout to the plan (counts,
places, reach, ties, chains), and ``make handoff`` lists the spares.

Band density. With the placer's density aim at 0.57, the first layouts with spares held
65.4% (800 MHz) and 67.8% (900 MHz) in their densest band bins after routing, in bins next
to the keep-out that hold no spare. The spares outside the band took room where the placer
had put logic, and the band took it. At an aim of 0.55 the densest bins hold 63.0% and
60.8%.

ECO. At 900 MHz the first layout left detailed routing with eleven slew misses, up to
494 ps, on nets round the keep-out whose routes read far above the repair's estimates, and
one ECO round left three for sign-off (337 ps at worst). The ECO now runs a second round on
the extracted wires of the first and ended clean. Global routing repairs setup a second
time only where the first round's routes miss the gate: at 900 MHz the first round read
-32.8 ps and the second +4.5 ps, while at 800 MHz a second round, run where the first
had left two endpoints a few ps short, resized most cells again and ended at -32.6 ps. The ECO
keeps 15 ps of setup in hand on the extracted wires (see below).

Setup margin at 900 MHz
-----------------------

The first release runs of 1.2 signed off the 900 MHz grade at +13.8 ps of setup at SS,
8.1 ps under release 1.1.1's +21.9 ps. Its worst path ran from stream 0's
``request_bank_q[10]`` through log bank 10's arbiter to its ``port_addr_q[7]``, the class of
path that also limits release 1.1.1 (stream 3 to log bank 13's ``port_addr_q``). The
arbiter's cone lay west of the keep-out, crossed its north edge and came back, and the port
register stood in the band, 45 um north of its bank. Every log bank's arbiter takes requests
and rows from all 24 streams and answers them in the same cycle, so its registers and cone
spread over the streams' whole area in both releases.

We first took the lower density aim for the cause, since it spreads the cone. Development
runs at 900 MHz do not bear that out. They ran on this machine at the flow's fixed thread
count, and each rebuilt the layout from synthesis:

==========================================  =============  ============  ============  ==========
Flow                                        Global route   Routed,       After ECO,    Sign-off
                                            after repair   before ECO    flow timer
==========================================  =============  ============  ============  ==========
Release 1.1.1 (d9e6a17), aim 0.57           -20.6          not run       not run       +21.9
Release 1.2 (12293d2), aim 0.55             +4.5           -40.4         +6.6          +13.8
12293d2 with the aim at 0.57                -10.2          not run       not run       not run
5372c20, ECO aim 15 ps                      +4.5           -40.4         +17.1         +35.7
==========================================  =============  ============  ============  ==========

Setup slack in ps at SS. The sign-off figures are those of the recorded release runs of
the same flows: release 1.1.1's, the first runs of 1.2 on e3ad7b1, and the runs above.

At global route the layout with spares reads 25 ps better than release 1.1.1's, and a
higher density aim makes it worse, not better. The loss arises after detailed routing. The
routed layout read -40.4 ps on its extracted wires, and the ECO repaired setup only up to
zero, so that the worst path ended at +6.6 ps in the flow's timer and +13.8 ps at sign-off.
Nothing in the flow held setup above zero once the layout was routed, and release 1.1.1's
margin was what its last repair happened to leave.

The ECO now keeps 15 ps of setup at SS in hand on the extracted wires
(``eco_setup_margin``), and also runs where the routed layout meets timing with less than
that. At 900 MHz its first round resized or added 63 cells and rerouted 172 nets, and the
second round mended the electrical misses that the first left, with two cells on four
nets. The flow's timer reads +17.1 ps and sign-off +35.7 ps, where the worst path now runs
from log bank 1's ``upper_q[17]`` to its ``eligible_q[14]``. Hold stays at +12.4 ps. At
800 MHz the routed layout reads +25.8 ps, above the aim, so its ECO changes nothing more,
and its final DEF and netlist are byte for byte those of the first release run.

Not run or not done
-------------------

- ``make check-floorplan`` is not part of ``make signoff``. It ran in CI and, with its
  planted cases, on both release builds after their sign-off. It passed at both grades,
  with the farthest logic cell 23.7 um from a cluster outside the pin channels and
  33.3 um (800 MHz) or 33.9 um (900 MHz) in a channel, and all six cases failed as they
  must.
- The clock skew at 800 MHz rose from 44.7 to 59.3 ps at SS. The latest registers are the
  ``request_bank_q`` registers of streams 5 and 3 behind their clock gates (379 ps), on
  leaves that spread over 22 um just south of the keep-out, and the earliest are the filter's
  ``pf_data_q`` at the south edge of the core (320 ps). Release 1.1.1 spread from 324 to
  369 ps.
  No limit applies to the skew beyond the port skew, which passes, and setup rose to
  +52.1 ps, so the tree was left as it is.
- The mutant draw, the bench and coverage ran in both recorded runs and gave release
  1.1.1's figures. The testbench is unchanged.
- A metal-only change with a spare was not part of this release. The review made one on a
  copy of an earlier 800 MHz layout: a spare flop's D and QN rewired, routed clean, and the
  sign-off's ``[frozen]`` check with ``base_layers``, ``clock_tree`` and ``placement``
  kept passed with no cell changed.
