Release 1.3
===========

Release 1.3 of ``tpf`` rebuilds the base layers of both speed grades with ``CTRL.late_hold``
in the RTL and every SRAM macro's clock gated in its wrapper, and restructures the register
clock tree. The plan is in the specification (Power, SRAM clock gates; Clocking and modes),
its review in the design review (C rows), and what changes for the slice in the integration
notes (Release 1.3). The outline, the pins and the LEF abstract of both grades are those of
release 1.2.1, byte for byte.

Commands and verdicts
---------------------

Both grades were signed off from commit 8a88f35, each in a clean clone of its own with
``build/`` a link to an empty folder under ``/var/cache``, and the two builds ran side by
side on the 15 cores. ``make signoff`` cleaned the flow, built the grade from the sources
to GDS with its views, and ran the whole sign-off and the project's checks. The views that
it built equal the committed ones (``rebuilt``, 11 of 11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command, on 8a88f35
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=7
       SIGNOFF_JOBS=J``, J = 6 at 800 MHz and 4 at 900 MHz
     - SIGNOFF PASS, 29 passed. Frozen, antenna, levels, faults and record not
       applicable. Every project check passed, every planted case failed as it must, and
       the comparison with the RTL of release 1.2.1 passed; exit 0 after 118 minutes
     - SIGNOFF PASS, 29 passed, the same five not applicable. Every project check passed
       and every planted case failed as it must; exit 0 after 151 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N -j 6`` on the same build
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), frozen, antenna,
       levels and faults not applicable; exit 0 after 88 minutes
     - SIGNOFF PASS, 30 passed (the record compared, 25 of 25 figures), the same four not
       applicable; exit 0 after 89 minutes

The recorded runs wrote their figures to ``runs/signoff.csv``, which this release commits.
At 900 MHz they equal those of the earlier run of 6f4b1f3 (below), whose layout is the same
but for the GDS's time stamps, so those rows did not change. At 800 MHz setup moved by
0.01 ps, power by 0.2 uW and the wire length by 88 um, from the one resized inverter. The
test command, ``.ci/run`` (``make ci``), ran in a clean clone of 8a88f35 with an empty
``HOME``, beside the two builds: 9 passed, 0 failed, in 33 minutes. It ran again in a
clean clone of 3bb38bd, the last commit that changes a script or a check, with an empty
``HOME``, beside the two release runs: 9 passed, 0 failed, in 30 minutes.

Two commits follow 8a88f35 with effect on a build. 6d5bcae drops a branch of the clock tree
stage that could no longer be taken (a cut at the keep-out's middle for gate groups that
straddle it, since the groups are now formed per side of the keep-out), and ``make cts
GRADE=800`` and ``GRADE=900`` at four threads then wrote the same database as the builds
above, byte for byte. 3bb38bd adds the read-timing checker to ``make check-rtl-history``
(test notes, RTL against the release), a project check that reads the RTL alone. ``make check-rtl-history THREADS=4`` on
its tree found no late read and no difference at the ports in 4,800,000 cycles over 16
seeds, and ``make check-rtl-history-cases`` failed on each of its four cases as it must.

In both recorded runs of 8a88f35, sign-off's own proof found mutant 98 equivalent within its
time limit, so the control logic reads 19 of 20 caught (95%). In the runs of 6f4b1f3 the
proof ran out of time on it and it counted as a survivor (18 of 20). It stays on the pending
list with its reason.

Lines of the release runs' output (``signoff run ... --release``, 800 MHz; the 900 MHz
run printed the same lines but for their times)::

   PASS  electrical   19 of 19 items passed, 2860 s
   PASS  slack        54 of 54 items passed, 2865 s
   PASS  power        3 of 3 items passed, 2882 s
   PASS  ir           2 of 2 items passed, 3137 s
   PASS  mutants      2 of 2 items passed, 4459 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tpf-800: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tpf-900: 30 passed; not applicable: frozen, antenna, levels, faults

Earlier runs of this release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Commit 6f4b1f3 was built and run in one clean clone first. Its flow and sources are those of
2081f90. The clone built both layouts and their views from 2081f90 (``make gds handoff
GRADE=N THREADS=4 ROUTE_THREADS=7``), the views were committed as 6f4b1f3, and ``make
signoff`` then built both grades again.

- 800 MHz: SIGNOFF FAIL, 28 passed, ``electrical`` failed on one pin, ``rebuffer1930/A``,
  whose slew is 321.2 ps against the limit of 320 ps at SS in every mode. Every project
  check passed; exit 2 after 126 minutes.
- 900 MHz: SIGNOFF PASS, 29 passed. Every project check passed, but the planted view case
  ``late_input`` passed the view check (below), so the target ended with exit 2 after 125
  minutes. ``signoff run --release`` on the same build ended in SIGNOFF PASS, 30 passed
  with the record compared (25 of 25 figures), exit 0 after 94 minutes.

The pin that failed at 800 MHz is the input of an inverter at the end of a repair chain
whose other inverter, an ``INVx1`` with SLVT, drives about 95 um of wire from west of the
keep-out over its north edge (M6 and M7) to its east side. The ECO rounds repair slew on the
router's extracted wires and left this net, which sign-off's own extraction reads 1.2 ps
over the limit. Commit 71afdcc gives the ECO's slew repair a 2% margin. On the 800 MHz
layout it then sizes that driver to ``INVx2`` and changes nothing else, and on the 900 MHz
layout both ECO rounds write the same DEF as before, byte for byte. The 800 MHz views took
the one resized cell (71afdcc). A clean-clone run of 71afdcc at 800 MHz passed the 22
checks that had reported when it was stopped after about 75 minutes to land the earlier
record of this release; 8a88f35's run above is the complete one.

The planted view case ``late_input`` raises the outside delay of ``cfg_req_data[24]`` by a
fixed amount, set to fail that port's budget by about 10 ps. Release 1.3's 900 MHz layout
gives the port +150.1 ps of margin, where release 1.2's gave +113.5 ps, so the 125 ps of
the case passed the view check, rightly, and the case list failed. Commit bece09e raises
the amount to 160 ps, and ``make check-views-cases GRADE=900 VIEW_LATE_INPUT_900=160`` on
the same build then failed on every case as it must (``late_input`` by 9.9 ps). At 800 MHz
the margin is +239.9 ps and the case's 250 ps fails it by 10.1 ps. In the 900 MHz run of
8a88f35 every view case failed as it must.

What changed and why
--------------------

Where the power went. In release 1.2.1 the 20 macros drew 73.1 of 81.98 mW at 800 MHz and
78.4 of 88.32 mW at 900 MHz (``make power-breakdown`` on the recorded runs of release
1.2.1). 43.1 and 48.4 mW of it is the macros' internal energy on their clock pins, which
their models charge for every edge whether or not ``ce_in`` is set, while over the workload
a log bank's chip enable is set in 4.4% of the cycles and an index bank's in 44 to 45%.

SRAM clock gates. Each macro's clock now passes a clock gate in its wrapper. A log bank's
gate opens on the collar's chip enable. An index bank's chip enable passes the trigger's
parity tree, 17 cells from its register, and the gate samples its enable 68 to 110 ps
ahead of the macro's clock pin at SS, so on the first gated layout at 800 MHz the index
enables read +86.7 ps and, timed at 1.111 ns, -52.3 ps (design review, C-1). The index
gate therefore opens on a cover of the chip enable taken before the check, and takes the
BIST chip enable in BIST through a gate select of its own. An assertion in each wrapper
ties gate and chip enable together. The collar check holds every macro clock pin to one
gate on its own enable, with seven planted cases.

Macro branch. The gate's delay into the macro's 25 fF clock pin left the pair buffers alone
unable to hold the macros' lead on the registers: the first run with ``ICGx1`` gates
stopped in the clock tree stage with leads of -5.7 to 25.3 ps at 800 MHz and 61.3 to
82.6 ps at 900 MHz (window 50 to 80 ps). The stage now sizes each pair's gates from
``ICGx1`` to ``ICGx5`` together with its buffer, and the final stage checks the lead again
on the routed layout.

Register tree. Release 1.2's 800 MHz tree (1.2.1 kept it) had 17.6 ps of register skew
at SS when built, 70.1 ps at global route and 59.3 ps routed. All 661 registers that arrive
after 350 ps at SS on the routed layout hang below one tree net, ``clknet_leaf_1_clk``, a
``BUFx16f`` just south of the keep-out whose nine loads (six gate copies on both sides of
the keep-out, two delay chains and a leaf) spread over x 58 to 126 um and y 73 to 113 um.
Its wire goes from 20.6 fF in the builder's estimate to 30.7 fF routed, 200 um on M6 and
M7, and its loads arrive 16 to 18 ps later than estimated; the net below it adds as much
again. The builder clusters the gates without regard to the keep-out, and 53 of the 181
gate copies held one to eight registers in the strip south of it, the ``request_bank_q``
tail of streams 5 and 3. A stream's clock gate copies also served groups of registers that
could lie north and south of the keep-out. At 900 MHz the first layout with the gated macros reached global
route with 140.9 ps of register skew at SS, two far registers of one copy of stream 5
arriving 113 ps after the mean. A copy now serves registers on one side of the keep-out
only, and the register tree has two roots, one for each side of the keep-out's middle, each
at the middle of its registers. The layout runs, each from synthesis at four threads
(flow timer, setup at SS and register skew at SS, ps):

==============================================  ===============  ===============  ===============  ===============
Layout run                                      800 MHz, global  800 MHz, routed  900 MHz, global  900 MHz, routed
                                                route            and ECO          route            and ECO
==============================================  ===============  ===============  ===============  ===============
Gated RTL, ``ICGx1`` gates                      stopped at the   --               stopped at the   --
                                                tree (lead)                       tree (lead)
Gates sized with the pair buffers               +48.5, 39.4      +23.1, 31.3      -67.1, 40.6      --
Index gates on the cover of the chip enable     --               +34.7, 36.7      +0.5, 140.9      --
Gate copies on one side of the keep-out         -6.0, 53.9       --               +12.0, 70.0      --
and two tree roots at the clock port            +31.3, 33.5      --               -27.6, 37.6      --
and the roots at the middle of their registers  +18.7, 35.6      +19.1, 27.5      -21.3, 55.3      +16.2, 40.0
==============================================  ===============  ===============  ===============  ===============

Each row adds its change to the row above. A global route under -25 ps stops the flow, as
it did in the second row at 900 MHz; the third row's global route at 800 MHz was not read.
The last row is the flow of the release. Global-route figures move by tens of picoseconds
between these runs where only the tree changed, so each change was judged by the skew and
the paths that it was made for as well as by the slack: the path that stopped the second
row at 900 MHz ran from stream 5's ``request_bank_q[15]``, clocked at 424.5 ps, to log bank
15's ``port_addr_q[4]``, clocked at 349.1 ps.

The same tree change was also tried on release 1.2's netlists, each run from the placed
layout at four threads. At 800 MHz it took the routed register skew from 59.3 to 29.0 ps
(35.8 ps in a second run with the gate copies moved by one site, where the unchanged flow
gave 52.7 ps). At 900 MHz it stopped the flow at the global-route gate in both tries (-67.2
and -43.8 ps), where the unchanged flow passed in three (+4.5, +18.5 and -0.2 ps): on
global routes the west half arrives about 11 ps after the east half, and at 900 MHz 382
of the 384 ``request_bank_q`` registers lie west and launch into the log banks' port
registers. With release 1.3's gated macros the 900 MHz flow passes the gate (-21.3 ps) and
routes at +16.2 ps, but the 900 MHz register skew rose, as the table below shows. Setup at
global route moved by up to 45 ps between runs that differed by one site in the gate
copies' places, so no single global-route figure decided a change here.

Before and after
----------------

Release 1.2.1's figures are from its recorded runs (commit 3a8cf05), release 1.3's from the
recorded runs of 8a88f35 above. Setup is at SS and hold at FF; ``mbist`` reads as ``func`` in
both releases. The project's clock report and checks (the register, macro lead, SLVT and
band lines) are those of the same builds.

=====================================  ===============  ===============  ===============  ===============
Figure                                 800 MHz, 1.2.1   800 MHz, 1.3     900 MHz, 1.2.1   900 MHz, 1.3
=====================================  ===============  ===============  ===============  ===============
Power on the workload (mW)             81.98            43.96            88.32            45.77
Macros, Liberty (mW)                   45.85            8.07             51.22            8.75
Macros, fixed figure (mW)              27.20            27.20            27.20            27.20
Logic: clock, flops, combinational     2.95, 3.58,      3.01, 3.58,      3.09, 4.02,      3.23, 4.03,
(mW)                                   2.39             2.10             2.78             2.56
Internal, switching, leakage (mW)      48.31, 2.82,     10.77, 2.57,     54.12, 3.18,     11.99, 2.88,
                                       3.65             3.43             3.81             3.70
Setup, ``func`` and ``mbist`` (ps)     +52.1            +39.6            +35.7            +32.1
Setup, ``shift`` (ps)                  +6,574           +6,564           +6,647           +6,590
Hold, every mode (ps)                  +13.0            +13.7            +12.4            +10.0
Clock skew, sign-off (ps)              59.3             28.2             29.7             40.5
Mean clock insertion at SS (ps)        332.6            362.3            346.4            363.2
Registers, SS skew and mean (ps)       59.3, 334.0      27.5, 362.7      31.3, 345.9      40.0, 364.1
Registers, FF skew and mean (ps)       43.8, 181.8      25.9, 204.3      21.6, 188.2      35.7, 204.5
Macro lead at FF (ps)                  57.7 to 69.2     59.0 to 64.5     63.4 to 73.0     62.1 to 69.5
Cells after synthesis                  56,755           56,831           57,650           57,408
Cells routed, with the spares          68,564           68,794           68,635           69,130
Clock gates (ICG cells)                181              243              194              222
SLVT share (own check)                 16.4%            13.1%            18.5%            17.4%
Static drop, VDD and VSS               1.31%, 1.60%     1.20%, 1.30%     1.70%, 1.68%     1.17%, 1.24%
Densest band bin (own check)           63.0%            62.4%            60.8%            63.6%
Wire length (mm)                       692.4            704.3            734.6            732.1
Routing violations, DRC markers        0, 0             0, 0             0, 0             0, 0
=====================================  ===============  ===============  ===============  ===============

The register and macro lines come from the project's clock report in the final stage
(``final/clock.rpt``), the SLVT share and the band from the project's checks, the rest from
the sign-off reports. Of the 37.8 mW taken off at 800 MHz, 37.7 mW is the macros' internal
energy on idle clock edges. The 20 macro gates and the stream gates' new copies cost
0.04 mW. Release 1.3's rows under ``make power-breakdown POWER_COMPARE=...`` give the rest
by unit.

Clock tree. At 800 MHz the register skew fell from 59.3 to 28.2 ps (sign-off), under
release 1.1.1's 44.7 ps, with the gate copies held to one side of the keep-out and the two
roots. At 900 MHz it rose from 29.7 to 40.5 ps. The insertion delay rose by 17 to 30 ps,
since the macro branch's lead window now sets the registers' root delay with the gates'
delay in the branch. Hold at FF at 900 MHz fell from +12.4 to +10.0 ps, on the input path
from ``trig_data[17]`` into ``u_record.trig_data_q[17]``: that register's clock arrives at
232.5 ps at FF, 28 ps after the registers' mean of 204.5 ps, on the west tree, whose trunk
the builder gave one buffer more than the east tree's. The hold margin is still positive
in every mode, and no fix spent setup for it.

What was not run or is open
---------------------------

- ``make signoff`` was not run on the commits after 8a88f35. Of them, 6d5bcae was shown to
  leave the clock tree stage's database unchanged byte for byte at both grades, and the
  read-timing checker of 3bb38bd was run alone, with its cases; the rest change notes and
  records.
- The register skew at 900 MHz rose from 29.7 to 40.5 ps, and the least output budget
  margin there fell from +90.4 ps (``scan_out[3]``) to +29.5 ps (``scan_out[0]``), both met.
- With the macro clocks gated, the testbench's macro model no longer makes read data
  unknown when it is used later than the edge after its read. Assertions of the rule in the
  RTL failed on a correct RTL and were taken out; the cause of those failures was not found.
  The rule is now held by the read-timing checker of ``make check-rtl-history``, under
  random stimulus and not by proof (design review, C-2). The locked bench is unchanged.
- Three mutants are listed on the pending list (10, 98 and 103), all equivalent at the
  ports; in the runs of 8a88f35 sign-off's proof settled 98 as equivalent and 10 and 103
  counted as survivors.
- The saving rests on the workload's access rates (4.4% of the cycles for a log bank, 45%
  for an index bank). A workload that reads the log in every cycle saves less.
