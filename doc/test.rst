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

This is the figure that the bench printed (``FIGURE mbist_cycles 5135``, run ``mbist`` of
the second whole sign-off, run record *Second whole sign-off*). The edge numbers come from
the same run repeated with the bench's trace on, in which the data beat was taken in cycle
504 and the done response seen in cycle 5,639. In the same run the start in mid-traffic
took 5,136 cycles and the two runs with a planted stuck bit took 5,135 each. The limit is
12,000.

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

Every flip-flop of the block, 8,210 in the present netlist, is a scan flip-flop on one of
16 chains from ``scan_in[i]`` to ``scan_out[i]``. Synthesis maps every register to a
flip-flop that has a scan twin, and the flow swaps each for its twin under the same name,
so no flip-flop is left out. Off the chains are:

- the 56 integrated clock gates (one for each of the 24 streams and one for each of the 32
  filter entries), whose latches cannot be scanned. Their test enable is ``scan_en``, which
  holds every gate open in shift.
- the 20 SRAMs, which the memory BIST tests. The collar multiplexers in front of them are
  plain logic.

The kit's scan flip-flop has only an inverted output, so each flip-flop inverts the bit that
it passes on. A chain of ``n`` flip-flops gives at ``scan_out`` the bit shifted in ``n``
cycles earlier, inverted when ``n`` is odd.

Order by location
^^^^^^^^^^^^^^^^^

The chains are stitched after global placement. The flow cuts the die into columns 5.4 um
wide, walks the flip-flops column by column from west to east, up one column and down the
next, and cuts the walk into 16 pieces of equal length. Chain 0 is the westernmost and
chain 15 the easternmost. A chain does not end on the first register behind an input port,
which in a design with such inputs would be a synchronizer's first stage. Where the walk
puts one there, the last other register of the chain is moved to its end instead. Detailed
placement and repair then move the flip-flops a little, and the chains keep their order.

``scan_en`` reaches the enable of all 8,210 flip-flops and the test enable of the 56 clock
gates through a buffer tree that the electrical repair builds from the port's input buffer.
Shift runs at up to 100 MHz. The ``shift`` constraints give the scan ports 3 ns at each end
of the 10 ns cycle, and the functional constraints time the same paths at 800 MHz as well.

Chains of the present layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lengths come from the stitch stage's report, ``build/flow/8_scan_stitch/chains.rpt``,
which also names the first and last flip-flop of each chain. The extents are the placement
origins of each chain's flip-flops in the routed layout that the second whole sign-off
judged, which we read from ``build/flow/final/tpf.def`` with a short script that follows each
chain from its ``scan_in`` through buffers and inverters to its ``scan_out``.

=====  =========  ========  ============
Chain  Flops      Inverts   x (um)
=====  =========  ========  ============
0      513        yes       13.1 to 32.7
1      513        yes       26.9 to 43.5
2      513        yes       37.6 to 54.1
3      513        yes       48.5 to 59.4
4      513        yes       53.7 to 75.7
5      513        yes       70.4 to 97.1
6      513        yes       91.6 to 118.7
7      514        no        113.3 to 138.9
8      513        yes       135.1 to 145.8
9      513        yes       140.2 to 156.1
10     513        yes       151.0 to 162.1
11     513        yes       156.4 to 176.0
12     513        yes       167.6 to 188.9
13     513        yes       188.2 to 199.8
14     513        yes       193.3 to 200.0
15     514        no        194.3 to 210.3
=====  =========  ========  ============

The chains differ by one flip-flop (0.2%, limit 10%). Chains 4 to 7 cover wider strips,
where the columns hold fewer flip-flops.

In the second whole sign-off the worst setup slack in ``shift`` was +6,537 ps at SS (into
``scan_out[5]``), and the worst hold slack was +11.8 ps at FF, on a scan path into a filter
entry, the same in every mode.

The chain file
^^^^^^^^^^^^^^

The scan chain file is among the hand-off views built by ``make handoff``. The stitch
stage's own report, ``build/flow/8_scan_stitch/chains.rpt``, gives each chain's length and
its first and last flip-flop.

What was checked and what was not
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The project's shift simulation (``make check-scan``) shifts a pattern through every chain
  of the gate-level netlist and expects it back after exactly the chain's length, inverted
  for odd lengths. Its last result that we have is from an earlier layout of the same RTL,
  with 16 chains of 513 and 514 flip-flops, and it passed there. It was not run on
  the layout that these figures describe, and it must be run on the final one.
- The bench drives ``scan_en`` at 0 in its gate-level runs, and the equivalence proof holds
  it at 0, so neither covers shift.
- No ATPG patterns were generated, so there is no fault coverage figure and capture was not
  simulated. Capture uses the functional paths, which are timed in ``func``.
- ``scan_en`` is held constant in every signed-off mode, so its change between shift and
  capture is not timed.
