Release 1.0
===========

Release 1.0 of ``tpf`` is the layout of commit b09144b, whose closing run recorded
``runs/signoff.csv`` in commit ade094c. Both runs below were made in one clean clone, with
``build/`` a link to an empty folder under ``/var/cache``.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Command
     - Verdict
     - Time
   * - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8 ROUTE_THREADS=8`` at
       b09144b: the flow to GDS, ``make handoff``, the whole sign-off, the project's checks
       and their cases
     - SIGNOFF PASS; project checks and cases pass
     - 24 min
   * - ``signoff run signoff/tpf.toml --release -j 8`` at ade094c, on the same build
     - SIGNOFF PASS at the release bars
     - 25 min

The release run passed 30 checks (record 23 of 23 figures within 2% of the recorded ones)
and found frozen, antenna, levels and faults not applicable. Nothing is open in
``signoff/pending``.

Targets against the release run
-------------------------------

=============================================  =======================  =============================
Target                                         Limit                    Measured
=============================================  =======================  =============================
Clock at SS, all modes                         800 MHz                  setup slack +46.4 ps
Hold at SS, TT and FF                          >= 0                     +11.7 ps (FF)
Static IR drop at SS on the workload           <= 3% per rail           1.44% VDD, 1.42% VSS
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
=============================================  =======================  =============================

Hand-off views
--------------

``make handoff`` built these in ``build/handoff`` during the closing run. The LEF, the
Liberty models, the SDCs and the scan chain file are also committed in ``views/``, and the
release run's ``rebuilt`` check found them equal to the built ones (10 of 10).

=======================  ===========  ==================================================================
File                     Bytes        SHA-256
=======================  ===========  ==================================================================
tpf.gds                  102,495,300  dc99c6f2a1780c5f6f03a1d03bd4216c29ffc7a96294c0147a7e3f8a696b5bf2
tpf.v                    8,168,407    36dcf4715950472870aec8820870b263291edde539e806841dfa85aa15770175
tpf_ss.spef              106,210,222  d0c35e571ef9bd20029c4e76be576c3ef6af72d723f1771310546a5f4a141b30
tpf_ff.spef              106,210,222  d0c35e571ef9bd20029c4e76be576c3ef6af72d723f1771310546a5f4a141b30
tpf.lef                  34,476       aaa94809277368fcb98974b30038449557146e410055a6673f112290b99d7234
tpf_ss.lib               541,315      9c8fb83894bef8e4356c6513de4cc3fabdcdfd3f78cc0842fc274dbd562bc12d
tpf_ff.lib               533,204      d25037adbdcfe44bfc31015656c41d548da90dd42767934968d99526ac4d387c
tpf_func_ss.sdc          58,871       a03b4e556a2a714e754a211d668da2a2c3019d8968e156ddb266ed52fa9d474e
tpf_func_ff.sdc          58,871       ab7e918e1cc186b8de2f82c759a2fe93639c1d230e0479059b98468ee30213d2
tpf_mbist_ss.sdc         59,108       a3878cb5d2e3897b3d1a9c755b8e83531284278aaf7d92390c2e1cf83cae719b
tpf_mbist_ff.sdc         59,108       f7052e26b2e5145f3319ca22dea00c754aab536098ff99dfee23ca386744aed8
tpf_shift_ss.sdc         58,793       a78ef454e1c83063688404b896eed89d5551862f55c9ce474e340ec3b9668ea9
tpf_shift_ff.sdc         58,793       7ccf7b2e85c3c22044316db148b2752a3d2fd545713066b8806e7894dc116d4a
tpf_scan_chains.txt      554,047      c608dea4f3c29942bbb31840123116c4d2c6d0d1f2387dc052326f058f5b7edf
=======================  ===========  ==================================================================

The two SPEF files are the same file, since the kit's extraction rules hold one corner. The
SDCs come one for each mode and corner, because the port budgets count from the registers'
mean clock arrival, which differs between the corners. The SRAMs have no layout in the kit
and stay empty boxes in the GDS.

Not run or not checked
----------------------

- DRC ran on 75 of the die's 374 windows, as the sign-off command draws them.
- The kit has no antenna rules, and its LVS traces metal and vias to the cell pins without
  device extraction.
- The SRAMs are timed from typical views with a 10% derate.
- The Liberty models carry no derates; ``views/README.rst`` gives how far interface timing
  on them can read better than flat timing.
- No ATPG patterns were made, and capture in scan mode was not simulated.
- CI was run separately, in a clean clone of commit ddcd7b7: 7 steps passed, none failed, in
  9 minutes.
