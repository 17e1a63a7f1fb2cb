Uturuncu-TPF integration notes
==============================

Uturuncu-TPF is hardened once, flat, and placed in each of the 32 L3 slices. It is built at
two speed grades, 800 MHz and 900 MHz, from the same RTL, and both grades have the outline,
pins and LEF abstract described here. The block is a rectangle of 213.948 x 164.700 um
(35,237 um2) with one clock, three synchronous resets and pins on its west and south edges
only. Its supply pins are the M9 straps of its own grid, which take power from the
micro-bumps of the stacked cache die above it. The TSV field of that die crosses the block
through a square keep-out.

What the ports do is specified in the interface document (*Uturuncu-TPF interface*), and
the constraints are derived in the specification (*Uturuncu-TPF specification*,
Constraints). Figures that depend on the layout are kept together in `Figures of the present
layout`_, each with the run or report that made it.

Outline and orientation
-----------------------

The block's origin is its south-west corner, and the core is inset by 2.16 um on every
side.

- Pins are on M4 along the west edge and on M5 along the south edge. The north and east
  edges have none.
- The keep-out is centred at (85.563, 98.685) um, 40% of the width from the west edge and
  60% of the height from the south edge.
- Signals use M2 to M7. M8 and M9 carry the supply mesh over the whole outline, the
  keep-out included, so the slice routes nothing across the block.

A copy may be placed in any of the four orientations below. A rotation by 90 degrees is not
possible, because every layer's preferred direction would turn and the M9 straps would run
east to west.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Orientation
     - Pin edges
     - Keep-out centre (um from the copy's south-west corner)
     - Bump site nearest the copy's south-west corner
   * - R0 (N)
     - west, south
     - (85.563, 98.685)
     - VDD, at (21.06, 17.5) um
   * - MY (FN)
     - east, south
     - (128.385, 98.685)
     - VDD, at (20.088, 17.5) um
   * - MX (FS)
     - west, north
     - (85.563, 66.015)
     - VSS, at (21.06, 17.6) um
   * - R180 (S)
     - east, north
     - (128.385, 66.015)
     - VSS, at (20.088, 17.6) um

Every copy must satisfy two rules, whatever its orientation:

- The keep-out must lie under the TSV field of the slice's stacked die. A flipped copy is
  therefore only possible where that field is flipped too, which in practice means where the
  whole slice is flipped.
- The bump sites of `Power`_ must land on chip bumps of the same net. The lattice is 5 sites
  wide and 4 high, so a flip in x keeps VDD at the south-west site and a flip in y puts VSS
  there. The sites are also not exactly centred on the outline (21.06 um from the west edge
  and 20.088 um from the east edge, 17.5 um from the south edge and 17.6 um from the north
  edge), so a flipped copy sits 0.972 um (MY) or 0.1 um (MX) off the position that a mirror
  about its own centre would give.

Moving a copy by one lattice pitch (43.2 um) in x or in y swaps VDD and VSS at its sites,
and two copies in the same orientation must therefore be offset by an even number of pitches
in x and y together.

Keep-out
--------

The keep-out holds no cells and no routing on M1 to M7. In the layout it is two blockages:

==================  ======================================  ============
Blockage            Corners (um)                            Size (um)
==================  ======================================  ============
placement           (66.798, 79.920) to (104.328, 117.450)  37.53 square
routing, M1 to M7   (66.298, 79.420) to (104.828, 117.950)  38.53 square
==================  ======================================  ============

The placement blockage is 4.0% of the die. The routing blockage is 0.5 um wider on every
side, so that no wire of the block comes nearer than that to the field. The rows, the taps
and the straps below M8 are cut round it. The M8 and M9 straps of both nets cross it
unbroken, and these are the only metal of the block over the field.

Pins
----

Every pin is a single shape at the die edge, 0.084 um deep and 0.024 um wide, on the track
grid of its layer. The pin stage spreads each edge's pins evenly in a fixed order, so their
positions depend on the outline only and not on the clock tree or the chain order.

=====  =====  ====  =====================  ====================================================
Edge   Layer  Pins  Span (um)              Order
=====  =====  ====  =====================  ====================================================
west   M4     53    y = 114.540 to 50.172  north to south: ``trig_valid``, ``trig_ready``,
                                           ``trig_data[0:41]``, ``rpt_valid``, ``rpt_data[0:7]``
south  M5     145   x = 51.612 to 209.772  west to east: ``rst_n``, ``cfg_rst_n``,
                                           ``pf_rst_n``, ``cfg_req_valid``, ``cfg_req_ready``,
                                           ``cfg_req_data[0:31]``, ``cfg_rsp_valid``,
                                           ``cfg_rsp_data[0:31]``, ``clk``, ``pf_credit``,
                                           ``pf_valid``, ``pf_data[0:38]``, ``scan_en``, then
                                           ``scan_in[i]`` and ``scan_out[i]`` in pairs for
                                           i = 0 to 15
=====  =====  ====  =====================  ====================================================

The pin pitch is 1.200 or 1.248 um on the west edge (about 1.24 um on average) and 1.056 or
1.104 um on the south edge (about 1.10 um). Inside the block every port other than ``clk``
meets exactly one cell, so an input presents one cell input and an output is driven by one
cell. The cell is a ``BUFx2`` at 176 of the 197 ports at 800 MHz (6 of them the SLVT
``BUFx2_ASAP7_75t_SL``) and at 183 at 900 MHz (13 of them SLVT), and a larger buffer at the
rest, up to a ``BUFx4`` (800 MHz) or an SLVT ``BUFx6f`` (900 MHz) at ``scan_en``, as the
final DEF of the release 1.5 runs gives them. The ``clk`` pin meets two
``BUFx16f_ASAP7_75t_R`` side by side at both grades, the roots of the register tree and of
the macro branch.

The slice connects each interface to the unit that it faces:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Edge
     - Slice partner
   * - ``trig_valid``, ``trig_ready``, ``trig_data``
     - west
     - Tag pipeline, valid/ready trigger link
   * - ``rpt_valid``, ``rpt_data``
     - west
     - L3 usefulness reports, strobe without back-pressure
   * - ``pf_valid``, ``pf_data``, ``pf_credit``, ``pf_rst_n``
     - south
     - Memory request queue, 8 credits, with the queue's own reset on ``pf_rst_n``
   * - ``cfg_req_*``, ``cfg_rsp_*``, ``cfg_rst_n``
     - south
     - Mesh stop, configuration and BIST packets, with the mesh stop's reset on ``cfg_rst_n``
   * - ``rst_n``
     - south
     - The slice's reset synchronizer, beside the request queue
   * - ``clk``
     - south
     - A leaf of the slice's clock tree (see `Clock`_)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - The chip's scan wiring from the test controller (see `Scan`_)

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, short M7 stacks and an M8 and M9 mesh. The
block's supply pins are its 39 M9 straps of each net. They run north to south from
y = 2.151 to 162.549 um, 1.6 um wide, at a pitch of 5.4 um for each net with VDD and VSS
2.7 um apart. The VDD straps are centred at x = 6.21 + 5.4k um and the VSS straps at
x = 3.51 + 5.4k um, for k = 0 to 38. The straps stop 2.15 um inside the north and south
edges, so a slice grid that abuts the block does not meet them.

The static drop analysis assumes that power reaches the block only through the stacked
die's micro-bumps, which land on these straps. The bump field has a pitch of 43.2 um with
VDD and VSS in a checkerboard, and every copy of the block is placed on that lattice. In
block coordinates the sites are at x = 21.06 + 43.2i um and y = 17.5 + 43.2j um (i = 0 to 4,
j = 0 to 3), VDD where i + j is even. The two sites whose pads would overlap the keep-out
carry no bump, which leaves 9 bumps for each net:

===========  ==========  ==========  ==========  ==========  ==========
Site (um)    x = 21.06   x = 64.26   x = 107.46  x = 150.66  x = 193.86
===========  ==========  ==========  ==========  ==========  ==========
y = 147.1    VSS         VDD         VSS         VDD         VSS
y = 103.9    VDD         none        none        VSS         VDD
y = 60.7     VSS         VDD         VSS         VDD         VSS
y = 17.5     VDD         VSS         VDD         VSS         VDD
===========  ==========  ==========  ==========  ==========  ==========

We take a 16 um pad at each site, which covers three M9 straps of its net, and feed each of
those straps at three points 5 um apart (the feed points of the sign-off configuration,
``signoff/tpf.toml``). The drop and its margin hold for this lattice only. A chip whose
bump lattice is offset from these sites still lands every pad on two or three straps of its
net, but that case was not analysed.

The limit is 3% of 0.63 V (18.9 mV) on each rail. The block's own worst drop and its power
on the workload are in `Power and drop`_. In the chip the drop from the supply to the bumps
adds to the block's own, so whatever the block leaves of the 3% is what the chip may use
above it, if the chip holds the whole path to that limit.

Clock
-----

The block has one clock, ``clk``. It runs at 800 MHz or 900 MHz in ``func`` and ``mbist``,
by grade (1,250 ps or 1,111 ps), and at 100 MHz in ``shift`` at both grades. The ``clk`` pin
drives two root buffers, one for the block's register tree and one for a separate macro
branch.

- The slice must balance the block's insertion delay, which is the mean clock arrival at
  the block's registers counted from the ``clk`` pin. Each grade has its own clock tree and
  its own insertion delay (`Clock figures`_ gives both at SS, TT and FF), and the slice
  balances the one of the grade that it places. The slice's tree therefore reaches the
  ``clk`` pin earlier than its own registers on the links by that amount, at both corners.
  The delay at SS is about 1.8 times that at FF, and a slice tree that scales differently
  between the corners turns the difference into skew at one of them.
- Every port budget counts from that mean arrival. The constraints take as reference the
  register clock pin whose arrival is nearest the mean at the corner timed (over all
  corners when several are timed together). The port
  registers must lie within 5% of the period of the mean (62.5 ps at 800 MHz and 55.6 ps
  at 900 MHz), and their present spread is in `Clock figures`_.
- The 20 macro clock pins hang on a branch of their own that reaches them ahead of the
  registers' mean, by at least 40 ps at FF. This lead gives the hold margin at the macro
  inputs and is internal to the block.

Resets
------

All three resets are active low and synchronous to ``clk``. Each is sampled by a port
register and reaches the logic through one more register in each unit, so each must be
held for at least 3 cycles with the clock running. The slice drives each from a register
on ``clk``. What each reset alone does at the ports is specified in the interface document
(*Uturuncu-TPF interface*, Resets).

.. list-table::
   :header-rows: 1
   :widths: 13 27 48 12

   * - Reset
     - Asserted with
     - Alone, it clears
     - Minimum
   * - ``rst_n``
     - the slice's reset synchronizer
     - The engine: streams, record and log state, issue and filter valid bits,
       configuration registers, statistics and the MBIST controller. The index is then
       cleared in 256 cycles with ``trig_ready`` low. The credit counter and the
       configuration link are kept.
     - 3 cycles
   * - ``pf_rst_n``
     - the memory request queue's reset
     - The credit counter (to 8), the issue register's valid bit and the output valid.
     - 3 cycles
   * - ``cfg_rst_n``
     - the mesh stop's reset
     - The configuration link's framing, its pending response and ``cfg_rsp_valid``.
     - 3 cycles

The slice must keep to these rules:

- At power-up all three are asserted together for at least 3 cycles with ``clk`` running.
  The datapath registers have no reset, and the credit counter and the link framing are
  reset only by their own resets, so none of the three may be left out. They may be
  released in any order, since no port takes a transfer while a reset behind it is in
  effect.
- ``pf_rst_n`` is asserted exactly when the memory request queue is reset. Asserted alone it
  sets the counter to 8 while the queue still holds requests, and a queue reset without it
  loses the credits of the requests that the queue drops.
- ``cfg_rst_n`` is asserted exactly when the mesh stop is reset. A request not answered by the
  cycle after the edge that first samples it low gets no response, which only a mesh stop
  reset at the same time can accept.
- ``rst_n`` may be asserted alone at any time, in mid-traffic or during MBIST, which it stops.
  A configuration request in progress is answered once after it, with error 6'h06.

Port budgets
------------

The slice owns the outside delays below, counted from the block's mean clock arrival (see
`Clock`_). The inside budgets that they leave are derived in the specification
(*Uturuncu-TPF specification*, Timing budgets). The constraints of each mode and the
sign-off configuration hold the same figures.

============================================================  =====  =============  ========
Ports                                                         Edge   func, mbist    shift
============================================================  =====  =============  ========
``trig_valid``, ``trig_data`` (in), ``trig_ready`` (out)      west   440 ps         440 ps
``rpt_valid``, ``rpt_data`` (in)                              west   500 ps         500 ps
``pf_credit``, ``pf_rst_n``, ``rst_n`` (in)                   south  625 ps         625 ps
``pf_valid``, ``pf_data`` (out)                               south  625 ps         625 ps
``cfg_req_valid``, ``cfg_req_data``, ``cfg_rst_n`` (in)       south  685 ps         685 ps
``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data`` (out)  south  685 ps         685 ps
``scan_en``, ``scan_in`` (in), ``scan_out`` (out)             south  625 ps         3,000 ps
============================================================  =====  =============  ========

- Every minimum delay is 0 in every mode. The block is timed for inputs that change no
  earlier than its reference edge, and for receivers outside that need their data held no
  later than that edge. The hold slack that the block keeps at each interface is in
  `Port slack`_.
- Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, which stands for the
  neighbour's launch register or a repeater. Every output drives 10 fF, about 50 um of wire
  and one receiving input. A stronger drive or a lighter load only adds margin.
- The constraints set no maximum transition or fanout at the ports. The library limits
  bound every net inside.

The modes differ in the period, the case analysis and the scan budgets. ``func`` holds
``scan_en`` at 0 and leaves the BIST-active register free, ``mbist`` holds ``scan_en`` at 0
and the BIST-active register at 1, and ``shift`` holds ``scan_en`` at 1. No mode has a false
path, a multicycle path or a generated clock.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, which together hold every
flip-flop of the logic, ``CTRL.late_hold`` included from release 1.3. The spare flip-flops
are on no chain (see `Spare cells`_). ``scan_en`` high selects shift at up to 100 MHz, and it
also holds the clock gates of the registers open, so every flip-flop shifts in every
cycle. The scan ports of one copy are 17 inputs and 16 outputs beside the request link, and
the chip's scan wiring reaches them through repeaters from the test controller, which the
3 ns shift budgets at each end allow for. How the test controller joins the 16 chains of
each of the 32 copies (concatenated, in parallel or behind a compressor) is the chip's
choice. The block only requires that each chain is shifted for exactly its length and that
its inversion, which the chain file gives, is allowed for.

The chain lengths, their order and the chain file are described in the test document
(*Uturuncu-TPF memory BIST and scan*).

MBIST
-----

The slice starts the memory test through the configuration link and reads the result
there. There is no BIST pin.

1. The mesh stop writes ``BIST_CTRL`` (register 0x05) with bit 0 set, a header beat of
   0x40000005 followed by a data beat of 0x00000001.
2. The engine drains, lowers ``trig_ready``, sends no new request and runs March C- over all
   20 SRAMs in parallel. The configuration link keeps working during the test.
3. The mesh stop polls ``BIST_STATUS`` (register 0x06, header 0x00000006) until bit 0 (done)
   is set. Bits [17:2] are the fail flags of log banks 0 to 15 and bits [21:18] those of
   index banks 0 to 3, so a done response of 0x00000001 means that every macro passed.
4. The engine then restarts as after ``rst_n`` but keeps its configuration, statistics,
   the BIST status and the credit count. The tag pipeline must hold its trigger until
   ``trig_ready`` rises again after the 256-cycle index clear.

The sequence, its cycle count (well under the limit of 12,000) and the fail report are in
the test document (*Uturuncu-TPF memory BIST and scan*).

Hand-off views
--------------

The hand-off views are built by ``make handoff`` from the routed layout into a folder under
``build/``, with a manifest. The small ones are also committed with the repository. They are:

- the LEF abstract of the block;
- Liberty views at SS and FF;
- standalone SDCs for ``func``, ``mbist`` and ``shift``, one for each of SS and FF;
- the scan chain file;
- the list of spare cells;
- the GDS, in which the 20 macros are empty boxes, since they have no layout;
- the scan-inserted netlist;
- SPEF at SS and FF.

The SPEF is extracted from the final DEF as sign-off extracts it. Each SDC, read with the
netlist and the SPEF of its corner, times the layout as the committed constraints do, at
every port and within 1 ps. The timing models hold the sign-off derates in their arcs, and no
port reads better on them than in flat timing of the layout, so the slice must time the
block's instance without derates of its own. In the project checks of the release 1.5 runs
the most pessimistic port reads 0.3 ps worse at SS and 0.4 ps worse at FF, on the hold of
``scan_in[6]`` at 800 MHz and of ``scan_in[2]`` at 900 MHz. Each grade has its own views, and the two LEF abstracts are identical. The
settings that a timer needs, and how the values in the SDCs and the models were found, are in
the views' own notes (*Hand-off views*).

The figures in these notes come from the sign-off and flow reports named below, not from the
hand-off views.

Spare cells
-----------

The base layers hold 60 clusters of 16 spare cells each, 960 cells in all, for a metal-only
change after tape-out. Their mix, places and reach are derived in the specification
(*Uturuncu-TPF specification*, Floorplan, Spare cells). ``make handoff`` writes the list
``tpf_<grade>_spares.txt`` (also committed in ``views/``), with each spare's instance name,
cell, lower-left corner, orientation and connections. The instance names follow
``spare_<cluster>_<slot>``.

- The spare flip-flops (``SDFHx1``) have their clock pins on the clock tree, balanced with
  the other registers, so a change that uses one rewires only its D, QN and, if wanted, its
  scan pins. Their ``D``, ``SE`` and ``SI`` are tied low and ``QN`` is open.
- Every other spare input is tied low by one of the cluster's two ``TIELOx1`` cells, and
  every spare output is open. The ``TIEHIx1`` of a cluster drives nothing and is there as a
  constant one.
- The spares are fixed and dont-touch in the layout, and appear in the hand-off netlist as
  cells with open outputs. A chip-level equivalence or LVS run sees them as such. The
  timing models and the SDCs are unchanged by them, since no port path passes a spare.
- A change clears dont-touch on the spares that it uses and on their tie nets, and names
  them in the flow setting ``spare_used``, so that the flow's spare check holds them to
  their cell and place alone and the others to their ties.

A change made with the spares keeps every cell and its place, so the block's LEF, its GDS
base layers and its pins stay those of the release, and the chip sees new metal only.

Release 1.2.1
-------------

Release 1.2.1 adds ``CTRL.late_hold`` (interface, Registers and Degree) to the layouts of
release 1.2 by a metal-only change of 15 spare cells at each grade. For the slice:

- Nothing changes at the pins. The LEF abstract, the outline, the pin shapes and order and
  the scan chain files are those of release 1.2, byte for byte.
- Software may set ``CTRL`` bit 1. A block of release 1.2 answers that write with error
  6'h05, so the bit also tells the two releases apart.
- The Liberty views and the SDCs are renewed from the changed layout, and are kept with the
  release at commit e587906. The new wires move port timing by a few picoseconds at most.
- ``CTRL.late_hold`` is held in a spare flip-flop on no scan chain (``spare_c00_ff0`` at
  800 MHz, ``spare_c10_ff0`` at 900 MHz). Scan cannot load or read it, and the faults of
  the gates that feed only it are lost to a single-capture scan test. From release 1.3 the
  bit is an ordinary scanned register (`Release 1.3`_).
- The spare list of the changed layout marks the 15 spares in use. The clusters keep 945
  free spares for a later change.
- The masks that the change re-spins are M1 to M7 and V1 to V6; the base layers, M8, M9 and
  their vias are those of release 1.2.

Release 1.3
-----------

Release 1.3 builds both grades from the base layers again. For the slice:

- ``CTRL.late_hold`` is a register of the base layers, synthesized and placed with the rest
  and on a scan chain like every other flip-flop. It behaves at the ports as in release
  1.2.1, and all 960 spares are free again.
- Each SRAM macro takes its clock through a clock gate of its own in its wrapper. The gate
  is open only in the cycles in which the macro is read or written. In ``mbist`` every
  macro is accessed in every cycle of the march, so all 20 gates stay open through it. The
  gate's test enable is tied low, so in shift and capture it follows the macro's chip
  enable as well, and ``scan_en`` does not open it.
- The ports behave cycle for cycle as in release 1.2.1 (*Uturuncu-TPF memory BIST and
  scan*, RTL against the release).
- The LEF abstract, the outline and the pins of both grades are those of release 1.2.1,
  byte for byte. The Liberty views, the SDCs, the scan chain files and the spare lists are
  renewed from the new layouts (*Hand-off views*).

Power on the workload at SS, for one copy and for the 32 copies of the chip:

=======  ===========  ===========  ===========  ===========
Release  800 MHz      800 MHz x32  900 MHz      900 MHz x32
=======  ===========  ===========  ===========  ===========
1.5      43.94 mW     1,405.9 mW   46.58 mW     1,490.7 mW
1.4      43.94 mW     1,406.1 mW   46.48 mW     1,487.4 mW
1.3      43.96 mW     1,406.6 mW   45.77 mW     1,464.6 mW
1.2.1    81.98 mW     2,623.3 mW   88.32 mW     2,826.1 mW
=======  ===========  ===========  ===========  ===========

The saving is in the macros, whose typical Liberty views charge energy at the clock pin on
every edge, whether the macro is accessed or not. With the gates their Liberty power falls
from 45.9 to 8.1 mW at 800 MHz and from 51.2 to 8.7 mW at 900 MHz. The specification's
macro figure (1.2 mW for each 256x34 and 2.0 mW for each 256x64 macro, 27.2 mW in all) is
unchanged by the gates, since sign-off adds it per macro as given, so it is now the larger
part of the macros' power (`Power and drop`_).

Release 1.4
-----------

Release 1.4 builds both grades from the base layers again, with three repairs of the RTL
(interface, Recording and Streams). For the slice:

- A trigger whose index entry is 8,192 or more positions old no longer starts a stream, a
  stream that replaces another no longer gets a unit of the old stream's budget, and the
  trigger after an idle free takes the freed stream. Otherwise the ports behave as in
  release 1.3.
- The LEF abstract, the outline and the pins of both grades are those of release 1.3, byte
  for byte. The Liberty views, the SDCs, the scan chain files and the spare lists are
  renewed from the new layouts.

Release 1.5
-----------

Release 1.5 builds both grades from the base layers again. The index keeps the age of each
set in flip-flops (interface, Recording), so that an entry more than one lap old never
hits on any pattern of triggers while the engine takes one trigger every two cycles. For
the slice:

- ``trig_ready`` is high in every second cycle except during a reset and the index clear,
  MBIST and the drain before it, whichever index banks the triggers use. The handshake
  rules are unchanged, and the ports behave otherwise as in release 1.4.
- The LEF abstract, the outline and the pins of both grades are those of release 1.4, byte
  for byte. The Liberty views, the SDCs, the scan chain files and the spare lists are
  renewed from the new layouts.
- The table's 2,048 flip-flops raise the sequential power by 1.4 mW (800 MHz) and 1.6 mW
  (900 MHz), and the index macros, which no sweep reads any more, draw about as much less,
  so the workload's power stays within 0.1 mW of release 1.4. The scan chains grow to 668
  and 669 flip-flops.

Figures of the present layout
-----------------------------

These are the figures of the two layouts of release 1.5, built from commit 2977105 in clean
clones by ``make signoff GRADE=800`` and ``make signoff GRADE=900`` (run record *Release
1.5*). Each run built its grade's layout, wrote the routed layout to
``build/800/flow/final`` or ``build/900/flow/final``, and then ran the whole sign-off
(``tpf-800`` and ``tpf-900``). Both ended in SIGNOFF PASS.

A figure comes from that run's sign-off report unless its row names a flow report, which is
then the one in the ``final`` folder of its grade. Power and drop come from the same runs.

Clock figures
^^^^^^^^^^^^^

=========================================  ==============  ==============  ==========================
Figure                                     800 MHz         900 MHz         Source
=========================================  ==============  ==============  ==========================
mean clock arrival at the registers, SS    347.3           358.4           sign-off, clock arrival
mean clock arrival at the registers, TT    252.1           260.6           sign-off, clock arrival
mean clock arrival at the registers, FF    198.2           205.1           sign-off, clock arrival
register arrival range, SS                 335.1 to 370.5  342.5 to 374.8  flow, ``clock.rpt``
register arrival range, FF                 186.7 to 209.4  191.0 to 217.1  flow, ``clock.rpt``
port registers from the mean, SS           14.7            13.8            sign-off, port skew
port registers from the mean, TT           7.5             11.8            sign-off, port skew
port registers from the mean, FF           7.2             10.2            sign-off, port skew
clock skew, worst corner                   35.1            32.2            sign-off
clock slew at TT, worst clock pin          33.7            28.2            sign-off, limit 60
macro clock pin arrival, SS                235.2 to 263.8  236.7 to 271.7  flow, ``clock.rpt``
macro clock pin arrival, FF                133.8 to 145.5  137.2 to 145.2  flow, ``clock.rpt``
macro lead on the register mean, SS        84.2 to 112.9   87.2 to 122.2   flow, ``clock.rpt``
macro lead on the register mean, FF        52.7 to 64.4    59.8 to 67.8    flow, ``clock.rpt``
=========================================  ==============  ==============  ==========================

Arrivals are in ps, midway between early and late. Both grades have 10,697 registers, and
the tree also clocks the 120 spare flip-flops, so the register figures cover 10,817 clock
pins. The sign-off counts 196 port registers at both grades, and holds them to 62.5 ps and
55.6 ps from the mean. The clock skew is the sign-off's widest spread of the register
arrivals over the three corners. The macro arrivals are those at the macros' clock pins,
behind their clock gates, and every macro clock pin leads the register mean by more than
the 40 ps at FF that `Clock`_ asks for.

Timing
^^^^^^

Worst slack over every endpoint, from the sign-off's slack check. ``mbist`` gives the same
figures as ``func`` at both grades.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Check
     - Mode
     - 800 MHz
     - 900 MHz
   * - setup, SS
     - ``func``, ``mbist``
     - +51.3 ps, stream 1's ``request_bank_q`` to stream 23's ``request_bank_q``
     - +40.4 ps, stream 11's ``request_bank_q`` to stream 16's ``request_row_q``
   * - hold, FF
     - ``func``, ``mbist``
     - +12.1 ps, scan path from stream 11's ``request_row_q`` to stream 9's ``pointer_q``
     - +11.3 ps, scan path from filter entry 17's ``address_q`` to entry 2's
   * - setup, SS
     - ``shift``
     - +6,526 ps, the set-age table's ``set_stale_q[40]`` to ``scan_out[1]``
     - +6,612 ps, ``scan_in[6]`` to log bank 1's ``port_wd_q``
   * - hold, FF
     - ``shift``
     - +12.1 ps, as in ``func``
     - +11.3 ps, as in ``func``

Port slack
^^^^^^^^^^

Worst slack on the paths that start or end at each interface, in ``func`` (``mbist`` gives
the same figures), setup at SS and hold at FF. These are the block's margins inside its
budgets and are not the slice's to spend.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Setup, SS, 800 MHz
     - Setup, SS, 900 MHz
     - Hold, FF, 800 MHz
     - Hold, FF, 900 MHz
   * - ``trig_valid``, ``trig_data`` (in)
     - +415.6 ps
     - +262.3 ps
     - +49.2 ps
     - +48.8 ps
   * - ``trig_ready`` (out)
     - +516.8 ps
     - +346.6 ps
     - +98.5 ps
     - +106.1 ps
   * - ``rpt_valid``, ``rpt_data`` (in)
     - +364.5 ps
     - +212.6 ps
     - +51.8 ps
     - +42.9 ps
   * - ``pf_credit`` (in)
     - +299.4 ps
     - +208.2 ps
     - +35.6 ps
     - +23.8 ps
   * - ``pf_rst_n``, ``rst_n`` (in)
     - +256.3 ps
     - +108.9 ps
     - +50.9 ps
     - +51.2 ps
   * - ``pf_valid``, ``pf_data`` (out)
     - +282.0 ps
     - +153.2 ps
     - +60.9 ps
     - +60.1 ps
   * - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rst_n`` (in)
     - +181.6 ps
     - +45.5 ps
     - +36.1 ps
     - +20.8 ps
   * - ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data`` (out)
     - +327.5 ps
     - +190.1 ps
     - +62.1 ps
     - +58.5 ps
   * - ``scan_in`` (in), in ``func``
     - +253.8 ps
     - +98.2 ps
     - +30.8 ps
     - +26.6 ps
   * - ``scan_out`` (out), in ``func``
     - +150.5 ps
     - +142.2 ps
     - +79.0 ps
     - +55.8 ps
   * - ``scan_in`` (in), in ``shift``
     - +6,629 ps
     - +6,612 ps
     - +30.8 ps
     - +26.6 ps
   * - ``scan_out`` (out), in ``shift``
     - +6,526 ps
     - +6,656 ps
     - +79.0 ps
     - +55.8 ps

We read these from the sign-off's timing tables of the release 1.5 runs, which give the
worst path to every endpoint with its start, for each mode at each corner (SS for setup, FF
for hold). A short script assigned each row to the input port that starts its path or the
output port that ends it, grouped the ports by interface and kept the worst slack of each
group, for ``func``, ``mbist`` and ``shift``. Every port of each group appears in the tables,
and every input port starts the worst path to exactly one endpoint, its port register.
``scan_en`` is held constant in every mode, so it has no row.

Power and drop
^^^^^^^^^^^^^^

=====================================  ============================  ============================
Figure                                 800 MHz                       900 MHz
=====================================  ============================  ============================
power on the workload, SS              43.9 mW (about 70 mA at       46.6 mW (about 74 mA at
                                       0.63 V)                       0.63 V)
in the 20 macros                       33.7 mW                       34.1 mW
in the macros, specification's figure  27.2 mW                       27.2 mW
in the macros, typical Liberty views   6.5 mW                        6.9 mW
in the standard cells                  10.3 mW (clock 3.2,           12.5 mW (clock 4.0,
                                       sequential 5.0,               sequential 5.7,
                                       combinational 2.1 mW)         combinational 2.8 mW)
leakage, SS, cells and macros          3.4 mW (standard cells 0.8)   3.9 mW (standard cells 1.3)
static drop, VDD                       1.10% (6.95 mV) at            1.33% (8.40 mV) at
                                       (50.274, 119.07) um           (74.358, 127.17) um
static drop, VSS                       1.41% (8.88 mV) at            1.47% (9.25 mV) at
                                       (50.247, 140.94) um           (51.192, 132.84) um
workload run                           8,371 ns at 1.25 ns           7,447 ns at 1.112 ns
=====================================  ============================  ============================

The power comes from the bench's workload run at the clock of the grade, and the drop from
the same activity fed at the 81 points of each net at the bump sites of `Power`_. The worst
points lie in the north-west of the block, where the set-age table's flip-flops stand: at
800 MHz a clock buffer (VDD) and a logic cell (VSS), and at 900 MHz a leaf clock buffer
(VDD) and a logic cell (VSS). The table's 2,048 flip-flops see a clock edge in every cycle,
which raised the sequential power from 3.6 to 5.0 mW at 800 MHz and from 4.0 to 5.7 mW at
900 MHz, while the index macros, which no sweep reads any more, draw less Liberty power. The
Liberty row of the macros and the standard cells' share of leakage are sums over the
sign-off's power table of each instance.

The macros' power in the sign-off is what their typical Liberty views give plus the
specification's figure, 1.2 mW for each fakeram7_256x34 and 2.0 mW for each fakeram_256x64,
27.2 mW in all. The macro clock gates lower only the Liberty part. The sign-off adds the
specification's figure per macro as given, at both grades and whether the macro's clock
runs or not, and does not scale it with the clock. If the macros' own power scales with the
clock from 800 MHz, it is 9/8 of that figure at 900 MHz, 30.6 mW, or 3.4 mW more than the
900 MHz run took. We scaled each rail's drop of that run by (P + 3.4) / P, with
P = 46.58 mW the run's total power:

=====================  ====================  ========================================
Figure, 900 MHz        Sign-off              With the macros' 27.2 mW scaled by 9/8
=====================  ====================  ========================================
total power            46.6 mW               50.0 mW (about 79 mA at 0.63 V)
static drop, VDD       1.33% (8.40 mV)       1.43% (9.01 mV)
static drop, VSS       1.47% (9.25 mV)       1.58% (9.93 mV)
=====================  ====================  ========================================

These scaled figures assume that the drop scales with the block's total current, and no
analysis was run for them. Each macro's current enters the drop at one point, in the
sign-off's analysis and therefore here too. Both rails stay under the limit of 3%
(18.9 mV).

Caveats
-------

- The recorded sign-off runs of release 1.5 (run record *Release 1.5*) ended in SIGNOFF
  PASS with 29 checks passed at both grades. The frozen, antenna, levels, faults and record
  checks were not applicable.
- The project's own checks that the same runs made afterwards passed at both grades, and
  every planted-fault case of them failed as it must. The view check's case ``late_input``
  raises the late outside delay of ``cfg_req_data[24]`` by 250 ps at 800 MHz and 160 ps at
  900 MHz, where the port has +182.5 and +46.3 ps of margin.
- The view check judges each port's functional budget on the SS model timed under the
  hand-off SDC. The least margin is +101.5 ps at 800 MHz (``scan_out[1]``) and +44.5 ps at
  900 MHz (``cfg_req_data[17]``), and no margin reads better than flat timing. ``scan_en``
  is constant in every mode, so its budget is not judged.
- The comparison with the RTL of release 1.2.1, which only the 800 MHz target runs, applies
  the repairs of releases 1.4 and 1.5 to the released RTL first and passed by random
  stimulus (no difference at the ports in 4,800,000 cycles over 16 seeds), and its
  read-timing checker found no SRAM read data taken late. The equivalence checker was not
  run on it, since it compares the macros at their pins and the 20 gated clock pins differ.
  The ports' behaviour is therefore shown by simulation and not proven.
- The mutant score is 29 of 30 caught (85% needed) and 19 of 20 in the control logic (70%
  needed), the same at both grades, with the mutants that sign-off's proof showed
  equivalent left out (one of the whole draw, one of the control draw). Three mutants are
  equivalent at the ports by reasoning, and they stand on the pending list with their
  reasons; in these runs sign-off set one of them (98) aside by its own rule and redrew it.

  - Bit 1 of stream 14's degree inverted in the issue arbiter's comparison with round count
    4 is equivalent to the RTL, but the sign-off's proof runs out of time on it.
  - The BIST side of log bank 7's chip-enable collar held at 0 only adds unread BIST reads
    of one macro, which changes power alone.
  - Bit 3 of stream 12's useless count inverted on its hold path only toggles a bit that
    nothing reads while the stream is not valid, and the allocation that makes the stream
    valid again clears the count first.
- The SRAMs have typical views only. Every path through a macro is timed with a 10% derate
  on its delays and on its setup and hold times (55 ps instead of 50), and its figures are
  estimates. The macros have no layout, so the GDS holds them as empty boxes and DRC and LVS
  took them as their LEF pins.
- The kit's extraction rules hold one corner, so the SS and FF SPEF carry the same wires
  (124.5 pF of wire at 800 MHz and 122.3 pF at 900 MHz). The corners differ only in the
  cell libraries.
- The kit's technology LEF has no antenna rules, so the antenna check had nothing to find.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- DRC ran on 75 of the die's 374 windows at each grade. The markers in the rules that
  stock blocks break too (71,508 in 14 rules at 800 MHz and 69,180 in 15 at 900 MHz) were
  not judged.
- Power and drop are estimates. Whether the specification's macro figure and the Liberty
  views describe the same access energy, which would make the macros' power high, was not
  established, and neither was the clock at which the specification's figure holds. With
  the macro clock gates that figure is 27.2 of the macros' 33.7 mW at 800 MHz. The
  activity comes from a run without cell delays, so glitch power is left out, and each
  macro's current enters the drop at one point. Current density was not judged, since the
  kit has no current limits.
- The drop holds for the bump lattice of `Power`_ only.
- Equivalence compared the netlist with ``scan_en`` held at 0, and the scan outputs were
  left out. The scan shift simulation and the missing ATPG are covered in the test
  document.
- ``scan_en`` is constant in every mode that sign-off times, so its change between shift and
  capture is not timed. The layout's own constraints leave it live with its 625 ps budget at
  the grade's period, so its buffer tree gets setup and hold repair with the functional
  paths.
