Release 1.1
===========

Release 1.1 of ``tpf`` builds one RTL in one outline at two speed grades, 800 MHz and
900 MHz. Both grades were built and signed off from commit 84b0257, each in a clean clone
with ``build/`` a link to an empty folder under ``/var/cache``. The testbench is the locked
one, unchanged.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record`` (``THREADS`` and ``ROUTE_THREADS``
       7 at 800 MHz and 8 at 900 MHz, ``SIGNOFF_JOBS=4``)
     - SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable
     - SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable
   * - project checks in the same target
     - all pass (PROJECT CHECKS PASSED), every planted case fails as it must, and the comparison with the released RTL passes; the target ended with exit 0 after 80 minutes
     - all pass but the view check and one of its cases (see below); the target ended with exit 2 after 46 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N`` on the same build
     - SIGNOFF PASS, 30 passed (record 24 of 24), frozen, antenna, levels and faults not applicable, 38 minutes
     - SIGNOFF PASS, 30 passed (record 24 of 24), frozen, antenna, levels and faults not applicable, 39 minutes
   * - ``make handoff GRADE=N``
     - exit 0, nothing to rebuild; manifest below
     - exit 0, nothing to rebuild; manifest below

Each release run started once its grade's recorded sign-off had ended, beside that grade's
project checks. The two clones ran side by side on the 15 cores. Each recorded run wrote its own rows,
``tpf-800`` and ``tpf-900``, to ``runs/signoff.csv``, and the committed file holds both sets
beside the ``tpf`` rows of release 1.0.1. The committed views of both grades equalled the
built ones in both runs (``rebuilt``, 10 of 10). Commits after 84b0257 change the documents,
the run records, the pictures, ``runs/signoff.csv`` and two rows of the project's own in
``signoff/pending``. Three more change sources without changing what they build: an unread
wire leaves the stream RTL (the synthesized netlists of both grades are byte for byte the
same, and the bench and the mutant draw give the same results), the floorplan stage computes
its free area once (the floorplan DEF and report are byte for byte the same), and the two
equivalence recipes share the command that strips the scan outputs (both expand to the same
commands; the placed netlist's proof passes).

Targets against the measured figures
------------------------------------

All figures are sign-off figures of the recorded runs unless marked (flow) or (own check).

=============================================  ======================  ==========================  ==========================
Target                                         Limit                   800 MHz                     900 MHz
=============================================  ======================  ==========================  ==========================
Period in ``func`` and ``mbist``               grade                   1.25 ns                     1.111 ns
Setup at SS, all modes                         >= 0                    +33.9 ps                    +21.9 ps
Hold at FF                                     >= 0                    +12.6 ps                    +12.9 ps
Setup in ``shift`` at SS                       >= 0                    +6,576.4 ps                 +6,561.8 ps
Port register skew at SS                       5% of the period        24.0 ps (62.5)              12.1 ps (55.6)
Clock slew at TT                               <= 60 ps                31.9 ps                     34.2 ps
SLVT share (own check)                         <= 28%                  14.9%                       19.0%
Static IR drop                                 <= 3% per rail          1.28% VDD, 1.49% VSS        1.45% VDD, 1.74% VSS
Power on the workload at SS                    figure                  81.47 mW                    88.05 mW
First prefetch                                 <= 10 cycles            9                           9
Prefetches per 1,000 saturated cycles          >= 1000                 1000                        1000
Triggers per 1,000 saturated cycles            >= 500                  500                         500
MBIST                                          <= 12,000 cycles        5,135                       5,135
Scan chains                                    16 within 10%           541 to 542 flops            541 to 542 flops
Collars (own check)                            <= 1 gate               1 gate on 1,000 inputs      1 gate on 1,000 inputs
Stream band density (own check)                <= 65%                  64.7%                       63.1%
Die area, aspect ratio                         <= 35,240 um2,          35,237 um2, 1.299           35,237 um2, 1.299
                                               1.25 to 1.35
Cells after synthesis                          about 50,000            56,948                      57,260
Coverage                                       90%                     98.98% lines,               the same RTL
                                                                       98.44% branches
Mutants                                        85%, control 70%        27 of 30, 18 of 20          the same RTL
=============================================  ======================  ==========================  ==========================

The macro power is the specification's figure per macro (1.2 mW per fakeram7_256x34,
2.0 mW per fakeram_256x64, 27.2 mW in all), which sign-off adds as given and which is not
scaled with the clock. The power report of the 900 MHz run gives 88.05 mW in all, 78.42 mW of
it in the macros (27.2 mW stated, 51.22 mW from their typical Liberty views, which follow
the clock). With the stated 27.2 mW scaled by 9/8, the total is 91.45 mW, 3.9% more. If the
drop scales with the total current, the run's drop of 1.45% on VDD and 1.74% on VSS becomes
1.51% and 1.80%, under the 3% limit. Each macro's current enters the drop analysis at one
point, so this is an estimate.

Hand-off views
--------------

``make handoff GRADE=N`` in each clone found every view built by the recorded run and
printed the manifest (``build/N/handoff/MANIFEST.tsv``). The SPEF at SS and FF is one
extraction, so the two files are equal. The two LEFs are equal but for the file name, and
equal to release 1.0.1's. The GDS and SPEF carry the date of their build, so their digests
differ from build to build.

800 MHz grade:

=======================  =========  ================
File                     Bytes      SHA-256 start
=======================  =========  ================
tpf_800.gds              110353072  2ec0c82ace9a96aa
tpf_800.lef              34476      aaa94809277368fc
tpf_800.v                8787530    6924e156f82f15c2
tpf_800_ff.lib           533910     1f6605283c72fef4
tpf_800_ff.spef          144072710  6902f808c621777c
tpf_800_func_ff.sdc      60800      0fb7000e000f2f3b
tpf_800_func_ss.sdc      60836      5f6a55e097b0b25b
tpf_800_mbist_ff.sdc     61037      57f05b2b36631c63
tpf_800_mbist_ss.sdc     61073      96d05c60b46764e7
tpf_800_scan_chains.txt  584717     cbbb85fc65147179
tpf_800_shift_ff.sdc     60722      8f9c5444229a9a14
tpf_800_shift_ss.sdc     60754      b6f6ab6276ec493a
tpf_800_ss.lib           562658     34c99169baecb872
tpf_800_ss.spef          144072710  6902f808c621777c
=======================  =========  ================

900 MHz grade:

=======================  =========  ================
File                     Bytes      SHA-256 start
=======================  =========  ================
tpf_900.gds              110823354  3247253995d3233c
tpf_900.lef              34476      aaa94809277368fc
tpf_900.v                9050660    1e65b10744b60ccb
tpf_900_ff.lib           512747     f3a2c156fd4b4da6
tpf_900_ff.spef          145682013  40f418f9031800f5
tpf_900_func_ff.sdc      60733      7285ef252f8c3df8
tpf_900_func_ss.sdc      60780      b4e8b87c56128d0b
tpf_900_mbist_ff.sdc     60970      7226bd55ad4083ae
tpf_900_mbist_ss.sdc     61017      bfb6eac3d780238d
tpf_900_scan_chains.txt  584717     0be6c708f8e84ff0
tpf_900_shift_ff.sdc     60718      21820d0f50c54a34
tpf_900_shift_ss.sdc     60733      05838339d4539316
tpf_900_ss.lib           523839     210c98097835171a
tpf_900_ss.spef          145682013  40f418f9031800f5
=======================  =========  ================

What changed since 1.0.1, and why
---------------------------------

The closure record of the 900 MHz grade (``runs/grade-900.rst``) gives each failing class of
the released layout at 1.111 ns with its worst path. Each RTL change answers one class:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Class it answers
     - Worst path at 1.111 ns before (flow timer)
   * - ``eligible_q`` in every log bank and in the issue arbiter
     - ``request_bank_q``, ``port_addr_q``, ``upper_q``, ``round_q``, ``request_row_q``,
       ``pointer_q``
     - -123.7 ps, ``g_stream[15].u_stream.degree_q[0]`` to
       ``g_stream[7].u_stream.request_bank_q[15]``
   * - ``lowest_set_q`` in stream control
     - ``victim_q``
     - -26.1 ps, ``g_stream[7].u_stream.degree_q[2]`` to ``u_stream_ctrl.victim_q[4]``
   * - ``candidate_q`` in every stream
     - ``issue_address_q``
     - -35.4 ps, ``g_stream[4].u_stream.issue_q`` to ``u_issue.issue_address_q[11]``
   * - one-hot ``compare_select_q`` and ``sweep_select_q``
     - index ``wd_in``
     - -41.1 ps, ``u_record.sweep_bank_q[0]`` to ``u_record.g_bank[2].u_sram.u_macro/wd_in[63]``
   * - stream clock gate open on every lookup whose victim is the stream, and the next
       request bank formed for both outcomes of the grant
     - stream clock gate enables, ``wrapped_q``
     - -42.1 ps and -60.4 ps, from ``u_record.lookup_position[1]``

The floorplan holds the released outline, and the LEF of both grades equals release
1.0.1's byte for byte. The floorplan stage and the floorplan check stop above 60% starting
utilization of the free area (58.2% and 58.3% in the check). The flow settings are
otherwise those of release 1.0.1. The plumbing of the grades (period from ``TPF_GRADE``,
build folders, configuration variables, views named by grade, a second design description)
is described in the README.

The 800 MHz grade was rebuilt on the changed RTL. What moved against release 1.0.1:

=============================  ==============  ==============
Figure                         1.0.1           1.1, 800 MHz
=============================  ==============  ==============
Setup at SS                    +46.4 ps        +33.9 ps
Hold at FF                     +11.7 ps        +12.6 ps
Cells after synthesis          52,485          56,948
Cell area                      8,562 um2       9,174 um2
Power                          80.99 mW        81.47 mW
Drop, VDD and VSS              1.44%, 1.42%    1.28%, 1.49%
Port register skew             11.2 ps         24.0 ps
Densest band bin               63.4%           64.7%
Mutants                        30 of 30        27 of 30
=============================  ==============  ==============

Equivalence with the released RTL
---------------------------------

``make check-rtl-history`` runs in the 800 MHz grade's ``make signoff``. The equivalence checker gave no answer on the changed RTL
against the RTL of release 1.0.1 (exit 2 after 1,026 s, no relation found between the
registers), so the check fell to the side-by-side simulation of both RTLs: no difference at
any output in 4,800,000 cycles over 16 seeds, with 1,143,320 triggers, 845,380 prefetches,
280,930 stream allocations and 9 finished MBIST runs. The check passed, by random stimulus.
Its planted cases are described in ``doc/test.rst`` and ran in the same target.

What was not run or not checked
-------------------------------

- The view check of the 900 MHz grade fails on its own sum of the SS model's setup arc and
  the outside delay of ``cfg_req_data[24]`` (0.0 ps over), while the model timed with its
  hand-off SDC and flat sign-off timing both give +30.4 ps at that port. Timed in the
  timer, the capture clock reaches the model's clock pin 21.4 ps late through the port
  driver that the hand-off SDC sets, and the setup arc reads 25.3 ps at the path's own slews.
  The sum leaves out the driver and takes the larger arc at 20 ps slews (35.7 ps), so it is
  about 30 ps pessimistic; it is not mended in this release. Its ``dropped_hold`` case then
  fails on that line before its own. Listed in
  ``signoff/pending``.
- Five mutants survive the held bench, each listed in ``signoff/pending`` with its cause.
- The equivalence checker gives no answer on the changed RTL against release 1.0.1, so the
  comparison rests on random stimulus (16 seeds, 4.8 million cycles), not on a proof.
- The SRAMs have typical views only; paths through them are estimates. DRC ran on a sample
  of windows, the kit has no antenna rules and no device LVS, and there is no ATPG, as in
  release 1.0.1.
- The long-stream window stays as the interface states it.
