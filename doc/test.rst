Uturuncu-TPF memory BIST and scan
=================================

The block tests its 20 SRAMs with a March C- controller of its own, ``u_mbist``, and its
flip-flops through 16 scan chains. The memory test runs at the functional clock in mode
``mbist``, and it is started and read through the configuration link. The scan chains shift
at 100 MHz in mode ``shift`` and hold every flip-flop of the block. What the configuration
link and the scan ports do is specified in the interface document (*Uturuncu-TPF
interface*), and how the slice connects them is in the integration notes (*Uturuncu-TPF
integration notes*).

Memory BIST
-----------

All 20 macros are 256 words deep, so one address sequencer drives them all in the same
cycle, at the same address and with the same operation. There is no order among the macros.
Each operation leaves the sequencer through a command register and then through a copy of
the pair registers beside each macro pair, so every macro input is driven in ``mbist`` by a
register, the collar multiplexer and the pin. Each pair has its own copy of the enable,
write enable and address registers, and two data registers (one for the even bits of the
word and one for the odd bits), which is all that the two backgrounds need.

================  ===================  ===========================  ===================
Pair              Macros               Place                        Status bits
================  ===================  ===========================  ===================
0 to 3            log banks 0 to 7     north row, west to east      [9:2]
4 to 7            log banks 8 to 15    south row, west to east      [17:10]
8                 index banks 0, 1     north-west corner            [19:18]
9                 index banks 2, 3     south-west corner            [21:20]
================  ===================  ===========================  ===================

Pair ``p`` of the log holds banks ``2p`` and ``2p + 1``, which face each other across the
pair's pin channel.

From release 1.3 each macro takes its clock through a clock gate in its SRAM wrapper, which
opens on the chip enable that the collar gives the macro (specification, Power, SRAM clock
gates). The pair registers set the chip enable of every macro in every cycle of a march
element, so in ``mbist`` all 20 gates are open through the whole march, and the test still
takes 5,135 cycles.

March C-
^^^^^^^^

The test is March C- with the first and last elements run upwards. Each element runs over
all 256 addresses and takes one cycle per operation.

=======  ==========  ==========  =========================
Element  Order       Operations  Cycles for one background
=======  ==========  ==========  =========================
0        up          w0          256
1        up          r0, w1      512
2        up          r1, w0      512
3        down        r0, w1      512
4        down        r1, w0      512
5        up          r0          256
=======  ==========  ==========  =========================

One background takes 10 x 256 = 2,560 cycles. The test runs the six elements with the solid
background first and then with the checkerboard, 5,120 cycles in all.

- Solid: "0" is the all-zero word and "1" the all-ones word.
- Checkerboard: in "0", bit ``i`` of row ``r`` is ``(i + r) mod 2``, and "1" is its
  complement. This is a checkerboard of the logical array. The macros have no layout, so
  which cells are physical neighbours, and whether the pattern is a checkerboard on the
  array, is not known.

A read is compared one edge after the macro takes it, over the whole word against the
expected value. Any difference sets that macro's fail flag, which stays set until the next
start or the next ``rst_n``.

Running it
^^^^^^^^^^

The slice's mesh stop runs the test with two registers of the configuration link:

===============================================  ==========  ==========  ==========
Step                                             Header      Data        Response
===============================================  ==========  ==========  ==========
write ``BIST_CTRL`` (0x05) to start              0x40000005  0x00000001  0x40000000
read ``BIST_STATUS`` (0x06), running             0x00000006              0x00000002
read ``BIST_STATUS``, done, all passed           0x00000006              0x00000001
read ``BIST_STATUS``, done, log bank 11 failed   0x00000006              0x00002001
read ``BIST_STATUS``, done, index bank 2 failed  0x00000006              0x00100001
===============================================  ==========  ==========  ==========

In the read data, bit 0 is done, bit 1 is running, bit ``2 + k`` is the fail flag of log
bank ``k`` and bit ``18 + k`` that of index bank ``k``. A flag is visible as soon as it is
set, so a read during the test can already show a failing macro beside the running bit (the
bench saw 0x00002002 before 0x00002001). A second start while a test runs is answered as a
write but has no effect. An ``rst_n`` during the test stops it, switches the collars back
and clears the status.

A failing macro is reported by its flag alone. The address and the bit that failed are not
kept.

Sequence and cycle count
^^^^^^^^^^^^^^^^^^^^^^^^

Edges are counted from edge 0, at which the port registers take the data beat of the
starting write. The engine is idle here, as in the bench's first run, with one stream still
valid and nothing in flight.

=============  =====================================================================
Edge           Event
=============  =====================================================================
0              data beat of the ``BIST_CTRL`` write taken
1              start register set by the decoded write
2              controller leaves idle, running set, which stops triggers and issue
3              every stream released
4              drained register set (no trigger, log access, stream or request left)
5              collars switch to BIST
6 to 5,125     5,120 operations enter the command register, one at each edge
5,126          last operation in the pair registers
5,127          last operation at the macros
5,128          last read compared
5,129          collars switch back
5,131          done set, running cleared, engine restarts
=============  =====================================================================

The count is 5 edges to the switch, 5,120 operations and 6 edges to done, 5,131 cycles in
all. The first operation reaches the pair registers at edge 7, two cycles after the switch,
and the collars switch back two cycles after the last access and restart the engine two
cycles after that. These are the two-cycle waits that let the select tree of about 1,000
collar inputs settle at each switch (finding DR-4 of the design review). A drain with
requests in flight takes a few cycles more, since the drained register waits for the
requests in the issue and output registers to leave.

The bench measures ``mbist_cycles`` from the cycle in which the data beat is taken to the
cycle in which it sees the first status response with done set. It polls ``BIST_STATUS``
every 3 cycles. A read reports the status as it stands at the edge that takes its header,
and its response is seen 2 cycles after that edge. In the bench run the header at edge
5,130 still read running, the next one at edge 5,133 read done, and its response came at
5,135:

   5,131 (done) + 2 (wait for the next poll) + 2 (read) = 5,135 cycles

The count is in cycles and is the same at both speed grades: 5,135 cycles are 6.4 us at
800 MHz and 5.7 us at 900 MHz. The ``mbist`` mode times the BIST paths at each grade's
period, 1.25 ns or 1.111 ns, and the bench runs every test at the period of the grade's
design description (``design.json`` or ``design_900.json``), with the same figures at both.

This is the figure that the bench printed (``FIGURE mbist_cycles 5135``, run ``mbist`` of
the closing whole sign-off run, run record *Closure*). The edge numbers were read from a run
of the same test with the bench's trace on, on the same RTL before that run. The bench
prints the figure of the first start only, and it fails the run if the start in mid-traffic
takes more than 40 cycles longer. The limit is 12,000.

State after the test
^^^^^^^^^^^^^^^^^^^^

At edge 5,131 the engine restarts as after ``rst_n``:

- the index is cleared in 256 cycles, with ``trig_ready`` low;
- the log head restarts at 0 and every stream stays invalid;
- the filter is empty.

The configuration registers, the statistics counters, ``BIST_STATUS`` (done and the fail
flags) and the credit count are kept. The log banks keep the last pattern that the test
wrote, the checkerboard "0" of element 4. No stream reads them before they are written
again, because a stream never reads at or beyond the log head.

What the bench checks
^^^^^^^^^^^^^^^^^^^^^

The bench run ``mbist`` starts the test on a clean array and checks that it passes, that the
configuration and the credit count survive and that no trigger from before the test starts a
stream. It then starts it in mid-traffic with a second start 1,500 cycles later, and runs it
twice with a planted stuck bit, once at 1 in bit 13 of row 77 of log bank 11 and once at 0 in
bit 40 of row 200 of index bank 2. Each of these reads back exactly the flag of the planted
macro. Every run must take at least the 5,120 cycles of two backgrounds and at most 12,000.

The macros in the bench are behavioural models with one plantable stuck bit. Coupling,
address decoder and retention faults were not planted, and the test's coverage of them
rests on March C- alone.

Scan chains
-----------

Every functional flip-flop of the block, 8,678 in the present netlist, is a scan
flip-flop on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Synthesis maps every
register to a flip-flop that has a scan twin, and the flow swaps each for its twin under the
same name, so no flip-flop is left out. Off the chains are:

- the 168 integrated clock gates, whose latches cannot be scanned. The RTL has one gate for
  each of the 24 streams and one for each of the 32 filter entries, and the clock tree stage
  copies a gate for every group of its registers on one side of the keep-out, which gives
  135 stream gates and 33 filter gates with 16 to 68 registers each. Every copy keeps its
  gate's enable, and the test enable of all 168 is ``scan_en``, which holds every gate open
  in shift.
- the 20 SRAMs, which the memory BIST tests. The collar multiplexers in front of them are
  plain logic. From release 1.3 each macro's clock passes a gate of its own whose test
  enable is tied low, so in shift and capture a macro is clocked only in the cycles in which
  its chip enable happens to be set.
- the 120 spare flip-flops of the spare-cell clusters, which serve no function until a
  metal-only change uses them. Their ``SE`` and ``SI`` are tied low, and both scan checks
  fail if a chain holds one. Release 1.2.1 kept ``CTRL.late_hold`` in one of them at each
  grade, off the chains. From release 1.3 the bit is an ordinary register of the
  configuration decoder (``ctrl_late_hold_q``) on a chain like every other, and no spare
  flop is in use.

The kit's scan flip-flop has only an inverted output, so each flip-flop inverts the bit that
it passes on. A chain of ``n`` flip-flops gives at ``scan_out`` the bit shifted in ``n``
cycles earlier. It is inverted when ``n`` plus the number of inverters between the scan
ports and the chain's ends is odd, so a chain's inversion must be taken from the chain file
and not from its length.

Order by location
^^^^^^^^^^^^^^^^^

The chains are stitched twice. The first stitch follows global placement, so that the
placement after it sees the chains' wires. The flow cuts the die into columns 5.4 um wide,
walks the flip-flops column by column from west to east, up one column and down the next,
and cuts the walk into 16 pieces of equal length.

The second stitch follows the clock tree and sets the order that is handed over. It walks
the flip-flops leaf by leaf, a leaf being the flip-flops on one clock net of the tree. The
leaves are sorted into columns 20 um wide by the centre of their flip-flops and walked from
west to east, up one column and down the next. Inside a leaf the walk always takes the
flip-flop nearest the previous one. The walk is again cut into 16 pieces of equal length,
so chain 0 is the westernmost and chain 15 the easternmost. Two neighbours on one leaf share
their whole clock path, so only a hop from one leaf to the next sees the spread of the clock
tree and may need hold buffers. Of the 8,194 hops between flip-flops, 782 change leaf (38 to
61 in a chain, ``build/flow/12_cts/leaf_hops.rpt``).

In the second stitch a chain starts at the flip-flop input that its ``scan_in`` port
reaches through the port's buffers, and it ends at its ``scan_out`` port or at the first
buffer or inverter on the way to the port that serves the port alone. A repeater whose
output also feeds logic is left in place. In both stitches a chain does not end on the
first register behind an input port, which in a design with such inputs would be a
synchronizer's first stage. Where the walk puts one there, the last other register of the
chain is moved to its end instead. Detailed placement and repair then move the flip-flops
a little, and the chains keep their order.

``scan_en`` reaches the enable of all 8,678 flip-flops and the test enable of the register
clock gates through a buffer tree that the electrical repair builds from the port's input buffer.
Shift runs at up to 100 MHz. The ``shift`` constraints give the scan ports 3 ns at each end
of the 10 ns cycle, and the functional constraints time the same paths at the grade's
functional period as well (1.25 ns or 1.111 ns).

Chains of the present layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lengths and the inversion come from the 800 MHz chain file of release 1.5
(``views/tpf_800_scan_chains.txt``). The extents are the placement origins of each chain's
flip-flops in the routed layout that the closing whole sign-off run of 2977105 judged, which
we read from ``build/800/flow/final/tpf.def`` with a short script.

=====  =========  ========  =============
Chain  Flops      Inverts   x (um)
=====  =========  ========  =============
0      668        no        2.3 to 24.5
1      669        yes       2.3 to 52.5
2      668        no        17.5 to 42.6
3      669        yes       16.8 to 62.2
4      668        no        30.5 to 63.5
5      669        yes       36.6 to 81.1
6      668        no        49.7 to 99.6
7      669        yes       67.0 to 121.0
8      669        yes       96.1 to 141.8
9      668        no        105.7 to 159.9
10     669        yes       113.7 to 171.8
11     668        no        124.2 to 176.0
12     669        yes       134.7 to 190.3
13     668        no        155.5 to 200.8
14     669        yes       175.6 to 210.3
15     669        yes       167.2 to 210.2
=====  =========  ========  =============

The chains differ by one flip-flop (0.1%, limit 10%). Each flip-flop inverts, so whether a chain
inverts depends on its length and on the inverters among its repeaters. Here every chain of
669 inverts and none of 668 does. Neighbouring strips overlap, because the walk takes whole
leaves of the clock tree. Chain 10 covers the widest strip (58 um). The 900 MHz chains have the
same lengths.

In the closing whole sign-off run at 800 MHz the worst setup slack in ``shift`` was
+6,536 ps at SS (from ``scan_in[5]``), and the worst hold slack was +12.1 ps at FF, on a scan
path from one stream's lookahead entry to another's, the same in every mode.

The chain file
^^^^^^^^^^^^^^

The scan chain file is among the hand-off views built by ``make handoff``, which traces it
in the final netlist. It gives each chain's ports, length and inversion, and each
flip-flop's position and inversion from ``scan_in``. The clock tree stage's own report,
``build/flow/12_cts/chains.rpt``, gives each chain's length and its first and last
flip-flop.

What was checked and what was not
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The project's shift simulation (``make check-scan``) shifts a pattern through every chain
  of the final routed netlist and expects it back after exactly the chain's length,
  inverted where the flip-flops and inverters that it traces on the chain's path say so. It
  is one of the project's checks, and in the closing whole sign-off run it passed with
  ``PASS scan shift: 16 chains of 513 to 514 flops return the pattern after exactly their
  length (11 inverted, 4110 bits compared, 4 s)``. Its two planted-fault cases (a missing
  netlist and a cut test enable) failed as they must.
- The bench drives ``scan_en`` at 0 in its gate-level runs, and the equivalence proof holds
  it at 0, so neither covers shift.
- No ATPG patterns were generated, so there is no fault coverage figure and capture was not
  simulated. Capture uses the functional paths, which are timed in ``func``.
- ``scan_en`` is held constant in every signed-off mode, so its change between shift and
  capture is not timed.

RTL against the release
-----------------------

A change of the RTL that is meant to keep its behaviour, such as a restructure for timing
or a clock gate that saves power, must leave the ports exactly as they were in the last
release. ``make check-rtl-history`` checks this against release 1.2.1. It takes the released
RTL from the repository's history and compares it with the RTL in the working tree, cycle
for cycle at every output. The reference is commit b8308db (``HISTORY_COMMIT``), whose
``rtl/`` is the RTL of release 1.2.1 byte for byte, because the release itself kept its
change as a patch beside the RTL of release 1.2. Two methods can decide, and the verdict
line names the one that did.

- The equivalence checker compares the released RTL with a synthesis of the current RTL.
  Both start from all three resets held low together for three cycles, ``scan_en`` is held
  at 0 and ``scan_out`` is left out, as in the proof of the placed netlist. Registers need
  not match one to one, and the 20 macros are compared at their pins. The budget is 20
  minutes. A proof passes the check and a difference fails it.
- Where the checker is turned off, gives no answer or refuses the job, both RTLs run side
  by side in one simulation on the same random inputs, the released modules renamed with a
  prefix. Every output is compared at every cycle, and the first difference stops the run
  with its cycle, port and both values. A bit that the release leaves unknown is not
  judged, because datapath registers have no reset.

The simulation also binds a read-timing checker (``tests/history/tpf_read_timing.sv``) to
the current RTL's top module. With the macro clocks gated, a macro keeps its last read word
while it is idle, so a consumer that took read data an edge late would still see the right
word in most cycles, and the testbench's macro model no longer makes such data unknown.
The checker keeps one registered bit for each of the 20 macros, set when the macro's gate
was open at an edge with its chip enable set and its write enable low. Each consumer of
read data, a log bank's delayed grant to a stream that is not cancelled, the compare
stage's valid bit with its bank select, and the BIST comparators' check bits, must find
that bit set for its macro; otherwise the run stops
with the macro and the time, and the check fails with ``SRAM read data taken late``.

Against release 1.2.1 the check runs the simulation alone (``HISTORY_PROOF=0``, the
default). Release 1.3 gates the clock of every SRAM macro in its wrapper (specification,
Power, SRAM clock gates), which the released RTL does not, and the checker compares the
macros at their pins, so it can only find their clock pins different. Run once with the
proof on, it found exactly the 20 macro clock pins different and failed the check (exit 1
after 127 s). ``HISTORY_PROOF=1`` turns the checker back on.

The bench, ``tests/history/tpf_history_tb.sv``, drives the ports as the slice would:

- each of the three resets 4 to 9 times at random cycles, held low for 3 to 10 cycles, and
  ``rst_n`` sometimes together with one of the link resets;
- triggers that mostly replay short address sequences from a pool of 12, in bursts of one
  to four interleaved sequences, so that streams allocate and a second pass confirms them,
  mixed with fresh addresses, aliases in ``a[33:28]``, prefetch hits on recent requests, bad
  parity and reserved kinds, with a gap between triggers that changes from 0 to 80 cycles;
- reports for recent and for random streams, of all four kinds, some with bad parity;
- one credit for each request, returned after 1 to 400 cycles, so that the counter also
  stands at 0 for a while;
- after every ``rst_n``, random legal values of ``DEGREE``, ``STREAM_IDLE`` and ``CTRL``,
  then random reads, writes, periods with ``CTRL.enable`` at 0, counter clears and requests
  that draw each error code, with ``CTRL.late_hold`` set at random in half of the ``CTRL``
  writes, and in seeds 3, 6, 9, 12 and 15 MBIST, started and polled
  until done.

Each of 16 seeds runs 300,000 cycles, four at a time. Each must reach at least 10,000
triggers, 2,000 prefetches from 16 streams, 500 allocations, 100 confirmations, 20 filter
drops, 100 configuration responses with 5 errors among them, 3 resets of each kind and,
where it runs MBIST, one finished test, or the check fails.

Until release 1.2 the reference was release 1.0.1 (commit 215ebeb), with the checker on.
Before the restructure for the 900 MHz grade the RTL equalled the released RTL, and the
checker proved it. On the restructured RTL of release 1.1 it gave no answer, and the check
passed by random stimulus. The RTL of release 1.3 passes against release 1.2.1 by
simulation alone:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Run
     - Result
     - Time
   * - ``make check-rtl-history``, RTL of release 1.0.1
     - proven by the equivalence checker (12 s)
     - 21 s
   * - ``make check-rtl-history HISTORY_PROOF=0``, RTL of release 1.0.1
     - no difference in 4,800,000 cycles over 16 seeds, with 1,143,320 triggers, 845,380
       prefetches, 280,930 allocations, 288,387 confirmations, 13,952 configuration
       responses and 9 finished MBIST runs
     - 30 s
   * - ``make check-rtl-history``, RTL of release 1.1
     - the checker gives no answer (exit 2 after 1,026 s, no relation found between the
       registers); no difference in 4,800,000 cycles over 16 seeds, so the check passes by
       random stimulus
     - 17 min
   * - ``make check-rtl-history``, RTL of release 1.3 against release 1.2.1
     - no difference in 4,800,000 cycles over 16 seeds, with 1,169,605 triggers, 894,326
       prefetches, 291,664 allocations, 303,846 confirmations, 14,457 configuration
       responses and 13 finished MBIST runs; with the read-timing checker bound, the same
       counts and no late read
     - 2 min
   * - ``make check-rtl-history``, RTL of release 1.4 against release 1.2.1 without its
       repairs
     - ``pf_valid`` differs at cycle 20,917 of seed 1, as the repairs must make it
     - 10 s
   * - ``make check-rtl-history``, RTL of release 1.5 against release 1.2.1 with the
       repairs applied (``tests/history/repairs.diff``)
     - no difference in 4,800,000 cycles over 16 seeds, with 1,098,830 triggers, 789,907
       prefetches, 267,652 allocations, 280,998 confirmations, 13,827 configuration
       responses and 11 finished MBIST runs, and no late read
     - 1 min

The counts are those of the ports, so they come out the same on both RTLs of a row. Against
release 1.2.1 the stimulus also writes ``CTRL.late_hold``, so those rows' counts differ from
those of the rows against release 1.0.1. The check applies the RTL part of the repairs of
releases 1.4 and 1.5 to the released RTL before it compares: the set-age table of the index
in place of the age sweep, the budget return and the idle free. The repairs change the
ports in those cases, and the comparison is to show every other difference.

The check was also run once on a restructure that keeps the behaviour, an edit of the
working tree that was then taken back: the issue arbiter read the zero test of the credit
counter from a register of its own, computed from the counter's next value. The checker
gave no answer (exit 2 after 938 s, no relation found between the registers), and the
simulation found no difference in its 4,800,000 cycles, so the check passed by random
stimulus in 16 minutes. A restructure of the kind planned for the faster speed grade should
therefore be expected to fall to the simulation.

``make check-rtl-history-cases`` runs the check on four edits of a copy of the RTL, kept in
``tests/cases/history``. It passes only if the check fails on each, the first two because
the simulation names ``pf_valid`` or the checker finds a difference, the last two because
the read-timing checker stops the run. With the proof off by default, every case falls to
the simulation. The results of the first two below were taken against release 1.0.1, those
of the last two against release 1.2.1:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Case
     - Edit
     - Result
   * - ``one_cycle``
     - ``pf_valid`` registered one cycle more
     - The simulation found it at cycle 2 of seed 1, where the release drives 0 and the edit
       still X. With the proof on, the checker found the difference in ``pf_valid`` in about
       15 minutes.
   * - ``late_credit``
     - a dropped candidate's credit given back one cycle late
     - Run by simulation alone, since it shows only under traffic. ``pf_valid`` differed at
       cycle 387 of seed 1, and each of the 16 seeds found it, the last at cycle 20,589.
   * - ``late_grant``
     - a log bank's delayed grant waits one more stage, so each stream takes the bank's
       read word an edge late
     - The read-timing checker stopped seed 1 at 379 ns (log bank 1), before any port
       differed.
   * - ``late_compare``
     - the compare stage's valid bit waits one more stage, so the tag compare takes an
       index bank's read word an edge late
     - The read-timing checker stopped seed 1 at 342 ns (index bank 0, macro 16).

With the checker on in the first case, the whole case run took about 16 minutes, most of it
the checker's.

What the check leaves out:

- Against release 1.2.1 the check rests on random stimulus alone, which is evidence and
  not a proof. The simulation covers each reset alone and in pairs. A proof, where one is
  run, starts from all three resets asserted together.
- The macros are compared only through the ports. That each macro's clock gate opens on
  that macro's own chip enable is held by the collar check. The read-timing checker holds
  the consumers of read data, under the same random stimulus, not by proof.
- A bit that the release leaves unknown is not compared, so a restructure may drive a value
  there, for example ``pf_data`` before the first request.
- ``scan_en`` is held at 0 in both methods, so shift is not compared.
- Both RTLs are compared at the build value of 24 streams.

Functional bench
----------------

The functional testbench (``tb/tpf_tb.sv``) drives the ports as the slice would and checks
every request, configuration response, statistic and counter against the reference model
(``tb/tpf_model_pkg.sv``). The sign-off command runs it once for each entry of the bench
list in the design description, at the grade's clock period. The list holds twelve runs,
the most that the sign-off accepts, so a new check joins the run whose subject it shares.
The arbitration checks are kept in ``tb/tpf_tb_arbitration.svh`` and the stream-state
checks in ``tb/tpf_tb_stream_state.svh``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - One stream and then six interleaved ones at full rate, with reports; the throughput
       figures
   * - ``latency``
     - First-request latency, one stream per sequence, degree moves, the latency at the log
       head for every stream, and the lookahead loop of every stream, then ``trigger_rate``
   * - ``filter``
     - Filter drops, replacement of a live stream, the degree-weighted log-bank arbiters at
       the head, and the first request of a new stream in every log bank, then ``budget``
   * - ``idle``
     - Streams freed after ``STREAM_IDLE`` triggers, then ``idle_free``
   * - ``mbist``
     - The memory test, clean, in mid-traffic and with planted stuck bits, then ``wrapped``
   * - ``wrap``
     - The log across its end, stale index entries, every stream across the end of the
       log, window ends, then ``sweep``
   * - ``errors``
     - Bad triggers and reports, configuration errors and error counters
   * - ``streams``
     - Every stream: report patterns, victims by degree and age, the issue order of chosen
       streams, idle freeing, the degree walk, reports spread over all streams, a stream
       that reads more than a whole log, and the issue share of all streams
   * - ``reset_engine``
     - ``rst_n`` alone in mid-traffic in eight phases of a configuration request, then with
       every stream valid
   * - ``reset_link``
     - ``pf_rst_n`` alone with requests outstanding
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in each beat of a request
   * - ``reset_both``
     - ``rst_n`` with ``pf_rst_n``

The four reset runs start from a random state of every register. A test named after
``then`` follows its run after all three resets (``+then=`` in the bench list of both design
descriptions).

Arbitration timing and share
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench used to judge a stream's requests by order and count. Three checks now also fix
the cycle of a log request where the pipeline and the arbiters' rules decide it, and the
share of issue slots between streams.

The timing rules come from the pipeline of the specification. A new stream asks for its
first word in cycle 4 after the trigger and sends it in cycle 9, so a word reaches
``pf_valid`` five cycles after its log request. A lookahead entry goes round a loop of four
cycles, so an entry freed by an issue asks for its next word in the cycle after the issue.
A credit returned in cycle ``c`` lets a waiting candidate into the issue register in cycle
``c + 2``, and it leaves in cycle ``c + 4``.

- Lookahead loop (run ``latency``). Each of the 24 streams in turn takes all 8 credits,
  is confirmed at degree 8 and fills its lookahead, and then gets one credit a cycle. Its
  eight words must leave in pairs four cycles apart, at ``p``, ``p + 1``, ``p + 4``,
  ``p + 5`` and so on, where ``p`` is the first.
- First request in every log bank (run ``filter``). A stream allocated in a cycle in which
  its first bank grants nothing takes its eligibility there from the initial degree and the
  round count. Every stream is valid, most at degree 8, and two at the initial degree 4:
  stream 12 waits with two words and budget while the credits are taken, and stream 5 is
  replaced. Stream 5 is first allocated on a word of bank ``b`` and reads it, so it is the
  bank's last grant. It is then replaced by a trigger on another word of bank ``b``, and
  stream 12's next word is in bank ``b``. A credit returned in cycle 1 after that trigger
  lets stream 12 issue in cycle 3, the allocation cycle, so both streams ask for bank ``b``
  in cycle 4. Both have degree 4, so the round count does not decide and round-robin from
  stream 5 must grant stream 12 first. Its word must leave in cycle 9 and the new stream's
  later. Each trial adds three grants in the bank, so eight trials meet all eight round
  counts, and the check runs in all 16 banks.
- Issue share (run ``streams``). All 24 streams hold words and budget while credits come
  back one at a time, for 32 slots in each of nine sets. Two sets mix the degrees, and in
  seven every stream has one degree from 1 to 7 except three at degree 8 (streams 7, 15 and
  23). Each grant must follow the degree-weighted round robin from one start state, using
  the same reference as the log-bank runs. The bench prints the slots per degree, for
  example ``5:20/21 8:12/3`` (21 streams at degree 5 share 20 slots and three at degree 8
  share 12).

The three checks add about 100,000 cycles to their runs. We saw each fail on a planted
fault in a copy of the RTL: the loop check and the first-request check with stream 12's
request held back one cycle after an issue, the first-request check with bank 2's initial
eligibility forced on at round count 7 (in bank 2 only, at the trial with the count at 7),
and the share check with bit 1 of stream 14's degree inverted in the issue arbiter's
eligibility.

What these checks leave out:

- The share sets repeat the same pointer pattern in every round of eight slots, so not
  every stream meets every round count in a slot that its eligibility decides. A single
  comparison inverted for one stream at one round count can pass. We saw this with bit 1
  inverted in stream 14's comparison with round count 5, which the share check missed.
- The first-request check takes stream 12 as the waiting stream and stream 5 as the replaced
  one in every bank. Other pairs of streams meet in a bank only in the runs of grants at
  the log head.
- The timing of the lookahead loop is judged only for a stream that restarts from a full
  lookahead, not for two streams that share a bank while they read.

Stream state across reports and resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two control mutants of the release 1.1 draw survived the bench of that release. We ran the
bench on each with a probe bound to every stream instance, to see what the runs did to the
mutated logic.

- Bit 0 of stream 22's ``useful_q`` stuck at 0 on its hold path (number 91). The useful
  count then loses its low bit in every cycle without a report to the stream. In the
  ``streams`` run stream 22 held an odd count for 18,278 cycles, and its count came out one
  lower at 4 of its 25 interval ends, but the degree decision changed at none of them. Every
  report pattern reached a stream in consecutive cycles, so a count was held only before an
  interval had its last report, and there the lost unit never decided a threshold. The
  same loss on stream 8 would have been caught, on the other 23 streams it was not.
- Stream 13's local reset stuck inactive in its next valid flag (number 107). A stream that
  is valid when ``rst_n`` acts then stays valid. No run had stream 13 valid at an ``rst_n``.
  Only ``reset_engine`` and ``reset_both`` assert ``rst_n`` after power-up, and they had
  streams 0 to 2 valid at it. The random start state of the reset runs left stream 13
  invalid at power-up, and streams 4 and 7 valid in ``reset_link``.

The interface document fixes both outcomes. A stream's counts run over the whole interval,
however its reports are spaced, and ``rst_n`` clears every stream. We added two parts to
existing runs:

- Spread reports, in ``streams``. Every stream is allocated on a region of its own at degree
  1, and each report pattern goes to all 24 streams in turn, so that one stream's reports lie
  24 cycles apart. Six steps with their own thresholds take the degree to 2, 3, 4, 5, 7 and
  6, among them a useful threshold of 1 met by the first report of eight, a late report
  followed by two useful ones, and a step split by a confirmation in mid-interval. One
  confirmation of every stream after each step must give exactly its degree in requests.
- Every stream valid at a reset, in ``reset_engine``. All 24 streams are allocated, and
  ``rst_n`` falls after half of a confirmation for each of them has been taken. Once the
  engine is quiet again, ``STREAMS`` must read 0, a prefetch hit tagged with each stream
  number must start nothing, and 24 allocations must take streams 0 to 23 in order.

To see that each part reaches every stream, we planted each fault at every one of the 24
streams in a copy of the RTL. The held runs caught the lost bit at 1 stream and the stuck
reset at 3. The new runs catch both at all 24:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Run
     - First failure, stream 22 or 13
   * - ``useful_q`` bit 0 lost between reports (91)
     - ``streams``
     - ``stream 22 stopped at position 10447 ... with 1 budget left``, its degree still 1
       after the first step
   * - valid flag kept through ``rst_n`` (107)
     - ``reset_engine``
     - ``STREAMS read 002000, expected 000000``, then a request from stream 13, which is not
       valid

The two parts take ``streams`` from 57,848 to 62,590 cycles and ``reset_engine`` from 9,330
to 11,047.

Stale entries, budget return and idle free
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three tests in ``tb/tpf_tb_repairs.svh`` hold rules of the interface document (Recording
and Streams) that no run reached before: a stale index entry under triggers that keep one
index bank busy, the budget unit of a candidate that is not sent while its stream is replaced,
and the victim of an allocation just after an idle free. Each case of ``sweep`` and
``idle_free`` starts from all three resets, since it needs the reset values.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Test
     - What it drives and checks
   * - ``sweep``
     - A miss ``x`` in index bank 2, then 8,191 misses in other sets, each with a tag of its
       own and each taken at the first ``trig_ready``, then ``x`` again, so that ``x``'s
       pointer lies exactly 8,192 positions behind the head. The misses all go to bank 2,
       all to bank 1, or over the four banks. ``x`` must miss, so ``ALLOCATIONS`` and
       ``STREAMS`` read 0 and no request is sent. The test prints the trigger rate and the
       longest wait between two triggers, and fails if no trigger is taken for 64 cycles.
   * - ``budget``
     - Streams 0 to 22 at degree 8 on regions of their own with their budget used up, so
       that stream 23 is the victim of every allocation at the initial degree 5. In each
       round ``m1`` allocates stream 23 (owner V), which sends ``b1`` to ``b5``, ``m2``
       replaces V (owner X) and ``c0``, taken 6 or 10 cycles after ``m2``, replaces X (owner
       Z). X replays ``b1`` to ``b8``, which the filter drops, or fresh words with
       ``pf_rst_n`` low from 1, 2 or 3 cycles after ``c0``. Z must send exactly 5 requests.
   * - ``idle_free``
     - Streams 0 to 23 allocated in order at the initial degree 4, stream 0 raised to 5 by a
       late report and ``STREAM_IDLE`` set to 25. Two misses complete stream 0's count, the
       second at edge ``T``, and a trigger at ``T + 2`` or ``T + 4`` hits outside every
       window or inside stream 0's window. In all four cases the new stream must be stream
       0, ``ALLOCATIONS`` must rise by one with ``CONFIRMATIONS`` unchanged, and ``STREAMS``
       must show stream 1 freed, since the same trigger completes its count.

The tests read the stream count from ``PARAM`` and size themselves by it (with 12 streams
``budget`` would fill streams 0 to 10, and ``idle_free`` would record 13 regions and set
``STREAM_IDLE`` to 13), but only the design's 24 streams were run. In ``budget`` four fresh
words lie between X's words and ``c0``, so that ``c0`` stays above every read pointer that
the model allows X and the model's decision stays certain. In ``idle_free`` the model cannot
tell at the ports when the idle count acts, so it leaves the decision open and the test
judges it by the stream number of the requests and by the registers.

On the RTL of release 1.3 each test fails in its run, with the first failure below, and on
the repaired RTL it passes. With the set-age table the engine takes 500 triggers per 1,000
cycles in each case of ``sweep``, with at most 2 cycles between two triggers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Test
     - Cycles
     - First failure on the RTL of release 1.3
   * - ``sweep``
     - 53,251
     - ``a stale index entry hit, x (set 150, index bank 2) taken again 8192 positions
       after it was recorded: ALLOCATIONS reads 1, STREAMS 000001``, with every miss in bank
       2 and again in bank 1
   * - ``budget``
     - 3,474
     - ``Z sent 6 requests at initial degree 5 on stream 23``, with the filter drop at both
       delays and with ``pf_rst_n`` from 2 cycles after ``c0`` at both
   * - ``idle_free``
     - 5,195
     - ``the new stream took stream 1, expected the freed stream 0``, outside and inside the
       window at ``T + 2``

The follow-on tests take ``wrap`` from 104,901 to 157,884 cycles, ``filter`` from 108,157
to 111,624 and ``idle`` from 3,546 to 8,473.

Trigger rate and wrapped entries
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two tests in ``tb/tpf_tb_set_age.svh`` hold the trigger rate of the interface document
(Trigger port) on the patterns that release 1.4 slowed down, and the case that the set-age
table's wrap check exists for (specification, Memories).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it drives and checks
   * - ``trigger_rate``
     - From all three resets, once the index clear has ended, a fresh miss is offered in
       every cycle with ``trig_ready`` high, every one in index bank 1, and then again with
       the misses moving to the next bank each time ``trig_ready`` stays low for a trigger
       slot. Over 4,000 cycles after 2,000 cycles of the same traffic the engine must take
       2,000 triggers, with no slot held low.
   * - ``wrapped``
     - Misses taken at the first ``trig_ready`` from reset, fillers in other sets. A at
       position 4,086 and B at 4,196 share a set, and A comes again at 12,282, where B is
       stale and A is 8,196 behind the head but 4 by its 13-bit pointer. A must miss (no
       allocation, no request), with A in way 0 and, with a third entry at 4,000 that B
       replaces, in way 1. The two controls take A again at 8,100 and must hit.

On the RTL of release 1.4 ``trigger_rate`` fails in both cases, with 1,846 triggers and 154
held slots in bank 1 alone and 1,500 triggers and 500 held slots when the misses follow the
held slots, and ``wrapped`` passes, since that release's sweep clears the way in time. On
the present RTL both pass, with 2,000 triggers in each case. ``trigger_rate`` was also run
once alone at ``STREAM_COUNT`` 12, outside the sign-off in a scratch copy of the RTL with
that default (``PARAM`` read 04120c), and took 2,000 triggers with no held slot in each
case. The other tests ran at 24 streams only. The follow-on tests take ``latency`` from
16,581 to 29,570 cycles and ``mbist`` from 23,601 to 106,912.

Mutants
^^^^^^^

The sign-off command draws 30 mutants of the whole RTL and 20 of its control logic, and
leaves out of the count a mutant that its own proof shows equivalent. On the RTL of release
1.5 the bench catches 29 of the 30 and 19 of the 20 of the control logic in the recorded
runs of 2977105 at both grades (85% and 70% needed), with the same survivors, 10 and 103,
and number 98 set aside by the sign-off's own rule and redrawn, as in the runs of release
1.4 on a10eff3. On the RTL of release 1.3 it caught the same counts in
the runs of 8a88f35, where the proof settled 98 as equivalent, and 18 of 20 in those of
6f4b1f3, where the proof ran out of time on it. The survivors are number 10 (below), number 98, bit 3 of stream 12's
useless count inverted while the stream is not valid, which nothing reads and the next
allocation clears, and number 103, the BIST side of log bank 7's chip-enable collar held
on, which only adds unread BIST reads in the cycles around the collar switch. All three
are equivalent at the ports and listed on the pending list with their reasons. On the RTL
of release 1.2.1 the bench caught 29 of 30 and all 20 of the control logic. Release
1.0.1 caught 30 of 30, and release 1.1, on the bench held from before its RTL changes, 27 of
30 and 18 of 20. The figures come from ``signoff run signoff/tpf.toml --only mutants`` on
the merged bench (run record *Release 1.1.1*), and the first run to fail each mutant is
named below.

Five mutants of the release 1.1 draw survived the bench of that release, which was held
fixed then. The draw of releases 1.1.1 to 1.2.1 was the same, since their RTL did not
change; the table gives the outcome on the merged bench.

====  ==============================================  ======================================
No.   Change                                          Outcome
====  ==============================================  ======================================
5     bank 2's initial degree mask, bit 7 stuck at 1  caught by run ``filter``, bank 2 at
                                                      round count 7
10    bit 1 of stream 14's degree inverted in the     open, equivalent to the RTL
      issue arbiter's comparison with round count 4
21    stream 12's ``issued`` stuck at 0 in its        caught by runs ``latency`` and
      request case without a grant                    ``filter``
91    bit 0 of stream 22's ``useful_q`` stuck at 0    caught by run ``streams`` (spread
      on its hold path                                reports)
107   stream 13's local reset stuck inactive in its   caught by run ``reset_engine`` (every
      next valid flag                                 stream valid at a reset)
====  ==============================================  ======================================

Mutant 10 changes stream 14's comparison ``3'(4) <= degree_minus_one`` into
``3'(4) <= {d[2], ~d[1], d[0]}``, with ``d`` the degree less one. Both are true exactly
when ``d[2]`` is set, for all eight values of ``d``, so the mutated logic gives the value of
the RTL in every state and no test can tell them apart. The sign-off's own proof of the
whole block ran out of its time limit, so the draw keeps it as a survivor, and the pending
list keeps its row with this reason. The share check covers the arbiter that it sits in.

CTRL.late_hold
--------------

Bit 1 of ``CTRL``, ``late_hold``, came with release 1.2.1 as a metal-only change of release
1.2. From release 1.3 it is part of ``rtl/``, and its two tests are part of the functional
bench in ``tb/`` (``tb/tpf_tb_late_hold.svh``). The sign-off command takes at most twelve
runs, so the two tests follow existing runs after all three resets: ``late_hold`` follows
``errors`` and ``late_hold_resets`` follows ``reset_both`` (``+then=`` in the bench list of
both design descriptions).

The model takes ``CTRL`` as two bits wide, so a write with bit 1 set is a good write and a
data bit above bit 1 still gives error 6'h05. It clears the bit with ``rst_n`` and keeps it
through ``cfg_rst_n`` and ``pf_rst_n``. A late report to a valid stream adds to the useful
count and the interval in either case, and raises the degree at once only while the bit is
0. The bench hands the model the reports of a cycle before its configuration beats, so a
report in the cycle of the ``CTRL`` data beat is judged by the old value and one in the
next cycle by the new value, as the interface document gives it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it drives and checks
   * - ``late_hold``
     - ``CTRL`` after power-up, the read-back of all four values, error 6'h05 for each data
       bit from 2 to 31 with bit 1 set and clear and no change of ``CTRL`` after it, and
       errors 6'h01 and 6'h02 on writes with bit 1 set; one late report at each value.
       Then every stream from degree 1 through 16 steps of late, useful and useless
       reports, the bit set in some steps and clear in others and some intervals across a
       change of it. After each step the model's degree must be the one worked out by hand,
       and one confirmation of every stream must give exactly that many requests, each the
       stream's next log word. Last, four rounds in mid-traffic in which ``CTRL`` is written
       twice, with late reports to three waiting streams in the cycle before the data beat,
       in its cycle and in the cycle after it, and each stream's degree probed.
   * - ``late_hold_resets``
     - From a random start state, each reset alone in mid-traffic with the bit at 1: twice
       ``rst_n`` (once with a ``CTRL`` write whose data beat is held across it), three times
       ``cfg_rst_n`` (plain, with a held data beat, and with a write of 1 taken whole just
       before it) and twice ``pf_rst_n`` (once with all 8 credits out). A late report goes
       to one waiting stream during the reset, and a ``CTRL`` read, a trigger, a credit and
       a late report to another waiting stream come in the first cycle after it. ``CTRL``
       and the degrees of both streams must show the bit cleared by ``rst_n`` and kept by
       the link resets.

Both tests pass on ``rtl/`` at 1.25 ns and 1.111 ns after their runs, and so does every
other run of the bench. ``late_hold`` takes 24,216 cycles and ``late_hold_resets`` 10,905.

Bench cases
^^^^^^^^^^^

``make check-bench-cases`` runs the bench through the sign-off command on eight designs,
each in a folder of its own under ``build/<grade>/bench_cases`` and with only the run that it
needs. It passes only if each run fails with the reason below. A fault is planted by a sed
script of ``tests/cases/bench`` in a copy of ``rtl/``. Each case runs its test alone from a
random start state. The target is a CI step on one thread. In release 1.2.1, where the
cases ran on a patched copy of its RTL and the first case was the RTL of release 1.2, they
took 18 minutes on two threads, nearly all of it three builds of the bench, and failed as
below. The next three cases take back the set ages of the index lookup or its wrap check,
or hold ``trig_ready`` low for a slot, and the last two take back the budget return's mask
and the early free. Each fails as below in about four minutes on two threads.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Case
     - Design
     - First failure
   * - ``no_late_hold``
     - the write mask of ``CTRL`` without bit 1, as in release 1.2, test ``late_hold``
     - ``CTRL request 40000002 with data 00000002: response 85000000``, error 6'h05
   * - ``rst_n_kept``
     - the bit left out of the ``rst_n`` branch, test ``late_hold_resets``
     - ``CTRL read 000003 in the first cycle after rst_n``
   * - ``late_by_one``
     - the report decode reads the bit through one more register, test ``late_hold``
     - ``round 0: a late report in the cycle after the CTRL data beat that set late_hold to
       1: stream 2 sent 5 requests``
   * - ``set_age_ignored``
     - the lookup in ``tpf_record.sv`` without the set's stale bit, test ``sweep``
     - ``age sweep, every miss in index bank 2, x in bank 2: a stale index entry hit``
   * - ``wrap_ignored``
     - a way fresh by its 13-bit age alone, without the wrap check, test ``wrapped``
     - ``wrapped index, A in way 0: a wrapped index entry hit, A (set 407) taken again 8196
       positions after it was recorded, 4 by its pointer``
   * - ``slot_taken``
     - ``trig_ready`` held low for one slot in every 32 good triggers, test
       ``trigger_rate``
     - ``trigger rate, every miss in index bank 1: 1969 triggers in 4000 cycles and 62 slots
       with trig_ready held low``
   * - ``return_to_owner``
     - the budget return masked by the allocation of the cycle before alone, test
       ``budget``
     - ``budget return, filter drop, c0 6 cycles after m2: Z sent 6 requests at initial
       degree 5 on stream 23``
   * - ``victim_before_free``
     - a stream that completes its idle count not yet free for the victim, test
       ``idle_free``
     - ``idle free, trigger outside every window taken 2 cycles after the trigger that
       completes stream 0's idle count: the new stream took stream 1``

Two more faults were planted once and not kept, since every case costs a bench build of
about seven minutes on two threads. With the bit left out of the report decode, ``late_hold``
failed at its first probe (``a late report with CTRL.late_hold at 1: stream 0 sent 5
requests``). With the new value bypassed to the decode in the cycle of the data beat, it
failed in the first toggle round (``a late report in the cycle of the CTRL data beat that set
late_hold to 1: stream 1 sent 4 requests``).

Mutants of the change
^^^^^^^^^^^^^^^^^^^^^

The sign-off's mutant run on the RTL of release 1.2.1 caught 29 of 30 mutants over all
modules and 20 of 20 in control logic (85% and 70% needed). The one survivor is number 10,
stream 14's degree comparison in the issue arbiter, which is equivalent to the RTL as under
Mutants above. The draw holds no mutant on the lines that the
change adds, so the planted faults above stand for them.

What is left out
^^^^^^^^^^^^^^^^

- The two tests run after ``errors`` and ``reset_both`` and not as runs of their own, since
  the sign-off command takes at most twelve runs.
- A late report in the first cycle after ``rst_n`` has no valid stream to go to, since
  ``rst_n`` frees every stream, so that the value that it sees there cannot be observed at
  the ports.
- The runs use the build value of 24 streams.
