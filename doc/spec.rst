Uturuncu-TPF specification
==========================

Uturuncu-TPF is the temporal replay prefetch engine of one L3 slice. It logs the line
address of every L3 miss in a circular history, finds the previous occurrence of a new
miss through an index table, and replays the addresses that followed it as prefetches.
The block is hardened once, flat, in ASAP7 at 800 MHz, and placed 32 times on the chip.
A second speed grade builds the same RTL in the same outline at 900 MHz (see Speed grades).
What the ports see is specified in the interface document (*Uturuncu-TPF interface*).

Data flow
---------

- The record unit takes a trigger, appends its line address to the log and writes the
  log position into the index.
- An index hit starts or confirms one of ``STREAM_COUNT`` replay streams. Each stream
  reads the log forward from the hit's successor into a two-entry lookahead.
- The issue arbiter picks a stream with a word and budget, the filter drops recent
  duplicates, and the request leaves on the south edge.
- Reports from the L3 move each stream's degree between 1 and 8. The degree weights the
  log-bank and issue arbiters and sets how much budget a confirmation adds.
- A configuration decoder and a March C- BIST controller complete the block. Every macro
  sits behind a collar.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``tpf``
     - Ports, reset port registers, integration
   * - ``tpf_record``
     - Trigger register, parity and kind check, index hash, index read-modify-write, set
       ages, log head, log append
   * - ``tpf_log``
     - 16 log bank wrappers, one degree-weighted arbiter per bank, bank port registers,
       read crossbar
   * - ``tpf_stream``
     - One replay stream behind its own clock gate: pointers, lookahead, budget, degree,
       report counters
   * - ``tpf_stream_ctrl``
     - Allocation, replacement, confirmation, idle freeing, cancel of a victim's reads
   * - ``tpf_degree``
     - Report register, parity and kind check, routing of reports to streams
   * - ``tpf_issue``
     - Degree-weighted issue arbiter, issue register, credit counter
   * - ``tpf_filter``
     - 32-entry recent-prefetch filter and the output register
   * - ``tpf_cfg``
     - Configuration link, registers, statistics, responses
   * - ``tpf_mbist``
     - March C- sequencer, data backgrounds, per-macro fail flags, BIST-active register
   * - ``tpf_sram_log``, ``tpf_sram_index``
     - fakeram7_256x34 and fakeram_256x64, each with its collar
   * - ``tpf_clock_gate``
     - Wrapper of the kit's integrated clock gate

Memories
--------

The log is 16 banks of fakeram7_256x34 (8.93 x 42 um). Log position ``p`` lives in bank
``p[3:0]``, row ``p[11:4]``, so a stream that reads forward visits every bank in turn. The
index is four banks of fakeram_256x64 (16.72 x 42 um) holding 1,024 sets of two 32-bit ways
(valid, 13-bit pointer, 18-bit tag). Set bits [1:0] pick the bank.

Both macros are single-port with no write mask. An index update reads the row at one edge
and writes the merged row at the next, straight from the read data through the tag
compare and the collar. The index bank is busy for two cycles per trigger, which sets the
trigger rate at one every two cycles.

The lap bit tells one lap of the log from the next only. A way's pointer gives its age
modulo 8,192 good triggers, and a way goes stale at an age of 4,096. A sweep that reads
the index rows cannot bound the age on every pattern, because a bank that takes every
trigger is busy in every cycle, with each trigger's read and then its write. The age of
each set is therefore kept in flip-flops beside the macros, two bits for each of the 1,024
sets:

- written: the set was written in the current lap of the log.
- stale: the set was not written in the last whole lap, or not since the index clear.

A write marks its set written and not stale. At the write of the trigger in the last
position of a lap (position 4,095), every set not written in that lap is marked stale and
every written bit is cleared. The lookup reads the set's stale bit at the edge of its index
read, and a stale set has no fresh way. Neither a lookup nor a lap end can meet a write in
one cycle, since triggers are two cycles apart.

A set that is not stale was last written fewer than 8,192 good triggers before the lookup,
so the pointer of its newer way, the one that write set, gives its age exactly. Each write
keeps the other way only while that way is fresh and clears its valid bit otherwise, so the
older way is less than 4,096 good triggers older than the newer one. While the newer way is
fresh, the older way is under 8,192 old and its pointer is exact as well. Once the newer way
is stale, the older way is stale too, but its pointer may have wrapped. In that case its
13-bit age ``t`` is below 4,096, the newer way's ``u`` is 4,096 or more, and ``u - 4096`` is
larger than ``t``, which never happens for two exact ages less than 4,096 apart. Such a way
is taken as stale. A way is therefore fresh exactly when it is less than 4,096 good triggers
old, and the table needs no index cycle, so ``trig_ready`` is never held for it.

Each macro input (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``) has one 2-input multiplexer
as its collar, selected by the BIST-active bit. Read data goes straight to the functional
logic and the BIST comparator is an extra load on it. A log macro input is driven by a bank
port register in the pair's pin channel, so the functional path into a log macro is
register, multiplexer, pin.

Pipeline
--------

Cycle 0 is the cycle of the trigger handshake. Cycle ``n`` is the clock period that follows
the ``n``-th edge after it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work
     - Written at the end
   * - 0
     - Handshake at the west port
     - Trigger register
   * - 1
     - Hash, index address through the collar
     - Index macro read
   * - 2
     - Tag compare on both ways, merged row back to the macro
     - Index macro write, hit register
   * - 3
     - Stream allocation or confirmation
     - State of an allocated stream, confirmation register
   * - 4
     - Request decode, bank arbitration, row address multiplexer
     - Bank port register, budget of a confirmed stream
   * - 5
     - Bank port register through the collar
     - Log macro read
   * - 6
     - Read data through the crossbar
     - Lookahead entry
   * - 7
     - Issue arbitration
     - Issue register
   * - 8
     - Filter compare and hit decision
     - Output register
   * - 9
     - ``pf_valid`` and ``pf_data`` at the south port
     -

The first prefetch leaves 9 cycles after the trigger, against a limit of 10. The spare
cycle is held for cycle 4: if the bank arbitration does not close at the chosen
``STREAM_COUNT``, the grant is registered ahead of the row-address multiplexer and the
latency becomes 10. The log append goes through the bank arbiters with priority over
stream reads one cycle after the trigger register and is not on this path.

A lookahead entry goes round a loop of four cycles from request to issue, so one stream
with two entries sends at most two requests in any four cycles, and the two can leave in
consecutive cycles. One request a cycle needs at least three streams with budget, and the
workload that measures it replays at least four interleaved sequences.

Arbitration
-----------

Each stream registers its one-hot bank request, and every bank arbiter registers each
stream's eligibility from the round count and the degree that the stream holds after the
edge, so the 16 bank arbiters start from registers. Each bank arbiter is a round-robin over ``STREAM_COUNT``
requesters, masked by degree eligibility from a 3-bit round counter. The crossbar is an
AND-OR multiplexer per stream and bit, selected by the one-hot grant delayed to the read
data's cycle. It grows linearly with ``STREAM_COUNT``.

The issue arbiter works the same way over the streams with a word and budget, each
stream registering its candidate. It stops at zero credits.

Clocking and modes
------------------

There is one clock. Each stream's state is behind its own clock gate, and the filter
entries are written through clock gates. The gates' test enable is ``scan_en``.

A stream's registers spread over most of the core width, on all sides of the keep-out.
Before the tree is built, the layout flow therefore copies each gate once for every group
of its registers that lies on one side of the keep-out (west, east, south or north of it)
within a 60 um half perimeter (12 registers at least, unless a side holds fewer), and
places the copy beside its group. The copies share the gate's enable and test enable, so
a stream still has one enable, and each branch behind a gate stays short and clear of the
keep-out. A copy could hold registers north and south of the keep-out before, and in a
first layout of release 1.3 at 900 MHz the two far registers of one such copy of stream 5
arrived 113 ps after the registers' mean at global route. The register tree also has two roots, one for the registers on each side of
the keep-out's middle, each standing at the middle of its registers, so that neither
tree's trunk runs round the keep-out.

Each SRAM macro's clock passes a clock gate of its own in its wrapper (Power, SRAM clock
gates). The gates stand at the macros' clock pins and hang on the macro branch below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 1.25 ns (800 MHz grade), 1.111 ns (900 MHz grade)
     - ``scan_en`` = 0, BIST-active bit free
   * - ``mbist``
     - as ``func``
     - ``scan_en`` = 0, BIST-active bit = 1
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1

The BIST-active bit is the output of one register in the BIST controller that drives
about 1,000 collar selects. It has no case analysis in ``func``, so the select tree and the
BIST paths are timed at the functional period there too.

The macro clock gates are taken off the register tree and given a branch of their own, so
that the macro clock pins arrive at least 40 ps ahead of the registers' mean arrival at the
fast corner. With the port
register's clock-to-output and the collar gate, that covers the 63 ps of hold at a macro
input (50 ps plus 10% derate plus 8 ps of uncertainty). The cost falls on the short
port-register paths. The pin channels keep room for two hold buffers on every macro input
in case the offset falls short.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) a cycle is 1,250 ps, less 35 ps of setup
uncertainty and a 5% derate. The macros have only a typical view, so their 218 ps
clock-to-output and 50 ps setup and hold carry a 10% derate (240 ps and 55 ps).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Budget inside the block
   * - ``trig_*`` inputs to the trigger register (440 ps outside)
     - 775 ps
   * - ``rpt_*`` inputs to the report register (500 ps outside)
     - 715 ps
   * - ``pf_credit``, ``pf_rst_n``, ``pf_valid``, ``pf_data`` (625 ps outside)
     - 590 ps
   * - ``cfg_*`` inputs and outputs (685 ps outside)
     - 530 ps
   * - Log read data through the crossbar to a lookahead entry
     - about 900 ps after the macro's 240 ps
   * - Index read data through the compare and back to the same macro
     - about 880 ps after the macro's 240 ps
   * - Cycle 4, stream requests through a bank arbiter and the row-address multiplexer
     - about 1,100 ps
   * - Hold at a macro input at FF
     - 63 ps, from the early macro clock and the collar

The budgets come from 1,250 ps less the uncertainty (35 ps), the capture register's setup
(about 25 ps) and the 5% derate on what is left. The port budgets are 1,250 ps less the
outside delay, the uncertainty and the derate.

Speed grades
------------

The same RTL is built at two grades from one tree. Each grade has its own build folder,
sign-off configuration name, hand-off views and run record, and both keep the outline,
pins, macros and keep-out of release 1.0.1, so either drops into the same place on the chip.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``func``, ``mbist``
     - ``shift``
     - Design description
     - Sign-off name
   * - 800 MHz
     - 1,250 ps
     - 10,000 ps
     - ``design.json``
     - ``tpf-800``
   * - 900 MHz
     - 1,111 ps
     - 10,000 ps
     - ``design_900.json``
     - ``tpf-900``

The port budgets are the specification's outside delays in ps, and they do not scale with
the period. At 1,111 ps the block therefore keeps less of each port path than a share in
proportion would give it. The table gives the inside budget, the period less the outside
delay and the 35 ps of setup uncertainty, and what a proportional outside delay (8/9 of
the 800 MHz figure) would have left.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 800 MHz
     - Inside at 900 MHz
     - In proportion at 900 MHz
   * - ``trig_*``
     - 440 ps
     - 775 ps
     - 636 ps
     - 685 ps
   * - ``rpt_*``
     - 500 ps
     - 715 ps
     - 576 ps
     - 632 ps
   * - ``pf_*``, ``rst_n``, scan ports
     - 625 ps
     - 590 ps
     - 451 ps
     - 520 ps
   * - ``cfg_*``
     - 685 ps
     - 530 ps
     - 391 ps
     - 467 ps

Every port is registered at the block's edge, so these paths are a port register and its
wire. The internal paths lose 139 ps each. At 1,111 ps the released layout failed 728
endpoints by up to 124 ps in the flow's timer, most of them from a stream's degree through
a bank arbiter's eligibility into another stream's request. The arbiters' eligibility, the
issue candidates, the lowest-degree set and the index bank selects are therefore registered
one cycle ahead from the next state of the registers they come from, and the stream clock
gates open on every lookup that could allocate their stream. Nothing changes at the ports.
The record of the closure is in the runs folder (900 MHz grade).

Constraints
-----------

We keep one SDC per mode in ``constraints/``, plus a layout set: ``tpf_func.sdc``,
``tpf_mbist.sdc``, ``tpf_shift.sdc`` and ``tpf_flow.sdc``. A mode file holds only its
clock and its case analysis, and then sources ``tpf_common.sdc`` from its own folder.
That file holds what every mode shares: the uncertainty, the derates, the port drivers
and loads, and the port budgets per interface. A budget is therefore changed in one
place. Everything is written in ps and fF.

The clock ``clk`` has the grade's period in ``func`` and ``mbist`` (1,250 ps or 1,111 ps,
set in ``tpf_grade.sdc`` from ``TPF_GRADE``) and 10,000 ps in ``shift``, with 35 ps of setup and 8 ps of hold uncertainty in every mode. Cells and nets
carry a 5% derate, early and late. The macros have only a typical view, so their delays
carry 10% each way, and their setup and hold times are raised by 10% (55 ps), which gives
the 63 ps of hold at a macro input used above.

Every input is driven by a ``BUFx4_ASAP7_75t_R``, the clock included. It stands for the
neighbour's launch register or a repeater, and stays well within the drive limit of 8.
Every output carries 10 fF, which is about 50 um of signal wire at 0.17 fF/um plus one
receiving input, the distance we expect to the tag pipeline and the mesh stop. No
maximum transition or fanout is set in the SDC. The library limits (320 ps on the cells,
227 ps at the macro pins) and the per-pin capacitance limits already bound every net, and
a tighter value would only add buffers that no path needs.

Port delays count from the mean clock arrival at the registers, so the inside budget of a
port is the period less the outside delay and the setup uncertainty. Every minimum delay
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay (func, mbist)
     - Outside delay (shift)
   * - ``trig_valid``, ``trig_data``, ``trig_ready``
     - west
     - 440 ps
     - 440 ps
   * - ``rpt_valid``, ``rpt_data``
     - west
     - 500 ps
     - 500 ps
   * - ``pf_credit``, ``pf_rst_n``, ``pf_valid``, ``pf_data``
     - south
     - 625 ps
     - 625 ps
   * - ``rst_n``
     - south
     - 625 ps
     - 625 ps
   * - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rst_n``, ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``
     - south
     - 685 ps
     - 685 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 625 ps
     - 3,000 ps

``rst_n`` comes from the slice's reset synchronizer, which sits with the memory request
queue, so it takes the request link's budget (590 ps inside). The scan ports share the
south edge with the request link and take its budget at the functional rate. In
``shift`` they get 3 ns of the 10 ns cycle at each end, because the chip's scan wires
reach the slices through repeaters from one test controller. The functional ports keep
their budgets in ``shift``, where every path meets them with several ns to spare.

The modes differ only in the period, the case analysis and the scan budgets. The shift
file sets the scan budget before it sources the shared file, and the other modes take
the functional figure:

- ``func``: ``scan_en`` is 0, because scan shift is off in functional operation. The
  BIST-active register has no case analysis, so its select tree to the collars and the
  BIST paths into the macros are timed at the functional period (DR-4 in the design review).
- ``mbist``: ``scan_en`` is 0, and the BIST-active register is 1, so only the BIST paths
  into the macros are timed. The case analysis is set on the register's output pin
  (``u_mbist.bist_active_q$*/QN``). Synthesis keeps the register's true value and the
  flip-flops in use (DFFHQN, SDFH after the scan swap) have only an inverted output, so
  that pin is 0.
- ``shift``: ``scan_en`` is 1, so every scan flip-flop takes its scan input and every
  clock gate is held open.
- ``tpf_flow.sdc``: the functional timing with no case analysis. Synthesis and layout
  read it, so that the scan paths and the scan enable's buffer tree get setup and hold
  repair together with the functional paths.

There are no false paths, multicycle paths, disabled arcs, clock groups or generated
clocks. The block has one clock and no asynchronous input, since every input is sampled
by a port register on ``clk``.

Size
----

The planned size is about 57,000 cells after synthesis at ``STREAM_COUNT`` 24, without the
20 macros and before scan. It is taken from the measured design of release 1.1, whose flat
synthesis counts 56,948 cells at 800 MHz and 57,260 at 900 MHz. The layout adds scan, the
clock tree, port buffers and repair, and the routed design holds 66,376 and 68,858 cells.
``STREAM_COUNT`` stays 24. Release 1.5 adds the index's set-age table (Memories), 2,048
registers with their decode, update and read logic, about 6,800 cells, so the planned size
is now about 64,600 (64,560 cells at 800 MHz and 65,004 at 900 MHz in the sign-off of
release 1.5).

The cells of each unit come from synthesis with every module kept, which stops optimization
at the module edges and so counts 7 to 11% more than the flat netlist. Registers are counted
in the flat netlist. Release 1.0.1 is the RTL before the speed grades, synthesized with the
same script at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0.1
     - Cells, 1.1 at 800 MHz
     - Cells, 1.1 at 900 MHz
     - Registers, 1.0.1
     - Registers, 1.1
   * - ``tpf_log`` (crossbar, bank arbiters)
     - 22,686
     - 23,767
     - 24,058
     - 1,985
     - 2,369
   * - ``tpf_stream``, 24 instances
     - 18,456
     - 18,949
     - 19,204
     - 3,480
     - 3,504
   * - ``tpf_stream_ctrl``
     - 4,899
     - 5,531
     - 5,649
     - 639
     - 663
   * - ``tpf_filter``
     - 3,056
     - 3,018
     - 3,126
     - 1,168
     - 1,168
   * - ``tpf_sram_log``, 16, and ``tpf_sram_index``, 4 (collars)
     - 2,448
     - 2,448
     - 2,448
     - 0
     - 0
   * - ``tpf_record``
     - 1,747
     - 1,749
     - 1,788
     - 232
     - 236
   * - ``tpf_mbist``
     - 1,731
     - 1,751
     - 1,756
     - 205
     - 205
   * - ``tpf_cfg``
     - 1,417
     - 1,395
     - 1,431
     - 309
     - 309
   * - ``tpf_issue``
     - 1,323
     - 1,536
     - 1,541
     - 104
     - 128
   * - ``tpf_degree``
     - 283
     - 283
     - 281
     - 83
     - 83
   * - ``tpf`` (top) and 56 clock gates
     - 201
     - 225
     - 307
     - 5
     - 5
   * - Total, modules kept
     - 58,247
     - 60,652
     - 61,589
     - 8,210
     - 8,670
   * - Total, flat
     - 52,485
     - 56,948
     - 57,260
     -
     -

The growth is the registers that the 900 MHz paths called for and the logic that forms
their next values: eligibility registered in the 16 log bank arbiters (384 registers) and in
the issue arbiter (24), the issue candidate of every stream (24), the lowest-degree set in
stream control (24) and the one-hot bank selects in the record unit (4). Both grades share
this RTL, so the 800 MHz grade carries the same registers, and the rest of the difference
between the grades is the mapping at the shorter period. The SRAM wrappers count each macro
as one cell.

The stream count was chosen from the first flat synthesis of the full RTL, before the
speed grades, against a planned size of about 50,000 cells. The plan estimated about 29,000
cells at 16 streams before buffering and about 1,500 more for each stream with its crossbar
slice and its share of the arbiters. That synthesis counted these cells, without the 20
macros and before scan:

.. list-table::
   :header-rows: 1

   * - STREAM_COUNT
     - 12
     - 16
     - 20
     - 24
   * - Cells
     - 31,093
     - 38,147
     - 45,932
     - 53,232
   * - Registers
     - 5,445
     - 6,351
     - 7,273
     - 8,211

Each stream costs about 1,850 cells, more than the estimate, mostly in the read crossbar and
the bank arbiters. ``STREAM_COUNT`` was set to 24, whose 53,232 cells came nearest 50,000
(20 streams fall 8% short, 24 are 6% over). The floorplan and the cycle-4 budget were drawn
for 24 from the start. The cells of each unit at each count are in the run record of the
stream-count synthesis.

Floorplan
---------

The outline was derived from the cell area of release 1.0.1, where the standard cells after
scan filled 53% of the free area, the core less the macros, their halos and the keep-out.
It is now held at 213.948 x 164.700 um for both speed grades, so that either grade drops
into the same place on the chip. The RTL of release 1.5, with the index's set-age table
(Memories), starts at 68.0% of the free area with the spare cells at 800 MHz and 68.3% at
900 MHz, against the required 53%. Within the locked die area, 53% would take about a fifth
fewer cells, so the figure is an open item. The floorplan check holds the starting
utilization to 53% and reports it as open while the item is listed, and the floorplan stage
stops a netlist above 70% to catch a runaway.

- Macros: 16 x 8.93 x 42 + 4 x 16.72 x 42 = 8,810 um2.
- Halos: a 10 um pin channel between the two macros of a pair and 4 um round each pair,
  none at the core edge.
- Keep-out: a square of 4% of the outline, centred 40% of the width from the west edge and
  60% of the height from the south edge. It holds no cells and no routing on M1 to M7; M8
  and M9 may cross it. Rows and the straps below M8 are cut round it.

For the first cut at 24 streams, about 7,000 um2 of cells need 13,200 um2 of free area.
With about 9,100 um2 of halos and channels, the core is (13,200 + 8,810 + 9,100) / 0.96 =
32,400 um2, which at 1.3:1 is about 205 x 158 um with a keep-out of 36 um on a side centred
at (82, 95) um. The floorplan script repeated this from the synthesized cell area until the
outline was held.

- The log banks form facing pairs with a shared pin channel, four pairs in a north row
  along the top edge and four in a south row raised 10 um off the bottom edge, both from
  about x = 62 um to the east edge. The north row clears the keep-out's top edge
  (about 113 um), so the outline must be at least about 156 um tall.
- The index banks form two facing pairs in the west column, one at the north-west corner
  and one at the south-west corner, with the record unit between them facing the trigger
  and report pins.
- The streams, the crossbar and the arbiters fill the band between the two log rows east
  of the keep-out (about 105 x 56 um) and the strip under the keep-out. At 24 streams the
  band with that strip is too small for the stream logic at 65% local density, so the
  stream counters, degree and budget logic may also take the free area between the index
  pairs, while the lookahead, crossbar and arbiters stay in the band. No 10 um bin of the
  band may be over 65% once the layout is routed. Global placement therefore sees a
  partial blockage over the band that leaves 90% of it open, and an aim of 62% density
  elsewhere (Spare cells).
- The filter, output and credit registers, the configuration decoder and the BIST
  controller sit in the south strip, next to their pins.
- The bank port registers, the collars, the BIST registers and the comparators of a pair
  sit in its pin channel.
- Macros stay in R0 or MY so that their M4 pins face the channel, and stay on the
  placement grid. Signals cross the macros on M5 to M7.

Pins are on M4 on the west edge (``trig_*``, ``rpt_*``) and on M5 on the south edge (all
others). No pins are on the north or east edges.

Spare cells
~~~~~~~~~~~

The block is placed 32 times on the chip, so a fix found after tape-out must be made in
metal alone. Clusters of spare cells stand in the base layers for that, planned for the
block as a whole rather than for one change.

What a metal-only change here most often needs sets the mix of a cluster:

- A register bit with its synchronous reset and write enable takes a flop, an AND-OR
  inverting gate for the enable multiplexer, a NAND or NOR for the reset term and, since
  the flop has only an inverted output, up to two inversions. Two such bits per cluster
  cover a two-bit counter or a state bit with its valid, with the NAND2 or NOR2 cells as
  the third and fourth inverter.
- A term added to a decode or an enable takes a two-input NAND or NOR, or a three- or
  four-input AND-OR or OR-AND inverting gate where it merges into an existing product.
- An inversion takes an inverter, and a repeater on a longer net takes a buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - Count
     - Use
   * - ``SDFHx1`` (the design's register cell)
     - 2
     - register bits; scan pins tied low, so a change may also stitch them
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - reset and decode terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - enable multiplexer, merged terms
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - added term on an existing product or sum
   * - ``INVx2``
     - 2
     - inversion, polarity of a new term
   * - ``BUFx4``
     - 1
     - repeater for a net beyond the cluster's reach
   * - ``TIELOx1``
     - 2
     - hold the spare inputs
   * - ``TIEHIx1``
     - 1
     - a spare constant one; drives nothing

A cluster holds 16 cells and 1.954 um2, laid out on three rows 3.0 um wide (one tap may
fall inside). All cells are RVT, so the SLVT share only falls.

Every input but a flop's clock is tied low. The inputs are shared out in row order over the
cluster's two low tie cells, 16 on the first and 15 on the second. The flow gives each tie
load of the logic a tie cell of its own, but the spare ties are exempt through dont-touch,
and the resizer's warning at every repair step counts exactly their 120 low ties. The kit's tie
cells have no capacitance limit and the constraints set no fanout limit, and each tie net
has 2.6 to 5.4 um of wire. The spare outputs are left open, and
no spare is on a scan chain, since a chain through a spare would make the later change
rewire the chain too.

The spare flops' clock pins hang on the clock from the start, so the tree builder takes
them as sinks on the free branch and balances them. This costs the clock pins of 120 flops
(1.4% of the 8,670 registers) at the full clock rate. Tying the clocks instead would save
that power, but a later change would then have to connect a clock pin to a leaf net of the
built tree, which moves that leaf's arrivals and changes the clock tree that a metal-only
change is meant to keep. With the clocks on the tree, using a spare flop changes no clock
net.

Reach
^^^^^

A change through a spare leads a net out to the cluster and back. At SS, with the leg
driven by an ``INVx1`` (most nets have an x1 driver), loaded by the spare ``NAND2x1`` and
with the 5% late derate of sign-off, each micrometre of the two legs on M2 and M3 adds about
1.6 ps through capacitance and slew, and the gate itself about 33 ps (``make
spare-budget``, wire values of the platform's RC script):

.. list-table::
   :header-rows: 1

   * - Distance to the cluster (um)
     - 0
     - 10
     - 20
     - 25
     - 30
     - 35
     - 40
   * - Detour at SS (ps)
     - 33.4
     - 66.7
     - 99.0
     - 115.2
     - 131.9
     - 149.0
     - 166.3

In the routed release 1.1.1 layout at 900 MHz, 94.1% of the 9,670 register data and macro
inputs have at least 115 ps of setup slack at SS, and 86.9% at least 150 ps (same target,
on the final netlist and slow SPEF). We therefore give every logic cell a cluster within
25 um (Manhattan, cell centre to cluster centre), where a detour costs about 115 ps, a tenth
of the 900 MHz period. The pin channels cannot take a cluster, and the far side of an index
pair's channel lies 32 um from the nearest place that can. Cells in pin channels are held
to 35 um, where a detour costs about 149 ps, which 87% of the inputs have to spare. A
critical path there can take the cluster's ``BUFx4`` as a repeater, or the change can use
a stronger driver of its own net.

Places
^^^^^^

The places are generated from the floorplan after the power stage
(``scripts/plan_spares.py``, ``make spare-plan``, committed as ``flow/spare_places.tcl``).
Points are sampled along every row, and a cluster may stand on three rows that run
unbroken across its width outside the pin channels. Clusters are chosen greedily, each
covering the most points still uncovered, first within 22.5 um for the points outside the
pin channels, then within 33 um for the channel points. The margin covers the sampling step
(2 um along a row, every fourth row). A cluster's cells do not straddle a tap, so a place
is taken only where no tap stands inside it but at its west end. Measured again on every
row at a 0.25 um step, the farthest row point lies 23.86 um from a cluster's centre outside
the channels and 34.65 um inside them, so any placement of the logic meets the reach. Rows exist only outside the keep-out
and the halos, so no cluster can stand there either, and the spare stage refuses a place
that touches the keep-out, a halo or a channel.

The plan has 60 clusters, 960 cells and 117.2 um2. Against the logic of release 1.1.1
(9,174 um2 of cells at 800 MHz, 9,304 um2 at 900 MHz) that is 1.28% and 1.26%. The
clusters add 0.8 points to the floorplan's starting utilization of the 14,226 um2 free
area.

Registers of the release 1.1.1 placement at 800 MHz show which units each cluster serves
(clusters that are nearest to at least ten registers of the unit):

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Unit
     - Clusters
     - Names
   * - Configuration decoder
     - 3
     - c00, c01, c07
   * - Record unit
     - 7
     - c36, c37, c38, c44, c45, c49, c54
   * - Stream state
     - 42
     - all but c00 to c07, c10, c14, c19 to c21, c36, c49, c50, c56, c57
   * - Stream control
     - 8
     - c09, c11, c15, c20, c24, c29, c35, c36
   * - Degree controller
     - 4
     - c11, c12, c15, c24
   * - Issue arbiter
     - 4
     - c17, c29, c30, c31
   * - Filter
     - 9
     - c02, c03, c06, c10, c13, c18, c26, c31, c41
   * - Log bank arbiters
     - 13
     - c10, c14, c19, c21, c25, c27, c28, c33, c39, c40, c42, c43, c46
   * - Log bank ports (pin channels)
     - 19
     - c03, c07, c10, c12 to c14, c18, c21, c22, c39, c46, c48 to c53, c56, c57
   * - MBIST controller
     - 9
     - c10, c14, c21, c45, c46, c49 to c51, c56

Twelve clusters stand in the stream band between the log rows (c21 to c23, c26, c31 to
c34, c39 to c42), so the band's cells are reached within 25 um like the rest. Each adds
1.95 um2 to a 10 um bin of 100 um2. The placer counts the fixed spares in its density, so
it moves logic out of such a bin rather than adding to it. The logic
that the spares displace inside and outside the band went to the band's bins beside the
keep-out: at the former density aim of 0.57 the densest bin held 65.4% at 800 MHz and 67.8%
at 900 MHz after routing, none of them holding a spare. The aim became 0.55, which left the
band room for what the clock tree and the repairs add after placement. With the set-age
table of release 1.5 the cells need 0.567 of the placer's free area, more than that aim,
so the placer filled the band like the rest and the densest bins reached 65.6% and 70.5%
after routing. The band now takes a partial blockage that leaves 90% of it open for global
placement alone, and the aim is 0.62, above the 0.585 that the cells then need. The band's
bins then leave global placement at 52% mean and end at 63.0% (800 MHz) and 62.2% (900 MHz)
at most after routing, while 39 and 45 of the 117 bins outside the band end over 65%
(70.2% and 73.6% at most).

Six clusters (c48, c53 to c55, c58, c59) stand close together in the column between the
north-west index pair and the first north log pair, because that column is the only place
within 35 um of the far side of the north-west index channel.

Flow and checks
^^^^^^^^^^^^^^^

The spare stage comes after the power grid and before the scan swap and placement. It
places each cluster's rows west to east from the planned corner, past any tap, fixed, and
marks every spare and tie net dont-touch (the flops only once the clock tree stands, since
the tree builder stops at a sink it may not touch). Every later stage checks before it
saves that each planned spare stands with its planned cell, fixed, and connects only to its
ties and the clock. A later change lists the spares that it uses in ``spare_used``, clears
dont-touch on them and on their tie nets, and the check then holds those to their cell and
place alone. Every spare is named ``spare_<cluster>_<slot>`` (for example
``spare_c07_nand1``), and its tie nets ``spare_<cluster>_<slot>_net``. The floorplan check
holds the placed layout to the plan, the scan checks leave the spares out of the chains,
and ``make handoff`` lists every spare with its cell, place and connections.

Metal-only change
-----------------

A fix after tape-out is made in metal alone, on the spare clusters of the base layers
(Floorplan, Spare cells). Every cell of the released layout stays the same cell in the same
place, fill and clock tree included, and only wires and vias change. The released RTL and
scripts stay as they are, so that make still rebuilds the released database, and the
change is a layout stage that starts from that database. An RTL or testbench change goes
with it as a patch that make applies to copies of ``rtl/`` and ``tb/``.

What a later change can rely on:

- The spares. In every layout from release 1.3 on, all 960 spares of the 60 clusters are
  free, with the mix, reach and places derived under Spare cells. A spare flop's clock pin
  is already on the tree, so using it changes no clock net. Its ``SE`` and ``SI`` stay on
  their ties, so a register kept in it is off the chains and cannot be loaded or read by
  scan.
- The used-spare rule. The change names the spares that it uses in ``spare_used`` and
  clears dont-touch on them and on their tie nets. Given that list, the floorplan check
  holds every used spare to its planned cell and place and requires each of its inputs but
  a flop's clock and scan pins to be driven by logic and each of its outputs to be loaded.
  Every other spare is held to its ties with its outputs open. A used spare missing from
  the list, or one with an input still on its tie, fails the check.
- The comparison with the release. The changed GDS is compared with the released one mask
  by mask (``scripts/compare_layers.py``), which lists the masks that changed, and so the
  masks to re-spin, and must find no cell other than a via added, removed or moved. The
  changed DEF is compared net by net (``scripts/compare_nets.py``), which lists the new
  nets, the nets whose pins changed and the nets that kept their pins but got new wires,
  and says whether the special nets are unchanged.

The change finds its cut points from register and pin names, never from a synthesized net
name, and each group of new gates takes the nearest cluster that has the cells it needs.
Each changed path is estimated from its released slack less the reach budget, 33 ps for
each gate and 1.6 ps for each micrometre of the two legs at SS.

Release 1.2.1 added ``CTRL.late_hold`` to both grades of release 1.2 in this way, with 15
spares at each grade. Its stage, its plan (the cut points, the clusters, the timing
estimates and what it cost the scan test) and its figures are kept at commit e587906, in
the specification of that commit and in run record *Release 1.2.1*. From release 1.3 the
bit is an ordinary register of the configuration decoder, ``ctrl_late_hold_q``, which is
synthesized, placed and scanned like every other.

Flow and views
~~~~~~~~~~~~~~

The stage starts from the final database of the release of the grade, rebuilt from the
committed files. The nets whose pins change lose their wires, and the router draws only
those again, incrementally. It may also move a neighbouring net to make room, which the net
comparison counts. No cell is added, removed, resized or moved, and taps and fill stay.
Timing is repaired, where needed, only with metal and further spares. The change builds
views of its own, with the release's LEF and scan chain files, and is signed off with a
configuration of its own that has the same limits and a frozen check comparing the layout
with the release's.

Power
-----

The grid uses M1 and M2 rails, sparse M5 and M6 straps over the cells and across the
macros' M4 supply pins, and an M8 and M9 mesh that may cross the keep-out. M7 carries only
via stacks. The block's supply pins are its M9 straps.

The static drop limit is 3% of 0.63 V, about 19 mV per rail. The macros draw 1.2 mW for each
log bank and 2.0 mW for each index bank, 27.2 mW in all, or about 43 mA at 0.63 V before the
logic is added. In a chip the block's drop adds to the drop above it, so the block keeps its
own share well under the limit.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 on its workload (the bench's ``workload`` run, 6,697 cycles, the whole run as
the window), from the sign-off's per-instance power at SS (``make power-breakdown``). The
macros' fixed figure is the specification's 1.2 or 2.0 mW per macro, which sign-off adds to
the Liberty power.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 800 MHz
     - 900 MHz
   * - Clock tree buffers and inverters
     - 2.89
     - 3.01
   * - Clock gates
     - 0.06
     - 0.08
   * - Flip-flops
     - 3.59
     - 4.03
   * - Combinational logic
     - 2.39
     - 2.78
   * - Log banks, Liberty (16)
     - 36.60
     - 40.89
   * - Index banks, Liberty (4)
     - 9.25
     - 10.34
   * - Macros, fixed figure (20)
     - 27.20
     - 27.20
   * - Total
     - 81.98
     - 88.32

The logic draws 8.9 mW at 800 MHz and 9.9 mW at 900 MHz. The 20 macros draw 73.1 and
78.4 mW, of which 45.9 and 51.2 mW come from Liberty, and 43.1 and 48.4 mW of that is
internal energy on the clock pin, 1.35 pJ per edge whether or not ``ce_in`` is set. Over
the workload every macro clock toggles in every cycle, while ``ce_in`` is set in 4.4% of the
cycles of each log bank and 44 to 45% of each index bank (that release's age sweep read the
index in its idle cycles). The clock-pin energy of idle edges is therefore about 33 mW of
log-bank power and 4.7 mW of index-bank power at 800 MHz, and nothing else in the table
comes near it.

SRAM clock gates
~~~~~~~~~~~~~~~~

The macros' timing models put their internal energy on the clock pin, with no condition
on ``ce_in``, so a macro whose clock runs costs nearly as much idle as accessed. Each macro
therefore gets its clock through a clock gate of its own in its SRAM wrapper, the wrapper
that the stream and filter gates use (an ``ICGx1`` in the RTL), with its test enable tied
low. A log bank's gate opens on the chip enable that the collar gives the macro for the
same edge, so the macro sees a clock edge exactly when ``ce_in`` is set, functionally or by
BIST. An index bank's gate opens on an enable that covers its chip enable (see Enable
timing), so it also passes a few edges without ``ce_in``. Every edge that a macro sees does
what it did in release 1.2.1, where an edge without ``ce_in`` did nothing but make the read
data unknown, and the design takes read data only at the edge after its read. The ports
therefore stay cycle for cycle those of release 1.2.1. With the gate shut, the last word
read stays on ``rd_out``, so the testbench's macro model no longer makes late-used read
data unknown. The comparison with release 1.2.1 at the ports (``make check-rtl-history``),
whose macros still see every edge, holds the rule instead, and a read-timing checker in
that comparison's simulation holds every consumer of read data (the log banks' delayed
grants, the compare stage and the BIST comparators) to a read of its macro
at the edge before (test notes, RTL against the release).

- Enable timing. The gate samples its enable at its own clock pin, which at SS is 68 to
  110 ps ahead of the macro's (the gate's delay into the 25 fF clock pin), and its setup is
  67 to 80 ps against the macro's 55 ps. A log bank's functional chip enable is its bank
  port register (``port_ce_q``), one collar gate from the pin, the BIST enable is the pair
  register beside each pin channel, and the collar select is the BIST-active bit's buffer
  tree. These log enables had +264 ps at 800 MHz and +189 ps at 900 MHz on ``ce_in`` in
  release 1.2.1 and keep more than +120 ps at the gate. An index bank's functional chip
  enable passes the trigger decode, 17 cells from ``trig_data_q`` with the parity tree of
  the 42 trigger bits among them. It had +115 ps on ``ce_in`` at 900 MHz, which the gate
  would take to about -50 ps. The index gate therefore opens on an enable of its own, taken
  from registers before the parity and kind check: the accepted trigger's bank, the compare
  write and the clear. It covers the chip enable, which an assertion checks in every cycle,
  and an AO22 (``u_gate_select``) takes the BIST chip enable in its place in BIST. An edge
  that passes without ``ce_in`` (a trigger with bad parity or kind) is one that release
  1.2.1 clocked too.
- The log read path. The log bank's read data leaves the macro at its clock pin, and the
  macro branch of the tree keeps every macro clock pin 50 to 80 ps ahead of the registers'
  mean at FF. The gate is part of that branch. Each pair buffer and the two gates of its
  pair take the sizes that bring the pair's lead nearest the middle of the window (the gates
  from ``ICGx2`` to ``ICGx5``, since an ``ICGx1`` drives the 25 fF clock pin at about 380 ps
  of slew at SS, over the 320 ps limit), so the read path starts as early as in release
  1.2.1. The
  final stage checks the window again on the routed layout.
- ``mbist``. The BIST pair registers set the chip enable of every macro in every cycle of
  a march element, so all 20 gates stay open through the march, and the test takes its
  5,135 cycles as before. In the drain reads still in flight open their gates, and in the
  first four leave cycles the collars are still on the BIST side. Each gate follows its
  own enable throughout.
- ``shift`` and capture. With the test enable low, the gate follows its enable in scan too,
  so ``scan_en`` opens only the stream and filter gates. During shift the port and pair
  registers hold shifted data, so a macro is clocked in the shift cycles in which its
  enable registers happen to hold a one, as the macro was accessed in those cycles in
  release 1.2.1. The macros are not part of the scan test (MBIST tests them), and tying the
  gates open in shift would only add shift power. The gate's enable path is timed in
  ``shift`` at 10 ns.
- Resets. A reset reaches the gates only through the chip enables. With ``rst_n`` first
  sampled low at edge 1, the local resets fall after edge 2, so a log read granted before
  edge 2 and the index write of a trigger accepted at edge 2 still pass at edge 3, and the
  gates are shut from edge 4 until the first access after the reset. ``pf_rst_n`` reaches
  the log enables only through the credits and the issue that follows. An access under way
  when a reset arrives completes or is cut exactly as before.
- The collar rule. Each macro clock pin has exactly one clock-gate cell, and address, data
  and control pins still carry at most one collar gate, read data none. The collar
  check follows every macro's clock pin back through clock buffers and inverters to one
  clock gate, whose clock input must come from the clock port through buffers and inverters
  alone, so that a macro clocked straight from the tree, through logic or through two gates
  in series fails. A log gate's enable and the macro's ``ce_in`` must trace through
  repeaters to the same collar gate with the same polarity. An index gate's enable must
  trace to the wrapper's gate select, selected by the BIST-active bit as a collar is, whose
  BIST side is that of the ``ce_in`` collar. The test enable must be held low by a constant
  or a tie cell. Planted cases (an ungated clock pin, a gate on another bank's enable, an
  inverted enable, two gates in series, a test enable on ``scan_en``, an index gate without
  its select, an index gate select on another pair's BIST enable) must fail it, beside the two of the data pins.
- Mutants. Each wrapper asserts in every cycle that an open gate comes with the chip enable
  (log banks) or that the chip enable comes with an open gate (index banks), so a mutant
  that ties a log gate open or narrows an index gate's enable fails the bench. A mutant that
  widens an index gate's enable changes power and nothing at the ports, and is listed on
  the pending list with its reason if it survives.

Budget: the macros' clock-pin power falls to the share of cycles with an access, which
takes about 37.6 mW off the 800 MHz grade and 42 mW off the 900 MHz one, for about 44 and
46 mW. The gates' own power and a changed tree are small beside that. The target is a
quarter below release 1.2.1: at most 61 mW at 800 MHz and 66 mW at 900 MHz on the same
workload and window, held by a goal of the sign-off configuration.

MBIST
-----

One address sequencer drives all 20 macros in parallel, because all are 256 words deep.
March C- has 10 operations per address, so each background takes 10 x 256 = 2,560 cycles,
and the solid and checkerboard backgrounds take 5,120. The drain before the test, the two
wait cycles at each switch and the read pipeline bring the test to about 5,200 cycles,
against a limit of 12,000. The BIST address, data and controls are registered once more
beside each macro pair, so in ``mbist`` mode every macro input path is register,
multiplexer, pin.

Before the test the engine stops taking triggers, lets the requests in flight leave and
invalidates every stream. After the test it starts as after a reset, keeping the
configuration registers, the statistics, the BIST status and the credit count.

Scan
----

Every functional register is a scan register, and there are 16 chains of equal length
within 10%. The spare flops are on no chain.
They are stitched by location after the first global placement, so that placement sees
them, and stitched again once the clock tree stands: the flops are then walked leaf by
leaf of the tree, so that neighbours in a chain share their clock branch and a shift path
needs no hold buffer for clock spread between them. The kit's scan flip-flop has only
an inverted output, so the chains invert and the shift test allows for it. ``scan_en`` gets
a buffer tree. SLVT cells are kept to at most 28% of the cells and used only where a path
needs them.

Known inaccuracies
------------------

- A report or a prefetch-hit trigger that names a reallocated stream number acts on the
  new owner.
- A request of a replaced stream that is already in the issue register still leaves.
- Addresses that differ only in bits [33:28] share index entries.
- A configuration request not answered when ``cfg_rst_n`` is first sampled low gets no
  response.

RTL freeze
----------

The RTL is frozen at ``STREAM_COUNT`` = 24. The testbench reaches 98.9% of the RTL's lines and
97.9% of its branches. The frozen netlist has 52,485 cells after synthesis (53,232 in the
stream-count sweep, made on an earlier revision of the RTL), and 53% utilization of the free
area gives a die of 213.948 x 164.700 um, an outline of 35,237 um2 (core
33,620 um2). Later RTL changes need a reason from a report, a review finding or a failing
test.
