Release 1.0.1
=============

Release 1.0.1 of ``tpf`` is the layout of commit 215ebeb. The RTL, the constraints and the
flow settings are those of release 1.0, and the final DEF is byte for byte the one of
release 1.0 (SHA-256 892d35c8...). What changed is the interface text, the testbench and
the hand-off views. Both runs below were made in one clean clone of 215ebeb, with
``build/`` a link to an empty folder under ``/var/cache``.

What changed since 1.0
----------------------

Interface and testbench
^^^^^^^^^^^^^^^^^^^^^^^

The interface now fixes the outcomes that the bench had left open, as the RTL has them:

- A stream's window starts at its start position, which is included, and ends just below
  its read pointer, which is not. The read pointer is the next position to be read, so a
  word read and still in the lookahead, or still on its way from the log, is in the window.
- Words read and not sent count against the budget cap of 8.
- Every stream that waits at the log head with budget asks for the word of a new trigger in
  the same cycle, and its request leaves 8 cycles after the trigger.
- The window's length is the number of words read modulo 4,096, so the window of a stream
  empties each time its read pointer comes round to its start position.

The model predicts each of these, and the wrap, latency, filter and streams runs check them
on all 24 streams (the lap case on one stream that has read 4,120 words). Each new
prediction was seen to fail once on a planted fault of the model (pointer included, start
excluded, held words outside the cap, a head latency of 9, a sliding window).

Hand-off timing views
^^^^^^^^^^^^^^^^^^^^^

In release 1.0 the hand-off SDCs timed the block at +15.3 ps of setup at SS where sign-off
read +46.4 ps. Three causes were found, each by timing the same layout in one session with
the committed and the hand-off SDC:

- The committed SDC itself read +15.3 ps in the flow's timer, so the SDCs agreed on the
  worst path. The difference came from the SPEF. The flow's own extraction reads 122.9 pF
  of wire where sign-off's reads 113.3 pF, which cost 24 ps. The hand-off SPEF is now
  extracted from the final DEF as sign-off extracts it, and it equals sign-off's in every
  net. The remaining 7.4 ps lie between the flow's timer (+39.0 ps) and sign-off's.
- The budgets were written from the mean arrival of a session without port drivers
  (291.7 ps at SS), while the committed files count them from the clock pin of one
  register, with its early and late arrival (299.3 and 352.6 ps in that layout). Inputs
  read 61 ps better on setup than in flat timing, outputs up to 50 ps better on hold.
- As values, the output delays lose the clock reconvergence credit that flat timing gives
  their paths (11 to 35 ps at SS).

Each SDC is now written at its own corner with the reference register's two arrivals and
each output's own credit, and ``make check-views`` times every SDC beside its committed file
and fails when a worst slack or any port differs by more than 1 ps (the largest difference
is 0.001 ps). The case ``shifted_budget`` fails it as it must.

The models carried the derates in their setup and hold arcs but not in their
clock-to-output arcs, which read 21 to 36 ps better than flat timing at SS and 9 to 20 ps
at FF, and the setup arcs about 2 ps better. Each model is now timed port by port against
flat timing at its corner, and every arc that reads better is moved by the difference. No
port then reads better on the model, and none more than 2.9 ps worse. The case
``optimistic_setup`` fails the check as it must.

Smaller items
^^^^^^^^^^^^^

- The clock tree stage stops unless the layout holds exactly one placement blockage. With a
  second blockage planted in the placed database it stopped with
  ``keep-out: 2 placement blockages found, exactly one expected``.
- The README names the commit of the run behind its figures.

A withdrawn RTL change
----------------------

The lap test first failed. A stream that had read 4,120 words was not confirmed by a hit on
a word that it had read 25 words before, since its window had emptied at 4,096. We tried to
mend this in the RTL. The start position moved up with every read once the pointer had come
round to it, so that the window held the last 4,095 positions read, and the bench passed
with it. The change was withdrawn for three reasons:

=====================================  ==================  =====================================
Figure                                 Release 1.0         With the window slide
=====================================  ==================  =====================================
cells after synthesis (report)         52,505              53,982
cell area after synthesis, with macros 15,658 um2          15,798 um2
die at 53% starting utilization        35,237 um2          35,495 um2 (goal 35,240)
setup at SS, the flow's timer          +15.3 ps            +6.8 ps
die with a 1.62 um core margin         --                  35,108 um2
setup at global route, 1.62 um margin  --                  -49.7 ps, stage stopped at -25 ps
control mutants caught                 19 of 20            18 of 20 (the adder's carry-in)
=====================================  ==================  =====================================

The outline is derived at the required 53% starting utilization, and at that utilization
the extra 140 um2 of cells no longer fits the die goal. A smaller core margin won the area
back but lost 50 ps at global route. The long-stream behaviour is therefore stated in the
interface as the RTL has it, and the window slide is left for a release that can also move
the outline.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8 ROUTE_THREADS=8`` at
       215ebeb: the flow to GDS, ``make handoff``, the whole sign-off, the project's checks
       and their cases
     - SIGNOFF PASS; project checks and cases pass
     - 25 min
   * - ``signoff run signoff/tpf.toml --release -j 8 --out build/signoff_release`` on the
       same build
     - SIGNOFF PASS at the release bars
     - 23 min

Targets against the release run
-------------------------------

The first run passed 29 checks and found frozen, antenna, levels, faults and record not
applicable. It wrote ``runs/signoff.csv`` again, and the file came out unchanged, so no
recorded figure moved. The release run passed 30 checks (record 23 of 23 figures within 2%
of the recorded ones) and found frozen, antenna, levels and faults not applicable. Nothing
is open in ``signoff/pending``.

=============================================  =======================  =============================
Target                                         Limit                    Measured
=============================================  =======================  =============================
Clock at SS, all modes                         800 MHz                  setup slack +46.4 ps
Hold at SS, TT and FF                          >= 0                     +11.7 ps (FF)
Static IR drop at SS on the workload           <= 3% per rail           1.44% VDD
Power on the workload at SS                    figure                   80.99 mW
Cells after synthesis                          about 50,000             52,485
Die area, aspect ratio                         35,240 um2, 1.25-1.35    35,237 um2, 1.299
First prefetch after the trigger               <= 10 cycles             9
Prefetches per 1,000 saturated cycles          >= 1000                  1000
Triggers per 1,000 saturated cycles            >= 500                   500
MBIST over all 20 macros                       <= 12,000 cycles         5,135
Coverage of the RTL                            90% lines and branches   98.9%, 97.9%
Mutants                                        85%, control 70%         30 of 30, 19 of 20
Port register skew                             62.5 ps                  11.2 ps from the mean
DRC, LVS, routing                              no violation             none
Hand-off SDCs against the committed ones       within 1 ps              0.001 ps
Timing models against flat timing              never better             0 to 2.9 ps worse
=============================================  =======================  =============================

The last two rows come from ``make check-views`` in the same run. The surviving control
mutant is the one of release 1.0 (a degree bit of a stream flipped at the edge that frees
it), which no port can observe.

Hand-off views
--------------

``make handoff`` built these in ``build/handoff`` during the first run. The LEF, the
Liberty models, the SDCs and the scan chain file are also committed in ``views/``, and the
``rebuilt`` check found them equal to the built ones (10 of 10).

=======================  ===========  ==================================================================
File                     Bytes        SHA-256
=======================  ===========  ==================================================================
tpf.gds                  102,495,300  8ca245d0bc7954ecb69f9be24349b2b24a88160a28d4f1c75bb9b77026b52b5b
tpf.v                    8,168,407    36dcf4715950472870aec8820870b263291edde539e806841dfa85aa15770175
tpf_ss.spef              132,633,160  4b00371dac128fe4c209cbdcdba0ecf8e907de9d57612c977b1dd8390fd80f0d
tpf_ff.spef              132,633,160  4b00371dac128fe4c209cbdcdba0ecf8e907de9d57612c977b1dd8390fd80f0d
tpf.lef                  34,476       aaa94809277368fcb98974b30038449557146e410055a6673f112290b99d7234
tpf_ss.lib               540,262      ba9edfbe1ce60ec37058924c7ffac8f3792ae3b37e72e8de2625356814d9b9c6
tpf_ff.lib               538,525      66fbacd6da5e37226bd64ad51c1358e42192946c0d72378472d0f79db9f97421
tpf_func_ss.sdc          60,816       a1457b585293e900ff86bba4a1b43198dcf5477c818cd0f7bb092265b65d7067
tpf_func_ff.sdc          60,696       0e57410d933bdedc2f56d59e46b54147d918a246c5666aadeb3715e4b6a11f01
tpf_mbist_ss.sdc         61,053       17f0b8ea825d4150b1d1fc385c76127ac9d09be8b00e5d0e6b99624facac0687
tpf_mbist_ff.sdc         60,933       b49af659ae793c6462b20695aa8a3dfcfbc81b2b6addc45770f4c857e5c0d4fc
tpf_shift_ss.sdc         60,737       697bea6ec4f37ee7af1b4631e181843a8e369eaf4ae693ae0f80eda8a21d7975
tpf_shift_ff.sdc         60,612       539a2bcb0a836d3b49d2a216782484a6605841b1583a0dc2cce62196a5d740de
tpf_scan_chains.txt      554,047      c608dea4f3c29942bbb31840123116c4d2c6d0d1f2387dc052326f058f5b7edf
=======================  ===========  ==================================================================

The SPEF is now the sign-off extraction, 113.3 pF of wire against the 122.9 pF of release
1.0's, and its digest changes from build to build with the date in its header. The GDS digest
changes between builds as well. Two builds of the same DEF differ in 1,266 bytes, which we
take to be the write times in the library and cell headers; that was not checked byte by
byte. The DEF itself is unchanged.

Not run or not checked
----------------------

- DRC ran on 75 of the die's 374 windows, as the sign-off command draws them.
- The kit has no antenna rules, and its LVS traces metal and vias to the cell pins without
  device extraction.
- The SRAMs are timed from typical views with a 10% derate.
- The models and SDCs were compared with flat timing in the flow's timer. Sign-off's timer
  reads the same layout 7.4 ps better for setup at SS.
- The models were compared with flat timing in the functional mode only, at the ports'
  operating point (a BUFx4 driver, 10 fF).
- A stream that has read 4,096 words or more loses its window until it reads on, as the
  interface states. The window slide that would mend it is not in this release.
- No ATPG patterns were made, and capture in scan mode was not simulated.
