Release 1.5
===========

Release 1.5 of ``tpf`` rebuilds the base layers of both speed grades with the index's
set-age table in place of the age sweep, so that the engine takes one trigger every two
cycles on every pattern of triggers while an entry more than one lap old still never hits.
The rule is in the interface document (Trigger port, Recording) and its derivation in the
specification (Memories). The outline, the pins and the LEF abstract of both grades are
those of release 1.4, byte for byte.

Commands and verdicts
---------------------

Both grades were signed off from commit 2977105, each in a clean clone of its own with
``build/`` a link to an empty folder under ``/var/cache``, and the two builds ran side by
side on the 15 cores. ``make signoff`` cleaned the flow, built the grade from the sources
to GDS with its views, and ran the whole sign-off and the project's checks. The views that
it built equal the committed ones (``rebuilt``, 11 of 11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command, on 2977105
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=7
       SIGNOFF_JOBS=J``, J = 6 at 800 MHz and 4 at 900 MHz
     - SIGNOFF PASS, 29 passed. Frozen, antenna, levels, faults and record not
       applicable. Every project check passed, every planted case failed as it must, and
       the comparison with the RTL of release 1.2.1 (with the repairs applied) passed;
       exit 0 after 75 minutes
     - SIGNOFF PASS, 29 passed, the same five not applicable. Every project check passed
       and every planted case failed as it must; exit 0 after 95 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N -j 6`` on the same build
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), frozen, antenna,
       levels and faults not applicable; exit 0 after 52 minutes
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), the same four not
       applicable; exit 0 after 47 minutes

The recorded runs wrote their figures to ``runs/signoff.csv``, which this release commits
(2902d68). The test command, ``.ci/run`` (``make ci``), ran in a clean clone of 2902d68
with an empty ``HOME`` after the two sign-off builds (9 passed, 0 failed, in 46 minutes, most
of it the eight bench cases on one thread). ``make check-bench-cases GRADE=800 THREADS=4``
on the working tree of the same RTL and bench failed on each of its eight cases as it must.

Lines of the release runs' output (800 MHz; the 900 MHz run printed the same lines but for
their times)::

   PASS  electrical   19 of 19 items passed, 1466 s
   PASS  slack        54 of 54 items passed, 1470 s
   PASS  power        3 of 3 items passed, 2084 s
   PASS  ir           2 of 2 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2814 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tpf-800: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpf-900: 30 passed; not applicable: frozen, antenna, levels, faults

Layouts before the signed-off one
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layouts without the band blockage and at 85% open were built with ``make final
THREADS=4 ROUTE_THREADS=4`` at both grades on the working tree, those at 90% and 95% open in
copies of it (95% at 800 MHz only), and each was judged with ``make check-band`` and the
flow's own timer; none was signed off. They are the rows of the run table that name no
sign-off. The committed views come from the 90% layouts built again on the working tree with
``THREADS=4 ROUTE_THREADS=7``, the settings of the signed-off runs, which gave the same
timing and band figures.

What changed and why
--------------------

Trigger rate. Release 1.4 kept a way's age below the 8,192 at which its 13-bit pointer
looks fresh again by a sweep that reads each index row, and held ``trig_ready`` low for a
slot whenever the sweep's debt reached 64. A trigger holds its index bank for its read and
its write, so a bank that takes every trigger has no cycle for a sweep read. The new bench
test ``trigger_rate`` measured it on the RTL of release 1.4 (c0dffd4):

::

   ERROR cycle 23106: trigger rate, every miss in index bank 1: 1846 triggers in 4000
     cycles and 154 slots with trig_ready held low, expected 2000 triggers and no held slot
   ERROR cycle 29469: trigger rate, every miss in one index bank, the next bank after each
     held slot: 1500 triggers in 4000 cycles and 500 slots with trig_ready held low

No sweep that reads the single-port macros can keep the rate here, so the age moved to
flip-flops: two bits for each of the 1,024 sets (written in the current lap, stale), marked
at each lap end, read with the index row. A set that is not stale was written less than two
laps ago, so its newer way's pointer is exact, and a write keeps the older way only while
it is fresh. An older way that looks fresh beside a stale newer way has wrapped and is taken
as stale; the new test ``wrapped`` drives that case in both ways. The sweep, its debt and
its claim on ``trig_ready`` are gone (5dd0d40). On this RTL ``trigger_rate`` takes 2,000
triggers in each case with no held slot, and every other bench figure is unchanged.

Size and floorplan. The table is 2,048 registers with their decode, update and read logic.
Synthesis counts 64,580 cells at 800 MHz and 65,024 at 900 MHz (57,770 and 57,836 in
release 1.4, by the same count), and the floorplan starts at 68.0% and 68.3% of the free
area with the spares, against 59.5% (``starting_utilization``, still open). The floorplan
stage's runaway stop moved from 60% to 70%.

Stream band. The first layouts of the new RTL (flow settings of release 1.4) routed clean
with +20.1 ps (800 MHz) and +15.2 ps (900 MHz) of setup in the flow's timer, but failed the
band check:

::

   FAIL  stream band density: all cells fill at most 65.6% of free rows, in the bin at
     (192.2, 91.5) um, 1 of 68 bins over the limit of 65%
   FAIL  stream band density: all cells fill at most 70.5% of free rows, in the bin at
     (153.2, 59.0) um, 1 of 68 bins over the limit of 65%

The placer reported a minimum feasible density of 0.567 against its aim of 0.55, so it
filled every bin alike: the band's bins left detailed placement at 55.2% mean (50.9% and
52.4% in release 1.4), and the repair at global route took the 900 MHz bin at the band's
south edge from 64.5% to 70.5%, with 55 hold and 65 rebuffer cells standing there. A partial blockage over the band (the band less the
keep-out) for global placement alone, destroyed before detailed placement, with the aim
raised above the new minimum, moves the difference out of the band. At 85% open the
900 MHz layout passed at 59.8%, but at 800 MHz the repair after the tree displaced cells
from the fuller rows outside into the band's north edge (70.4%, 11 bins over); at 95% the
800 MHz band reached 67.4% (2 bins over). At 90% open the band's bins leave global
placement at 52% mean, and both grades pass (74ba862):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Band, all cells, densest 10 um bin
     - Release 1.4
     - 1.5, no blockage
     - 1.5, 90% open
   * - 800 MHz, routed
     - 61.1%
     - 65.6%
     - 63.0%
   * - 900 MHz, routed
     - 64.4%
     - 70.5%
     - 62.2%
   * - Flow setup slack at SS, 800 / 900 MHz
     - +32.4 / +14.0 ps
     - +20.1 / +15.2 ps
     - +36.4 / +23.9 ps

Outside the band 39 (800 MHz) and 45 (900 MHz) of the 117 bins end over 65%, at most
70.2% and 73.6%, which no rule limits; both grades route with no violation.

Before and after
----------------

Release 1.4's figures are from its recorded runs (commit a10eff3), release 1.5's from the
recorded runs of 2977105 above. Setup is at SS and hold at FF; ``mbist`` reads as ``func`` in
both releases. The register and macro lines come from the project's clock report in the
final stage (``final/clock.rpt``), the SLVT share and the band from the project's checks,
the rest from the sign-off reports.

=====================================  ===============  ===============  ===============  ===============
Figure                                 800 MHz, 1.4     800 MHz, 1.5     900 MHz, 1.4     900 MHz, 1.5
=====================================  ===============  ===============  ===============  ===============
Power on the workload (mW)             43.94            43.94            46.48            46.58
Macros, Liberty (mW)                   8.07             6.45             8.75             6.93
Logic: clock, flops, combinational     2.94, 3.59,      3.18, 5.03,      3.80, 4.03,      4.03, 5.65,
(mW)                                   2.14             2.08             2.70             2.77
Setup, ``func`` and ``mbist`` (ps)     +53.6            +51.3            +30.5            +40.4
Setup, ``shift`` (ps)                  +6,536           +6,525           +6,640           +6,612
Hold, every mode (ps)                  +12.1            +12.1            +13.2            +11.3
Clock skew, sign-off (ps)              28.6             35.1             33.0             32.2
Mean clock insertion at SS (ps)        370.4            347.3            392.5            358.4
Registers, SS skew and mean (ps)       27.3, 370.6      35.5, 348.0      33.3, 392.8      32.2, 358.9
Registers, FF skew and mean (ps)       26.7, 209.1      22.7, 198.2      29.2, 220.6      26.1, 205.0
Macro lead at FF (ps)                  59.8 to 70.8     52.7 to 64.4     59.2 to 67.7     59.8 to 67.8
Registers                              8,678            10,697           8,678            10,697
Cells after synthesis                  57,750           64,560           57,816           65,004
Cells routed, with the spares          69,365           76,011           72,323           78,866
Clock gates (ICG cells)                245              206              237              210
SLVT share (own check)                 12.7%            9.8%             18.3%            16.7%
Starting utilization (own check)       59.5%            68.0%            59.5%            68.3%
Static drop, VDD and VSS               1.01%, 1.09%     1.10%, 1.41%     1.03%, 1.19%     1.33%, 1.47%
Densest band bin (own check)           61.1%            63.0%            64.4%            62.2%
Wire length (mm)                       720.6            727.7            722.1            713.6
Routing violations, DRC markers        0, 0             0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============  ===============

The 2,019 new registers are the table's 2,048 less the sweep's cursor, debt and row
registers that synthesis no longer needs. The table's flip-flops see a clock edge in every
cycle, so the flops' power rose by 1.4 and 1.6 mW, while the index macros, which the sweep
no longer reads in idle cycles, lost 1.6 and 1.8 mW of Liberty power. The worst drop now
lies among the table's flip-flops in the north-west. The clock tree's mean insertion at SS
fell by 23 and 34 ps with 2,019 more sinks, and its skew rose by 6.5 ps at 800 MHz. The
workload's figures (500 triggers and 1,000 prefetches per 1,000 cycles, the first prefetch
in cycle 9, MBIST in 5,135 cycles) are those of release 1.4. The coverage is 98.97% of lines
and 98.41% of branches (98.99% and 98.47% in release 1.4).

What was not run or stays open
------------------------------

- The starting utilization of 68.0% (800 MHz) and 68.3% (900 MHz) misses the required 53%
  by more than before (59.5%). Within the locked die area it would take about a fifth fewer
  cells; no change for it was tried.
- The wrap check of the set-age table and the bound that it rests on (a set that is not
  stale was written less than 8,192 good triggers ago, and a kept way is less than 4,096
  older than the newer one) are derived in the specification and driven by the ``wrapped``
  test at one set and position, not proven. An assertion holds that a lookup never meets a
  write or a lap end.
- ``trigger_rate`` ran at ``STREAM_COUNT`` 12 once, outside the sign-off, in a scratch copy
  (2,000 triggers in each case); the other tests ran at the design's 24 streams only.
- Outside the stream band, 39 (800 MHz) and 45 (900 MHz) of the 117 bins end over 65%, at
  most 73.6%; no rule limits them, and both grades route with no violation.
- Two mutants survive (10 and 103) and a third (98) was set aside by sign-off's own rule;
  all three are on the pending list, equivalent at the ports by reasoning, as in release
  1.4.
- The comparison with release 1.2.1 applies the repairs, now with the set-age table in
  place of the sweep, to the released RTL, so it shows that the two RTLs with the same
  repairs do not differ under its random stimulus, whose triggers never kept one index
  bank busy. It does not show release 1.5 equal to release 1.4 outside the repaired cases.
- No ECO or metal-change script became obsolete in this release; the metal-only change of
  release 1.2.1 still runs at 3a8cf05 (README).
