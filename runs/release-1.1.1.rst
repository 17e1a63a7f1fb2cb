Release 1.1.1
=============

Release 1.1.1 of ``tpf`` keeps the RTL, the layout scripts and the layouts of release 1.1
at both speed grades and closes three of its open items: the view check's budget arithmetic
at 900 MHz, the planned size, and the mutants that survived the bench held for release 1.1.
Both grades were built and signed off from commit 0738c3e, each in a clean clone with
``build/`` a link to an empty folder under ``/var/cache``.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - 800 MHz grade
     - 900 MHz grade
   * - ``make signoff GRADE=N SIGNOFF_ARGS=--record THREADS=7 ROUTE_THREADS=7
       SIGNOFF_JOBS=4``
     - SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable
     - SIGNOFF PASS, 29 passed, frozen, antenna, levels, faults and record not applicable
   * - project checks in the same target
     - all pass (PROJECT CHECKS PASSED), every planted case fails as it must, and the
       comparison with the released RTL passes; exit 0 after 87 minutes
     - all pass (PROJECT CHECKS PASSED), every planted case fails as it must; exit 0 after
       51 minutes
   * - ``signoff run signoff/tpf.toml -D grade=N -D design=D --release --out
       build/signoff/release-N -j 4`` on the same build
     - SIGNOFF PASS, 30 passed (record 24 of 24, rebuilt 10 of 10), frozen, antenna, levels
       and faults not applicable, 49 minutes
     - SIGNOFF PASS, 30 passed (record 24 of 24, rebuilt 10 of 10), frozen, antenna, levels
       and faults not applicable, 51 minutes

The test command, ``.ci/run`` (``make ci``), ran in a third clean clone of the same commit
with an empty ``HOME``: 8 steps passed and none failed in 835 s, the mutant step taking
363 s. The two release clones ran side by side on the 15 cores. Each recorded run wrote its
22 figures to its rows in ``runs/signoff.csv`` (``tpf-800`` and ``tpf-900``), and every figure came out
as release 1.1 had recorded it, so the committed file is unchanged. The committed views
equalled the built ones in both runs (``rebuilt``, 10 of 10); no view changed in this
release. Commits after 0738c3e change the documents and this record, and one changes the
view check's code without changing what it judges: its budget line takes the comparison
with flat timing from the function that the model check already uses. ``make check-views``
and ``make check-views-cases`` were run again after it at both grades, on builds of the
same layouts, and gave the same lines (budget margins, least ports and the eleven cases'
failures).

The sign-off summaries of the recorded runs read, in part:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1655 s
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 2631 s
   SIGNOFF PASS tpf-800: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  slack        54 of 54 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2615 s
   SIGNOFF PASS tpf-900: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the mutant lines of both: "29 of 30 caught (1 others proved equivalent)" and, for the
control logic, "20 of 20 caught (2 others proved equivalent)".

The layouts are release 1.1's
-----------------------------

The synthesized netlist (``build/N/flow/1_synth/tpf.v``) and the final DEF
(``build/N/flow/final/tpf.def``) of each release run are byte for byte the same as those of
the release 1.1 runs on commit 84b0257, at both grades, and so are the ten committed views.
The GDS files differ only in the build dates that the library and structure headers carry:
with those date fields zeroed, the records of each grade's GDS are the same (12,510,778
records at 800 MHz and 12,570,689 at 900 MHz). The sign-off figures of both grades are
therefore those of release 1.1, and the runs gave the same values:

=============================  ====================  ====================
Figure (sign-off)              800 MHz               900 MHz
=============================  ====================  ====================
Setup at SS, all modes         +33.9 ps              +21.9 ps
Hold at FF                     +12.6 ps              +12.9 ps
Cells after synthesis          56,948                57,260
Cells routed                   66,376                68,858
Power on the workload at SS    81.47 mW              88.05 mW
Static drop, VDD and VSS       1.28%, 1.49%          1.45%, 1.74%
Bench figures                  1000, 500, 9, 5,135   1000, 500, 9, 5,135
Coverage, lines and branches   98.98%, 98.44%        98.98%, 98.44%
Mutants, all and control       29 of 30, 20 of 20    29 of 30, 20 of 20
=============================  ====================  ====================

What changed and why
--------------------

View check. At 900 MHz the check summed the SS model's setup arc, read at 20 ps slews, with
the outside delay of each input and compared the sum with the cycle less the uncertainty.
For ``cfg_req_data[24]`` it read 35.7 + 1,040.3 ps against 1,076.0 ps and failed by less
than 0.05 ps, while the model timed with its hand-off SDC gave +30.4 ps and flat timing
+30.5 ps. The sum left out the 21.4 ps by which the SDC's driver on ``clk`` delays the
capture clock at the model's clock pin, and the arc reads 25.3 ps at the path's own slews.
The check now takes each port's margin from the setup slack of the SS model timed under
the hand-off SDC, in the session that its comparison with flat timing already runs, and
fails where a margin reads better than flat timing. It refuses an SDC without a driver on
an input or ``clk`` or a load on an output. The Liberty reader also reports a file that
ends between two statements as ending early, which the ``cut_short`` case at 900 MHz hit.

==================================  ==========================  ==========================
``make check-views``                800 MHz                     900 MHz
==================================  ==========================  ==========================
Budget line before                  PASS, least 39.3 ps         FAIL, ``cfg_req_data[24]``
                                    (``scan_en``)               0.0 ps over
Least input margin after            +209.5 ps                   +30.0 ps
                                    (``cfg_req_data[24]``)      (``cfg_req_data[26]``)
Least output margin after           +163.6 ps                   +78.0 ps
                                    (``scan_out[3]``)           (``scan_out[2]``)
``cfg_req_data[24]``, model, flat   +209.5, +209.5 ps           +30.4, +30.5 ps
==================================  ==========================  ==========================

``scan_en`` is constant in every mode, so neither the model nor flat timing has a path for
it and its budget is no longer judged. The former sum judged it at the functional budget,
+39.3 ps at 800 MHz and -9.5 ps at 900 MHz, and stopped at the first port that failed, so
that figure and ``cfg_req_data[26]`` (-0.5 ps by the sum) were not shown before.

Every planted view case fails on its own line at both grades. Two are new: ``late_input``
raises the outside delay of ``cfg_req_data[24]`` past its margin by about 10 ps (by 220 ps
at 800 MHz and 40 ps at 900 MHz) and fails with "input cfg_req_data[24] misses its budget
by 10.5 ps" and "by 9.6 ps"; ``no_clock_driver`` drops the driver on ``clk`` and is refused
with "sets no driving cell on clk". Timed without that refusal, the same SDC took 37 ps
off ``cfg_req_data[24]`` and read the outputs up to 43.1 ps better than flat timing.
``dropped_hold`` now fails on its hold arc alone. ``optimistic_setup`` also fails the
budget line (its arcs read better than flat timing there too), and ``cut_short`` and
``missing_lef`` also fail the line that reads the views.

Planned size. ``make synth-units`` synthesizes a grade with every module kept and counts
the cells and registers of each unit. It ran on both grades and on the RTL of release 1.0.1
(commit 215ebeb, with ``RTL_LIST`` set to its file list and ``BUILD`` to a folder of its
own); the flat synthesis of that RTL with today's script gave 52,485 cells, as release 1.0.1
did. The specification (Size) now gives the planned size as about 57,000 cells with the
table by unit, and 460 more registers than release 1.0.1: 384 in the log bank arbiters, 24
each in the issue arbiter, the streams and stream control, and 4 in the record unit.

Testbench. The bench was opened for this release so that it catches what it missed.
The sign-off accepts at most twelve bench runs, and the design description lists twelve,
so every new check joins an existing run and no run was dropped or replaced:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Added check
     - Mutant caught
   * - ``latency``
     - every stream's lookahead loop after a credit stall, cycle by cycle
     - 21
   * - ``filter``
     - a new stream's first request in every log bank at every round count, against a
       waiting stream of the same degree
     - 5 (and 21)
   * - ``streams``
     - the degree-weighted share and order of issue slots of all 24 streams
     - none left to catch
   * - ``streams``
     - reports spread over all streams, with odd counts held between reports
     - 91
   * - ``reset_engine``
     - ``rst_n`` with every stream valid
     - 107

Mutant 10 stays: it changes ``3'(4) <= d`` into ``3'(4) <= {d[2], ~d[1], d[0]}``, which is
the same function of ``d``, and the sign-off's proof runs out of time on it. Each new check
was seen to fail on a planted fault in a copy of the RTL (``doc/test.rst``). Coverage stayed
at 98.98% of lines and 98.44% of branches, and the bench figures are unchanged at both
periods.

Equivalence with the released RTL
---------------------------------

``make check-rtl-history`` ran in the 800 MHz grade's ``make signoff``. The equivalence
checker again gave no answer on the RTL against the RTL of release 1.0.1 (exit 2 after
1,114 s), and the side-by-side simulation of both found no difference at any output in
4,800,000 cycles over 16 seeds, with 1,143,320 triggers, 845,380 prefetches, 280,930 stream
allocations and 9 finished MBIST runs. Its two planted cases failed as they must.

What was not run or not checked
-------------------------------

- Mutant 10 is shown equivalent by the argument above, not by a run of the equivalence
  checker, and stays on the pending list.
- The share check repeats its pointer pattern every eight slots and missed a planted
  single-comparison fault at round count 5; the first-request check pairs streams 12 and
  5 only (``doc/test.rst``).
- The equivalence checker gives no answer on the RTL against release 1.0.1, so that
  comparison rests on random stimulus (16 seeds, 4.8 million cycles), not on a proof.
- The SRAMs have typical views only; paths through them are estimates. DRC ran on a sample
  of windows, the kit has no antenna rules and no device LVS, and there is no ATPG, as in
  release 1.1.
- The long-stream window stays as the interface states it.
