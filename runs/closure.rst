Closure
=======

The closing run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8
ROUTE_THREADS=8`` in a clean clone of commit b09144b, with ``build/`` a link to an empty
folder under ``/var/cache``. It rebuilt every stage from synthesis to GDS, built the hand-off
views, ran the whole sign-off with ``--record`` and then the project's checks and their
planted-fault cases. It took 24 minutes on the 15 cores. The verdict was **SIGNOFF PASS**
(29 passed; not applicable: frozen, antenna, levels, faults, and record, which the run wrote
to ``runs/signoff.csv``). The project's checks passed, and each of the 22 planted faults of
the checks, the band check and the view check failed for its stated reason. The layout is byte for byte the one that the
flow builds at 4 threads, which we compared stage by stage.

What each class was, and what fixed it
---------------------------------------

The flow's own reports give the rows marked (flow); the others are sign-off figures.

======================  ==========================  ==========================  ===================================
Class                   Second whole sign-off       Closing run                 Fix
======================  ==========================  ==========================  ===================================
Mutants                 14 of 30, control 14 of 20  30 of 30, control 19 of 20  bench runs over every stream
Static IR drop          failed, stale feed points   1.44% VDD, 1.42% VSS        feed points on the present straps
Record                  no recorded run             written by this run         ``--record``
Hold buffers (flow)     4,785                       669                         gate copies, chains by clock leaf
Clock spread (flow)     62.2 ps SS, 42.3 ps FF      29.4 ps SS, 20.1 ps FF      the same, and a 57% density aim
Band density (R2-4)     not measured                61.8% placed, 63.4% routed  57% density aim
Setup slack, SS         +32.4 ps                    +46.4 ps
Hold slack, FF          +11.8 ps                    +11.7 ps
Power on the workload   80.9 mW                     80.99 mW
Die                     35,237 um2                  35,237 um2, 1.299:1         locked goals added, both met
======================  ==========================  ==========================  ===================================

Mutants
^^^^^^^

The survivors sat in the replacement order, the degree moves, the idle count, the log wrap
and the log banks' degree-weighted arbiters, which the bench loaded for a few streams only.
New bench runs meet every ordered pair of streams as oldest and next oldest in an
allocation, walk every stream's degree from 1 to 8 and back on useful, late and useless
reports, make each stream in turn the only one at the lowest degree, take every stream
across the end of the log, and check the first grant of every log bank for groups of streams
at low and high degree. The reference model predicts the victim and the grant wherever the
specification fixes them. The one survivor in control logic flips a degree bit of a stream
at the edge that frees it; a freed stream has no requests, is taken first by the next
allocation and gets its degree reloaded, so no port can see it. The bench's simulation time
is 3.7 s in this run, and coverage stays at 98.9% of lines and 97.9% of branches.

Clock tree and hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``runs/clock-tree.rst`` has the cause and the figures. The hold buffers sat on shift paths
between scan flops on different clock branches. Each stream clock gate is now copied for
every group of its registers on one side of the keep-out, and the chains are stitched again
leaf by leaf once the tree stands. In this run the register clock skew reads 30.6 ps, the
port registers lie within 11.2 ps of their mean, the mean arrival is 327.5 ps at SS and
178.4 ps at FF, and the least macro lead at FF is 55.5 ps (flow report), against 40 ps.

Stream band density
^^^^^^^^^^^^^^^^^^^

``make check-band`` measures the band between the log rows in 10 um bins. At the placer's
former density aim of 0.65 the densest bin held 68.9% after placement and 76.1% after
routing. At 0.57 it holds 61.8% and 63.4%, under the 65% of the floorplan, and R2-4 is
closed in ``doc/design_review.rst`` with those figures and the timing of the log read and
cycle 4.

Static IR drop
^^^^^^^^^^^^^^

The second whole run failed only because its feed points belonged to an older strap plan.
With the committed points, which assume the stacked die's 43.2 um micro-bump lattice, the
static drop at SS on the workload is 1.44% (9.06 mV) on VDD, at a clock buffer near the
north-east corner, and 1.42% (8.94 mV) on VSS, against 3%.

Constraints, test inputs and CI
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derates, drivers, loads and port budgets that every mode shares now stand in
``constraints/tpf_common.sdc``, which each mode's file sources. On the same layout, every
setup and hold figure of the sign-off timing check was the same before and after in all
three modes at SS, TT and FF, and the flow's stages rebuilt to identical files. The
planted-fault cases of the project's checks are files in ``tests/cases``. CI runs its
independent parts side by side on pinned cores. In a clean clone of commit ddcd7b7, with an
empty home folder, ``.ci/run`` took 9 minutes (7 steps passed, none failed), against 40
before.

Timing of the final layout
--------------------------

Sign-off slack in ps, every mode at every corner:

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    +46.4      +299.0     +369.7     +34.4      +22.2      +11.7
mbist   +46.4      +299.0     +369.7     +34.4      +22.2      +11.7
shift   +6,554.2   +6,674.0   +6,744.7   +34.4      +22.2      +11.7
======  =========  =========  =========  =========  =========  =========

The worst setup path runs from a stream's degree register through the cycle-4 bank request
logic to another stream's bank request register, 1,084 ps of data path. The launch clock arrives
57 ps after the capture clock, 45 ps after reconvergence:

::

    Startpoint: g_stream[15].u_stream.degree_q[0]$_DFFE_PP_
    Endpoint: g_stream[7].u_stream.request_bank_q[15]$_DFFE_PP_
                    0.0213    0.0014    0.3554 ^ g_stream[15].u_stream.degree_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                        1.4397   data arrival time
                    0.0131    0.0001    1.5489 ^ g_stream[7].u_stream.request_bank_q[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0350    1.5139   clock uncertainty
                              0.0112    1.5251   clock reconvergence pessimism
                             -0.0390    1.4861   library setup time
                                        0.0464   slack (MET)

The worst hold path is a shift path between two stream lookahead registers on different
gate copies that share the tree down to one leaf buffer:

::

    Startpoint: g_stream[5].u_stream.entry_data_q[5]$_DFFE_PP_
    Endpoint: g_stream[6].u_stream.entry_data_q[0]$_DFFE_PP_
         3    1.8588    0.0200    0.0373    0.1979 v g_stream[5].u_stream.entry_data_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                                        0.1980   data arrival time
                              0.0080    0.1990   clock uncertainty
                             -0.0175    0.1814   clock reconvergence pessimism
                              0.0049    0.1863   library hold time
                                        0.0117   slack (MET)

Electrical limits, clocks, SDC, exceptions and constraint coverage passed. The routed
layout has 62,070 placed cells (8,562 um2, a utilization of 52.4% as the sign-off command
counts it), 664,472 um of wire and no router violation. DRC found no marker outside the 14 rules that
stock blocks break too (72,336 markers there, not judged), on the 75 of the die's 374
windows that the deck ran on. LVS traced every net with no open and no short.

What failed or went unchecked
-----------------------------

- Nothing failed in the closing run.
- The bench left three outcomes open where the interface did not fix them: whether words
  read into a lookahead but not yet sent count against the budget cap of 8, whether a hit
  at the very ends of a stream's window confirms it, and that all streams waiting at the
  log head ask for a new word in the same cycle. Release 1.0.1 fixes all three in the
  interface and tests them on every stream. Its tests also showed that the window of a
  stream that has read 4,096 words or more counts its words modulo 4,096, which the
  interface now states (run record *Release 1.0.1*).
- One control mutant survives (a degree bit of a stream flipped at the edge that frees it),
  which no port can observe, as argued above.
- DRC ran on 75 of 374 windows, as the sign-off command draws them; the other windows were
  not checked in this run.
- The kit has no antenna rules and no LVS deck with device extraction, so the antenna check
  had nothing to find and LVS compared wires and pins only.
- The SRAMs have typical views only; their paths are estimates with a 10% derate.
- The kit's extraction rules hold one corner, so the SS and FF parasitics carry the same
  wires.
- Capture in scan mode is not simulated and no ATPG was run; the shift test of the project's
  checks passed on all 16 chains.

The routed picture, ``runs/routed.png``, was redrawn from this run's layout.
