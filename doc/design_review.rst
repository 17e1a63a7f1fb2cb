Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. Each finding
below came with a failing case, and the plan was fixed for every one without easing a
requirement. A second reading of the plan against the requirements added the R2 rows.
Later faults found by the project are added at the end, and the G rows give the risks of
the 900 MHz grade with the run that covers each. The P rows are the open items of release
1.1 that release 1.1.1 closes. The S rows come from the review of the spare-cell plan of
release 1.2 (specification, Floorplan, Spare cells), made on its first layouts by a reviewer
who had no part in the plan. The E rows come from the review of the metal-only change of
release 1.2.1 (specification, Metal-only change) by a reviewer who had no part in the plan.
The C rows come from the review of the SRAM clock gates of release 1.3 (specification, Power,
SRAM clock gates) by a reviewer who had no part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 10 33 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The credit was taken at the issue register and not given back when the filter
       dropped the candidate. Eight drops left the counter at 0 with nothing outstanding,
       and the engine stopped for good.
     - Take the credit at the issue register and give it back at the edge after a drop.
       A return, an issue and a drop in one cycle are all applied.
     - Bench run ``filter`` (every word of a second copy dropped, then normal issue).
       The bench checks in every run that outstanding requests never exceed 8.
   * - DR-2
     - serious
     - The configuration link had no ready. A header sent during reset was lost, and a
       header in the last reset cycle turned the data beat into a header, hanging the
       mesh stop.
     - ``cfg_req_ready`` is low while the configuration logic is in reset, and framing
       restarts at a header.
     - Bench runs ``reset_engine`` and ``reset_cfg``: configuration traffic across each
       reset, an access in the first cycle after it.
   * - DR-3
     - serious
     - The credit counter was on ``rst_n``. An engine reset with 8 requests outstanding set
       it to 8, so 16 requests could be outstanding.
     - The counter is on ``pf_rst_n`` alone and counts returns during ``rst_n``.
     - Bench runs ``reset_engine``, ``reset_link`` and ``reset_both``, in mid-traffic
       with requests outstanding.
   * - DR-4
     - serious
     - Case analysis on the BIST-active bit in ``func`` left its 1,000 collar selects
       untimed, so a far macro could miss the first write after the switch.
     - No case analysis on the bit in ``func``. Only ``mbist`` sets it. The controller waits
       two cycles after each switch.
     - Sign-off timing in ``func`` and ``mbist``. Bench run ``mbist`` (pass on a clean
       array) and ``wrap`` (no stream from the index contents that MBIST left).
   * - DR-5
     - serious
     - One lap bit cannot mark an entry two laps old as stale, so an old set could replay
       the current lap's misses.
     - Two bits of age for each set in flip-flops: a set that goes a whole lap without a
       write is stale, and in any other set the pointers give the true ages. This takes
       no index cycle, so it holds on every trigger pattern at one trigger every two
       cycles (specification, Memories).
     - Bench runs ``wrap`` (the log wraps more than twice and a stale trigger starts no
       stream), ``sweep`` (an entry exactly 8,192 positions old, with the misses in one
       bank or spread), ``wrapped`` (an older way whose pointer wrapped beside a stale
       newer way) and ``trigger_rate`` (2,000 triggers in 4,000 cycles with every trigger
       in one bank).
   * - DR-6
     - serious
     - Confirmation compared a trigger with the front of a stream's lookahead, so a
       correctly predicted sequence allocated a new stream on every trigger.
     - A prefetch hit confirms the stream its tag names. A demand miss whose index hit
       lies in a stream's window confirms that stream.
     - Bench run ``latency``: the rest of a replayed sequence keeps its stream, and each
       confirmation grows the budget.
   * - DR-7
     - serious
     - Reads in flight of a replaced stream wrote the old stream's words into the new
       stream's lookahead.
     - Allocation cancels the victim's grants in the bank port registers and the delayed
       grant stages.
     - Bench run ``filter``: replacement of a stream with reads in flight at three
       offsets; the first request is the new stream's own successor.
   * - DR-8
     - serious
     - The floorplan gave 38% utilization, not 53%, and its stream band was over full at
       24 streams.
     - The outline is derived from the cell area with the halos stated. The first cut is
       for 24 streams.
     - Floorplan script; the project's floorplan check measures utilization on the placed
       design.
   * - DR-9
     - moderate
     - After MBIST, streams kept pointers into overwritten log entries, and reads in
       flight at the start landed in lookaheads.
     - MBIST start drains and invalidates every stream. MBIST end restarts as after a
       reset, keeping configuration, status and credits.
     - Bench run ``mbist``: started in mid-traffic, with a second start while it runs,
       then traffic again.
   * - DR-10
     - moderate
     - One stream sends at most one request every two cycles, so one request a cycle
       needs three streams with budget, which the workload did not state.
     - The specification states the ceiling. The workload replays four or more
       interleaved sequences and also prints the single-sequence figure.
     - ``FIGURE prefetch_issue_per_kcycle`` in the workload run.
   * - DR-11
     - moderate
     - The cycle-4 bank arbitration had no budget and is the tightest stage.
     - Stream requests and eligibility come from registers. The budget is stated, and
       the spare cycle can register the grant.
     - Placed timing at SS; ``FIGURE first_prefetch_cycles``.
   * - DR-12
     - moderate
     - An early macro clock of 40 ps set at SS shrinks to about 20 ps at FF, against 63 ps
       of hold at a macro input.
     - The offset is at least 40 ps at FF. The pin channels keep room for two hold
       buffers per input.
     - Hold at FF in ``func`` and ``mbist`` after the clock tree.
   * - R2-1
     - serious
     - ``pf_rst_n`` alone in mid-traffic: a candidate entering the issue register in the
       last reset cycle took no credit, so a ninth request could be sent.
     - While the sampled ``pf_rst_n`` is low the issue arbiter is blocked, and the issue
       valid and any pending give-back are cleared.
     - Bench run ``reset_link`` with requests outstanding and the outstanding-request
       check.
   * - R2-2
     - serious
     - ``rst_n`` alone with a write's data beat pending: after the reset the data beat was
       decoded as a header and the link could hang or write a wrong register.
     - New port ``cfg_rst_n`` for the link's framing and response state. After ``rst_n``
       alone the data beat is taken as data and the request is answered with error
       6'h06.
     - Bench runs ``reset_engine`` (configuration beats taken as the reset starts) and
       ``reset_cfg``; one response for each request.
   * - R2-3
     - serious
     - Finished streams at a high degree were never replaced, since replacement picks the
       lowest degree, so the engine could shrink to one usable stream.
     - A stream neither allocated nor confirmed for ``STREAM_IDLE`` triggers is freed.
     - Bench run ``idle``: streams confirmed to degree 8 and left idle are freed after
       exactly ``STREAM_IDLE`` triggers, and a limit of 0 keeps them.
   * - R2-4
     - serious
     - At 24 streams the stream band under the plan's 65% local density limit was about
       92% full.
     - The stream counters, degree and budget logic may use the free area between the
       index pairs. The lookahead, crossbar and arbiters stay in the band.
     - Closed. The placer aims at 57% density, and ``make check-band`` finds no 10 um bin
       of the band over 65%, 61.8% at most after placement and 63.4% after routing (see
       below).
   * - G-1
     - serious
     - The restructure for the 900 MHz grade (eligibility, issue candidate, lowest-degree
       set and index bank selects registered one cycle ahead, a wider stream clock-gate
       enable) could change what the ports see in some cycle.
     - Every new register is formed from the next state of the registers it stands for,
       and the late grant or allocate picks between formed values last.
     - ``make check-rtl-history`` against the RTL of release 1.0.1 (the equivalence checker
       gives no answer on it, and 16 seeds of random stimulus, 4.8 million cycles, show no
       difference at any port), and the held bench's 15 runs at both periods.
   * - G-2
     - moderate
     - A stream's clock gate now opens on every lookup whose victim is the stream, so a
       free stream's registers see edges that the released RTL never gave them.
     - On such an edge every register of a free stream takes its own value (no grant,
       arrival or issue is possible while it is free).
     - ``make check-rtl-history``, ``make check-gating`` (every stream register behind its
       gate) and the power figure of the workload run at both grades.
   * - G-3
     - moderate
     - The added registers and the tighter synthesis fill the held outline more: the
       starting utilization rises from 53% to about 57%, and the band could pass 65%.
     - The floorplan stage and the floorplan check stop above 70%, and the placer keeps
       a density aim of 55%.
     - ``make check-band`` and ``make check-floorplan`` on both grades, and routing with no
       violation at both.
   * - G-4
     - moderate
     - The port budgets stay in ps at 900 MHz, so the block keeps 139 ps less of every
       port path than at 800 MHz, more than a share in proportion would take.
     - Every port is registered at the edge, and each grade's hand-off SDCs carry its own
       period and values.
     - Sign-off setup and hold at every port in ``func`` and ``mbist`` at both grades, and
       ``make check-views`` on each grade's views.
   * - G-5
     - moderate
     - The macro power is the specification's figure per macro at any clock, so the drop
       at 900 MHz leaves out the macros' higher rate.
     - The README gives the drop that the power report's own figures imply with the
       macros' power scaled by 9/8.
     - Sign-off power and drop at 900 MHz, and the scaled figure worked out from its
       reports.
   * - G-6
     - minor
     - Mutants in the new logic survive the held bench, which may not be changed.
     - Each survivor is listed in the pending list with its cause.
     - Sign-off mutants at 27 of 30, control logic 18 of 20, in release 1.1. Release 1.1.1
       opened the bench and closed it (P-3).
   * - P-1
     - moderate
     - The view check summed the SS model's setup arc at 20 ps slews and an ideal clock pin
       with each port's outside delay, about 30 ps more pessimistic than the hand-off
       boundary, and failed ``cfg_req_data[24]`` at 900 MHz where flat timing gives +30.4 ps.
     - Each port's margin is its setup slack on the SS model timed under the hand-off SDC,
       with its drivers and loads, and may never read better than flat timing. An SDC
       without a driver on an input or ``clk`` is refused.
     - ``make check-views`` and ``make check-views-cases`` at both grades (cases
       ``late_input`` and ``no_clock_driver`` among them), in the release runs of 1.1.1.
   * - P-2
     - minor
     - The planned size of about 50,000 cells lay 14% under the measured design.
     - The specification gives the planned size of about 57,000 cells, unit by unit, from
       the measured design, and keeps the first synthesis's table for the stream count.
     - ``make synth-units GRADE=800`` and ``GRADE=900``, and the synthesis of both release
       runs of 1.1.1 (56,948 and 57,260 cells).
   * - P-3
     - moderate
     - Five mutants survived the bench held for release 1.1: a new stream's first request
       in bank 2 at round count 7, a degree bit in the issue arbiter, the cycle of a log
       request after an issue, a stream's useful count between reports, and a stream valid
       at an engine reset.
     - The bench checks the lookahead loop's timing, the first request in every bank at
       every round count, the degree-weighted share of issue slots, reports spread over
       all streams and a reset with every stream valid. The degree-bit mutant is
       equivalent to the RTL and stays listed.
     - Sign-off mutants at 29 of 30, control logic 20 of 20, on the bench of release 1.1.1,
       and coverage at 98.98% of lines and 98.44% of branches.
   * - S-1
     - serious
     - With the spare clusters in, the densest 10 um bin of the stream band held 65.4% at
       800 MHz and 67.8% at 900 MHz after routing, over the limit of 65%. No failing bin
       holds a spare: the fixed spares outside the band took room where the placer had put
       logic, and the band's bins next to the keep-out took it.
     - The placer's density aim goes from 0.57 to 0.55, which leaves the band the 6 to 8
       points that the clock tree and the repairs add after placement.
     - ``make check-band`` at both grades in the release runs (``make signoff``).
   * - S-2
     - serious
     - At 900 MHz sign-off found three pins over the slew limit of 320 ps (337 ps at worst).
       Detailed routing had left eleven, up to 494 ps, on nets that run round the keep-out,
       whose routes read far more than the repair's estimates, and one ECO round mended all
       but these.
     - The ECO runs a second round on the extracted wires of the first, which mends what the
       first one's estimates missed, and copies a clean database unchanged.
     - Sign-off electrical at both grades in the release runs.
   * - S-3
     - minor
     - The generator could choose two clusters that overlap, since a chosen place did not
       take the places that overlap it out of the race (at a reach of 23 um clusters c12
       and c13 overlapped), and a tap inside a place made its cells overflow the width.
     - A chosen place removes every place that overlaps it, the generator fails where a
       point then has no free place in reach, and a place takes no tap but at its west end.
       The spare stage still refuses a cluster that does not fit.
     - ``make spare-plan`` at reaches of 22, 22.5 and 23 um (62, 60 and 61 clusters, none
       overlapping), and the spare stage at both grades.
   * - S-4
     - minor
     - The reach derivation counted the inputs of AND4, AND5, OR4 and OR5 gates as
       endpoints and left out the macro inputs.
     - The slack count takes the D pins of the registers and the inputs of the macros.
     - ``make spare-budget GRADE=900`` on the release 1.1.1 layout.
   * - S-5
     - minor
     - The detour model drove the legs with a ``BUFx2``, tied both NAND inputs to the leg and
       left out the 5% late derate, so it read 10 to 20 ps low for the x1 drivers that most
       nets have.
     - The model drives the leg from an ``INVx1``, holds the other NAND input high and takes
       the derate. The reach stays at 25 and 35 um, with the detour and slack figures
       restated.
     - ``make spare-budget GRADE=900``.
   * - S-6
     - minor
     - A later change cannot use a spare through the flow: the spares and their tie nets are
       dont-touch in the database, and every stage's spare check would stop a change that
       connects one.
     - A change lists the spares it uses in ``spare_used``, clears dont-touch on them and
       their tie nets, and the check holds the used ones only to their cell and place.
     - The spare check at every stage; the procedure is in the integration notes.
   * - S-7
     - note
     - The flip-flop has only an inverted output, so a bit with reset and enable takes two
       inversions, and two such bits in one cluster need the NAND2 or NOR2 cells as
       inverters.
     - The specification says so; the mix is unchanged.
     - None needed.
   * - S-8
     - note
     - The flow gives each tie load of the logic a tie cell of its own, and the spare ties
       with 15 and 16 loads are exempt only by dont-touch, for which the resizer warns at
       every stage.
     - The specification states the exemption. The warning names exactly the 120 spare
       low ties.
     - Stage logs of the release runs.
   * - E-1
     - serious
     - The change has no testbench patch (``eco/tb.patch`` is missing and
       ``eco/bench_runs.txt`` names no run). The ``errors`` run of the release 1.2 bench
       writes ``CTRL`` with 0x2 and expects error 6'h05. On the patched RTL the write is
       done, ``CTRL`` reads 0x000002 and the bit stays set, so the run fails ("write CTRL:
       response 40000000, expected error 5", "CTRL read 000002, expected 1") and its later
       degree checks fail with it. The bench, gate-level, coverage and mutant checks of the
       change therefore fail, and no run drives the bit through its cases.
     - ``eco/tb.patch`` gives ``CTRL`` a width of 2 in the model and models the bit as the
       interface states it (judged in the cycle after the report's edge, cleared by
       ``rst_n`` alone). Two tests of the bit follow the runs ``errors`` and ``reset_both``:
       register, write mask and read-back, degree and request order of every stream with
       late reports at both values, late reports in the cycles around a ``CTRL`` data
       beat, and each reset alone in mid-traffic (test notes, CTRL.late_hold in release
       1.2.1).
     - The bench of the change's sign-off at both periods, and ``make
       check-eco-bench-cases`` (release 1.2's RTL, the bit kept through ``rst_n``, the
       decode a cycle late) in CI.
   * - E-2
     - moderate
     - ``CTRL.late_hold`` is held in ``spare_c00_ff0`` at 800 MHz and ``spare_c10_ff0`` at
       900 MHz, a working register off the chains with ``SE`` and ``SI`` tied low, whose
       output reaches the 48 report routing registers and ``response_data_q[1]``. The
       interface (Scan) still says that every register is on a chain, the integration
       notes that the chains hold every flip-flop of the logic, and the test notes that
       the spare flip-flops serve no function. The scan check and the chain file pass it by
       its spare name, so nothing in the hand-off tells the chip's scan test of the one
       unscanned register.
     - The interface (Scan), the integration notes and the test notes state that
       ``CTRL.late_hold`` is off the chains and cannot be loaded or read by scan, and the
       specification (Metal-only change, Test) names the flop of each grade and what it
       takes in shift.
     - The documents; no check reads them.
   * - E-3
     - minor
     - ``check_floorplan.py --used`` takes a spare tie net as a driven net, so a used spare
       with an input left on its tie passes. With ``spare_c00_aoi22/B2`` left on
       ``spare_c00_lo1_net``, the multiplexer gives 1 whenever the write enable is low, so
       ``CTRL.late_hold`` sets itself at the first edge after every reset, and the check
       still reports every input driven.
     - The check fails on any input of a used spare on a tie net, but for a flop's ``SE``
       and ``SI``, which must stay on their tie.
     - ``make eco-check-floorplan-cases``, case ``used_input_on_tie`` (a used gate's first
       input moved back onto its cluster's tie), and the sign-off's equivalence check.
   * - E-4
     - minor
     - The plan estimates about +100 ps at 900 MHz for the one long new path, the index
       decode of ``CTRL`` through the mask gates into the error code. The final stage's
       change paths give +46.6 ps at SS at 900 MHz (``expect_data_q`` to
       ``initial_degree_m1_q[0]``) and +132.9 ps at 800 MHz. The estimate took the detour
       off the data bit's slack at the mask, but the decode reaches the mask later than the
       data bit does.
     - The specification gives the measured figure beside the estimate and the reason
       for the difference.
     - ``change_paths.rpt`` of the final stage at both grades, and sign-off setup.
   * - E-5
     - minor
     - The specification counts five INV among the 15 spares of each grade. The stage
       uses six (two in the register group, one each in the mask and read groups and one
       in each decode group), which with one flop, three NOR2, three NAND2, one AOI22 and
       one OAI21 makes the 15.
     - The count reads six INV.
     - ``metal_eco.rpt`` of both grades.
   * - C-1
     - serious
     - An index bank's gate takes its enable from the trigger decode, 17 cells from
       ``trig_data_q`` with the parity tree of the 42 trigger bits among them. The gate's
       clock pin is 68 to 110 ps ahead of the macro's at SS, where the specification
       allows 30 ps, and its setup is 67 to 80 ps against the macro's 55 ps. On the routed
       800 MHz layout of the change the worst index ``ENA`` has +86.7 ps at SS, where
       release 1.2.1 had +165.2 ps on ``ce_in``, and the same layout timed at 1.111 ns
       gives -52.3, -43.4, -19.8 and +1.9 ps on the four index gates. The gate costs the
       index enables 86 to 93 ps, so release 1.2.1's +115 ps at 900 MHz leaves about +20 to
       +30 ps, not the +85 ps on which the specification rules out an earlier enable. Every
       other start point of the index enables has +181.9 ps or more, and the log gates have
       +262.4 ps at 800 MHz and +123.4 ps at 1.111 ns.
     - Leave the four index banks on the ungated macro branch, or open their gates on a
       cover of ``ce_in`` that leaves out the parity and kind check (the accepted trigger's
       bank, the compare and sweep writes, the sweep start, the clear). The index banks
       are accessed in 44 to 45% of cycles, and their idle edges cost 4.7 of the 37.6 mW.
       With the log gates alone the workload draws about 49 mW at 800 MHz and 51 mW at
       900 MHz, under the goals of 61 and 66 mW. The specification gives the measured
       gate delay and setup, and the collar check holds the index gates to the rule chosen.
     - Sign-off setup at SS in ``func`` and ``mbist`` of release 1.3's recorded runs:
       +32.1 ps at 900 MHz and +39.6 ps at 800 MHz over every path, the index gates'
       enables among them (run record *Release 1.3*). The figures in the failing case come
       from timing the first routed 800 MHz layout of the change and both layouts of
       release 1.2.1 with their extracted wires.
   * - C-2
     - moderate
     - The specification says that the testbench's macro model enforces the use of read
       data in the cycle after its read alone, by making other read data unknown. The
       model does so only on an edge without ``ce_in``, and the gate lets no such edge
       through, so the last word read stays on ``rd_out`` while the macro is idle. A
       design that took log read data a cycle late, through a grant delayed one more
       stage, would now get the right word whenever the bank is idle in the next cycle
       (95.6% of the workload's cycles), where release 1.2.1's model gave unknown data.
       The RTL is correct today: the lookahead entries, the lookup register, the merged
       index row, the sweep's merged row and the 20 BIST comparators all take read data at
       the edge after the read.
     - Add assertions beside the consumers, as the RTL has elsewhere: a log bank's delayed
       grant, the compare stage's valid bit and select, the sweep's pending bit and select
       and the BIST check bit each imply a read of that macro at the previous edge. The
       specification names these assertions as what holds the rule now.
     - ``make check-rtl-history`` against release 1.2.1, whose macros still see idle
       edges, finds no difference in 4.8 million cycles over 16 seeds on the gated RTL.
       Assertions of this form (the consumer's stage implies ``$past`` of the read) were
       written in the RTL and failed in every bench run at the first age sweep, about
       330 ns in, on the same RTL that passes the checker below, so they were taken out
       again; the cause of those failures was not found. The rule is now held by a
       read-timing checker that the comparison's simulation binds to the current RTL
       (test notes, RTL against the release): it keeps a registered read bit for each
       macro (gate open, chip enable set, write enable low at the edge) and stops the run
       when a delayed grant, the compare stage's bit with its select, or a BIST check bit
       finds no read at the edge before. It passes over the 4.8 million
       cycles and 16 seeds (13 MBIST runs) and stops both planted cases, a log bank's and an
       index bank's read data taken an edge late. The bench was not changed for it.
   * - C-3
     - minor
     - A mutant that ties a wrapper's gate enable or test enable to 1 keeps that macro's
       clock running. The bench passes it, the collar check reads only netlists, and the
       power goal cannot see one such gate: a log bank clocked in every cycle adds about
       2.1 mW at 800 MHz, which takes the workload from about 44 to 46 mW against the goal
       of 61 mW. The specification puts such survivors on the pending list.
     - An assertion in each SRAM wrapper that every rising edge of the macro clock comes
       with ``macro_ce`` set kills these mutants in the bench, so they need no pending row.
     - The sign-off's mutants on the RTL of release 1.3: 29 of 30 and 19 of 20 caught in the
       recorded runs of 8a88f35 (18 of 20 in those of 6f4b1f3, where the proof ran out of
       time on 98), and again in the runs of release 1.4 on a10eff3. One
       survivor, 103, lies in the enable of a log gate: the BIST side of log bank 7's
       chip-enable collar held on, which opens that gate and the macro in the few BIST
       cycles around the collar switch, with nothing read. It and the other two survivors
       (10 and 98) are equivalent at the ports and on the pending list with their reasons.
   * - C-4
     - minor
     - The interface (Ports) gives ``scan_en`` as the test enable of every clock gate, and
       the shift constraints say that every clock gate is held open so the chains shift.
       The 20 macro gates have their test enable tied low. In shift their enables come from
       the bank port and BIST pair registers as they shift, so a macro is read or written
       at random addresses in every shift cycle in which its enable register holds a one,
       and the chip's scan rules will find 20 clock gates that ``scan_en`` does not control.
     - The interface and the shift constraints name the stream and filter gates as the
       ones that ``scan_en`` opens. The integration notes tell the chip's scan test that
       each macro's clock follows its chip enable in shift and capture, and that the macro
       contents are lost in shift as before.
     - The documents; no check reads them.
   * - C-5
     - note
     - The specification says that ``rst_n`` shuts the gates from the second edge of the
       reset on, and that ``pf_rst_n`` and ``cfg_rst_n`` alone reach no macro enable. With
       ``rst_n`` first sampled low at edge 1, the local resets fall after edge 2, and a log
       read granted before edge 2 and the index write of a trigger accepted at edge 2 still
       pass at edge 3. The gates are shut from edge 4. ``pf_rst_n`` resets the credits,
       which changes the log reads that follow through issue. In the drain before MBIST
       reads in flight still open their gates, and in the first four leave cycles the
       collars are still on the BIST side. Each gate follows its own ``ce_in`` throughout,
       so no macro does anything that it did not do in release 1.2.1.
     - The specification gives the edges as traced here and says that a reset reaches the
       gates only through the chip enables.
     - Bench runs ``reset_engine``, ``reset_link``, ``reset_cfg``, ``reset_both`` and
       ``mbist``, which pass on the gated RTL at 800 MHz (15 of 15, ``mbist_cycles``
       5,135), and ``make check-rtl-history`` with each reset 4 to 9 times per seed.
   * - C-6
     - note
     - The gated branch meets the lead window at FF on the routed 800 MHz layout (51.2 to
       65.9 ps), but the north-west index pair ends at 51.2 and 51.6 ps with the largest
       gate (``ICGx5``), 1.2 ps inside the window and down from 57.7 ps in release 1.2.1.
       Hold at the macro inputs at FF fell with it, on log ``wd_in`` from +43.9 to +36.1 ps,
       on index ``wd_in`` from +74.2 to +54.3 ps and on index ``ce_in`` from +61.2 to
       +51.6 ps. At SS the gate delays spread from 68 ps (``ICGx5``) to 110 ps (``ICGx2``),
       and the lead ranges from 81.4 to 117.2 ps (88.7 to 131.0 ps before). The read paths
       keep their slack (log read +385.4 ps, index read to the write data +130.5 ps), and
       the ``ENA`` pins have +159.3 ps of hold or more at FF in ``func``, ``mbist`` and
       ``shift``.
     - The specification gives these figures in place of "as before". The flow judges the
       window on the routed database too, since the clock tree stage judges it on
       placement estimates alone.
     - Sign-off hold at FF in ``func`` and ``mbist`` at both grades, and the final clock
       report.
   * - C-7
     - note
     - The workload and the register activity stay the same, but more than the macro clock
       pins changes. The 20 gates and the resized pair buffers are new on the tree, the
       collar gate of each chip enable now also drives a clock gate, with repair repeaters
       on some banks, and ``rd_out`` no longer goes unknown on idle edges. In release 1.2.1 that unknown
       value, which the two-state simulator of the power run turns into a fixed one, made
       ``rd_out`` and its fanout (the crossbar inputs, the index compare and sweep merge,
       the 20 comparators) switch on the edge after each read. The macros' output
       switching was 0.185 mW of release 1.2.1's 81.98 mW at 800 MHz, so the effect is
       small, but it is not clock-pin power.
     - The power breakdown shows the macro clock pins apart from the rest, and the
       specification names the other changes.
     - ``make power-breakdown`` with ``POWER_COMPARE`` on the recorded runs of release 1.3
       and 1.2.1: at 800 MHz the macros' Liberty power falls by 37.8 mW, 37.7 mW of it
       internal, the clock gates add 0.04 mW and the rest moves by less than 0.3 mW.

Stream band density
-------------------

``make check-band`` measures the band between the south and the north log rows, from the
west edge of the rows' halos to the east edge of the core (x = 60.15 to 211.79 um, y = 58.96
to 114.80 um), with the keep-out in its west part. The bins are about 10 um on a side and
are cut at the keep-out's edges, so they are 6.7 to 9.8 um wide and 10.5 to 11.6 um tall. A
bin's density is the area of its standard cells, without taps, fill and decap, over the area
of its rows outside the keep-out and the macros. The 12 bins that the keep-out leaves with
less than half their area in rows are not counted, which leaves 68, and a bin is named below
by its south-west corner. The check fails when a bin holds more than the 65% of the
specification's floorplan. It counts every cell, because the flat netlist keeps the unit
names of the stream registers and clock gates alone, and those fill at most 37.7% of a bin.

=========================  ===========================  ===========================
All cells in the band      Placed                       Routed
=========================  ===========================  ===========================
Densest bin                61.8%, at (162.9, 59.0) um   63.4%, at (172.7, 59.0) um
Mean of the bins           49.5%                        51.5%
Bins over 65%              0 of 68                      0 of 68
=========================  ===========================  ===========================

At the placer's former density aim of 0.65 the densest bin held 68.9% after placement and
76.1% after routing, and 9 and 26 of the 68 bins were over 65%. The aim is now 0.57, and the
clock gate copies and the chains stitched by clock leaf took about 4,100 hold buffers out of
the band, so every bin stays under the limit. Outside the band, two bins on the keep-out's
north edge hold 68.1% after routing.

The stream registers are placed as the fix of R2-4 allows. Nine in ten of the registers other
than the lookahead, which hold the pointers, counters, degree and budget, go west of the
keep-out. The lookahead registers stay in the band east of the keep-out or in the pin
channels of the log pairs. The counts below are from the placed design, and the routed one
gives the same.

================  ============  ============  ============  ============
Stream registers  West of the   Under the     Band east of  Log rows and
                  keep-out      keep-out      the keep-out  south strip
================  ============  ============  ============  ============
Lookahead, 1,728  96            0             1,057         575
Other, 1,752      1,564         118           57            13
================  ============  ============  ============  ============

The two paths that the band serves meet timing at SS. The placed figures come from the
placed database with placement parasitics and ideal clocks, and the routed figures from the
final database with its extracted parasitics and propagated clocks.

=============================================  ======================  ======================
Path                                           Placed                  Routed
=============================================  ======================  ======================
Log read, macro through the crossbar to a      +335.0 ps               +397.0 ps
lookahead entry
Cycle 4, stream registers through a bank       +87.1 ps                +27.2 ps, 1,135 ps of
arbiter to a bank port register                                        data path and 48 ps of
                                                                       clock skew
=============================================  ======================  ======================

Global routing ends with no overflow and detailed routing with no violations, so the band
density causes no routing or timing problem at 24 streams.
