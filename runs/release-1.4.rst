Release 1.4
===========

Release 1.4 of ``tpf`` rebuilds the base layers of both speed grades with three repairs of
the RTL: the age sweep, the budget unit given back across a reallocation, and the victim of
the trigger after an idle free. The rules are in the interface document (Recording and
Streams) and the sweep's derivation in the specification (Memories). The outline, the pins
and the LEF abstract of both grades are those of release 1.3, byte for byte.

Commands and verdicts
---------------------

Both grades were signed off from commit a10eff3, each in a clean clone of its own with
``build/`` a link to an empty folder under ``/var/cache``, and the two builds ran side by
side on the 15 cores. ``make signoff`` cleaned the flow, built the grade from the sources
to GDS with its views, and ran the whole sign-off and the project's checks. The views that
it built equal the committed ones (``rebuilt``, 11 of 11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command, on a10eff3
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=7
       SIGNOFF_JOBS=J``, J = 6 at 800 MHz and 4 at 900 MHz
     - SIGNOFF PASS, 29 passed. Frozen, antenna, levels, faults and record not
       applicable. Every project check passed, every planted case failed as it must, and
       the comparison with the RTL of release 1.2.1 (with the repairs applied) passed;
       exit 0 after 60 minutes
     - SIGNOFF PASS, 29 passed, the same five not applicable. Every project check passed
       and every planted case failed as it must; exit 0 after 89 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N -j 6`` on the same build
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), frozen, antenna,
       levels and faults not applicable; exit 0 after 45 minutes
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), the same four not
       applicable; exit 0 after 51 minutes

The recorded runs wrote their figures to ``runs/signoff.csv``, which this release commits.
The test command, ``.ci/run`` (``make ci``), ran in a clean clone of a10eff3 with an empty
``HOME`` after the two builds (9 passed, 0 failed, in 37 minutes). ``make
check-bench-cases THREADS=4`` on the working tree of the same RTL and bench failed on each
of its six cases as it must.

Lines of the release runs' output (800 MHz; the 900 MHz run printed the same lines but for
their times)::

   PASS  electrical   19 of 19 items passed, 1515 s
   PASS  slack        54 of 54 items passed, 1519 s
   PASS  power        3 of 3 items passed, 1664 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 2524 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tpf-800: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpf-900: 30 passed; not applicable: frozen, antenna, levels, faults

Earlier runs of this release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layouts were first built from f6c72e6 (the RTL and flow of 1b59f40) in clean clones with
``make gds routed-picture handoff GRADE=N THREADS=4 ROUTE_THREADS=7``, their views were
committed as 3257971, and ``make signoff`` then ran on clean clones of 3257971. The 800 MHz
run was stopped when the 900 MHz one failed, since both ran under one process group; its
sign-off had passed every check that had reported (23, among them slack, electrical, bench,
coverage and power). The 900 MHz run failed ``electrical``:

::

   FAIL  electrical   16 of 19 items passed, 1467 s
           fail slew/func/SS: 2 pins over; worst u_log.g_bank[11].u_sram.u_clock_gate.u_icg/GCLK
           0.3852 ns (at most 0.32), u_log.g_bank[10].u_sram.u_clock_gate.u_icg/GCLK 0.3806 ns

The two pins are the clock outputs of the gates of log pair 5, which the clock tree stage
had sized ``ICGx1``: its pair sizing picks the gate and buffer sizes whose lead comes nearest
the middle of the window and did not look at slew. On the routed layout every ``ICGx1``
drives the macro's 25 fF clock pin at about 380 ps at SS with one to three microns of wire,
and every ``ICGx2`` at about 193 ps, so the cell size alone decides it, and the ECO stage does
not size clock gates. The flow's final stage reported the two pins (``timing.electrical``)
and went on. Commit 09f805c starts the gate sizes at ``ICGx2``. The 800 MHz layout, which
used no ``ICGx1``, came out the same, byte for byte in the final DEF, and its views did not
change; the 900 MHz layout took ``ICGx2`` to ``ICGx5`` on every pair, and its Liberty views
and SDCs were renewed (a10eff3). The 900 MHz flow then read -34.2 ps at SS after detailed
routing and +14.0 ps after the two ECO rounds.

What changed and why
--------------------

Age sweep. A trigger holds its index bank for its read and its write, and the sweep started
a row only when the cursor's bank was idle. A bank that takes a trigger in every slot is
never idle, so the cursor stopped at its first row and the sweep of all four banks stopped
with it. A miss ``x`` followed by 8,191 misses in one bank and then ``x`` again found ``x``'s
way 8,192 positions old, looking fresh, and allocated a stream (``ALLOCATIONS`` 1), both
with the misses in ``x``'s bank and in another. The sweep now keeps a debt, one for each
good trigger less three for each set read, and at 64 holds ``trig_ready`` low until it has
read its set. A pass over the 1,024 sets then takes at most 3,137 good triggers, under the
4,096 of the stale window. With the misses spread over the banks the debt never reaches the
limit and the bench's rates are those of release 1.3; with every miss in one bank the
engine takes 461 triggers per 1,000 cycles, one slot in every twelve triggers going to the
sweep.

Budget return. A candidate that the filter drops or that ``pf_rst_n`` discards gives its
unit back at the second edge after it entered the issue register. The return was masked by
``cancel``, the allocation of the cycle before it was formed, so an allocation at the edge
between let the unit reach the new owner, which then sent one request more than its
initial degree (6 at degree 5). The mask now also takes the allocation of the cycle in
which the return is formed. An allocation at the edge of the return itself already set the
budget.

Victim after an idle free. The stream controller frees an idle stream in the cycle after
the decision of the trigger that completes its count, and registered the victim in that
same cycle from the valid bits before the free. The next trigger, two cycles later, then
found the stream free in its windows but not as the victim, and replaced stream 1, a live
stream, while stream 0 stood free. A stream whose count has expired now counts as free
when the victim is registered, so that trigger takes it.

Starting utilization. The requirements ask for 53% of the free area. The floorplan check
held the start to the floorplan stage's stop of 60% instead. It now holds it to 53% and
reports the figure as open while ``starting_utilization`` is listed on the open items, and
fails when it is not (a new floorplan case). The layouts start at 59.5% with the spare
cells at both grades, against 59.0% and 59.2% in release 1.2, and the outline is held at
the locked die area.

RTL against the release. The comparison at the ports with release 1.2.1 (``make
check-rtl-history``) found the repaired RTL different, as it must: ``pf_valid`` at cycle
20,917 of the first seed. It now applies the RTL part of the repair to the released RTL
first (``tests/history/repairs.diff``), and then found no difference in 4,800,000 cycles
over 16 seeds and no late SRAM read.

Tests. The bench takes three tests, ``sweep``, ``budget`` and ``idle_free`` (test notes,
Functional bench), each of which fails on the RTL of release 1.3, and three bench cases
that take each repair back (test notes, Bench cases).

Before and after
----------------

Release 1.3's figures are from its recorded runs (commit 8a88f35), release 1.4's from the
recorded runs of a10eff3 above. Setup is at SS and hold at FF; ``mbist`` reads as ``func`` in
both releases. The register and macro lines come from the project's clock report in the
final stage (``final/clock.rpt``), the SLVT share and the band from the project's checks,
the rest from the sign-off reports.

=====================================  ===============  ===============  ===============  ===============
Figure                                 800 MHz, 1.3     800 MHz, 1.4     900 MHz, 1.3     900 MHz, 1.4
=====================================  ===============  ===============  ===============  ===============
Power on the workload (mW)             43.96            43.94            45.77            46.48
Macros, Liberty (mW)                   8.07             8.07             8.75             8.75
Logic: clock, flops, combinational     3.01, 3.58,      2.94, 3.59,      3.23, 4.03,      3.80, 4.03,
(mW)                                   2.10             2.14             2.56             2.70
Setup, ``func`` and ``mbist`` (ps)     +39.6            +53.6            +32.1            +30.5
Setup, ``shift`` (ps)                  +6,564           +6,536           +6,590           +6,640
Hold, every mode (ps)                  +13.7            +12.1            +10.0            +13.2
Clock skew, sign-off (ps)              28.2             28.6             40.5             33.0
Mean clock insertion at SS (ps)        362.3            370.4            363.2            392.5
Registers, SS skew and mean (ps)       27.5, 362.7      27.3, 370.6      40.0, 364.1      33.3, 392.8
Registers, FF skew and mean (ps)       25.9, 204.3      26.7, 209.1      35.7, 204.5      29.2, 220.6
Macro lead at FF (ps)                  59.0 to 64.5     59.8 to 70.8     62.1 to 69.5     59.2 to 67.7
Registers                              8,671            8,678            8,671            8,678
Cells after synthesis                  56,831           57,750           57,408           57,816
Cells routed, with the spares          68,794           69,365           69,130           72,323
Clock gates (ICG cells)                243              245              222              237
SLVT share (own check)                 13.1%            12.7%            17.4%            18.3%
Static drop, VDD and VSS               1.20%, 1.30%     1.01%, 1.09%     1.17%, 1.24%     1.03%, 1.19%
Densest band bin (own check)           62.4%            61.1%            63.6%            64.4%
Wire length (mm)                       704.3            720.6            732.1            722.1
Routing violations, DRC markers        0, 0             0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============  ===============

The seven new registers are the sweep's debt. The repairs add about 900 cells after
synthesis at 800 MHz and 400 at 900 MHz, and the 900 MHz layout ends with 3,000 more cells
than release 1.3's, mostly repair buffers; its setup fell by 1.6 ps and its power rose by
0.71 mW, 0.57 mW of it in the clock tree, whose macro gates are now ``ICGx2`` or larger. Hold
at 900 MHz rose from +10.0 to +13.2 ps and the register skew fell from 40.5 to 33.0 ps. At
800 MHz the power is that of release 1.3 within 0.02 mW and setup rose by 14 ps; these are
layout-to-layout differences of a new synthesis, not effects that the repairs were made
for. The workload's figures (500 triggers and 1,000 prefetches per 1,000 cycles, the first
prefetch in cycle 9, MBIST in 5,135 cycles) are those of release 1.3.

What was not run or is open
---------------------------

- The starting utilization of 59.5% misses the required 53%. Within the locked die area it
  would take about a tenth fewer cells; no change of the RTL or the flow for it was tried.
- With every trigger in one index bank the engine takes 461 triggers per 1,000 cycles,
  where release 1.3 took 500 and let the sweep stall. The bench's saturated workload, whose
  triggers the hash spreads, still takes 500.
- The sweep's bound of 3,137 good triggers is derived in the specification and held in the
  bench by the ``sweep`` test and an assertion on the debt, not proven.
- The bench tests read the stream count from ``PARAM`` but ran only at the design's 24
  streams.
- The 800 MHz run of 3257971 was stopped by mistake, with the 900 MHz run, before its
  mutants and project checks; the run of a10eff3 is the complete one.
- Two mutants survive (10 and 103) and a third (98) was set aside by sign-off's own rule;
  all three are on the pending list, equivalent at the ports by reasoning.
- The comparison with release 1.2.1 now applies the repairs to the released RTL, so it no
  longer shows that release 1.4 equals release 1.3 at the ports outside the repaired
  cases; it shows that the two RTLs with the same repairs do not differ under its random
  stimulus.
