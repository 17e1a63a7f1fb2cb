First routed layout at 24 streams
=================================

This run takes the RTL at STREAM_COUNT 24 from synthesis to GDS: clock tree, setup and hold repair at
SS and FF, global route, fill, detailed route, one ECO round and the final outputs. It was made with
``make gds routed-picture STREAM_COUNT=24 ROUTE_THREADS=8`` in 3 min 47 s of wall time, with four threads
for every stage but detailed routing and the ECO, which took eight. The picture is ``runs/routed.png``.

=======================  ==========  ===============================================================
Stage                    Time (s)    Result
=======================  ==========  ===============================================================
synthesis to placement   41          as in the placement record, 59,993 cells
clock tree               22          568 tree buffers, 15 on the macro branch
repair at SS and FF      23          2,170 hold buffers
global route and repair  30          no overflow, 4,215 hold buffers in all
fill                     3           45,590 decap and 35,910 filler cells
detailed route           52          no router violation
ECO                      17          542 cells changed, 1,030 nets routed again
final outputs and GDS    31          DEF, netlist, SPEF at SS and FF, GDS
=======================  ==========  ===============================================================

Clock tree
----------

The register tree is built from RVT buffers (BUFx8, BUFx12f, BUFx16f) with a skew limit of 25 ps; the
builder gave 402 to 420 ps of insertion at SS on placement estimates, 9 to 10 levels deep. The 20 macro clock
pins come off the clock net before the tree is built and hang on a branch of their own: a root buffer beside
the register tree's root, one buffer for each macro row and one at the top of each pair's pin channel. The
pair buffers are sized, and delay buffers set ahead of either root, until every macro leads the registers'
mean arrival at FF by 50 to 80 ps. Two delay buffers went in ahead of the macro root.

After routing, on extracted wires (``build/flow/final/clock.rpt``, ps, midway between early and late):

=====================  ==============  ==============
Group                  SS              FF
=====================  ==============  ==============
registers, mean        419.7           240.5
registers, spread      393.5 to 467.1  219.5 to 277.8
free registers, mean   413.4           236.0
gated registers, mean  424.8           244.0
port registers         396.7 to 447.8  221.4 to 264.3
macro lead on mean     107.0 to 138.0  62.0 to 75.1
=====================  ==============  ==============

The macro offset of the review (at least 40 ps ahead at FF) holds with 22 ps to spare. The port registers
lie within 28.1 ps of the mean at SS and 23.9 ps at FF.

What went wrong and what we changed
-----------------------------------

- Left free, the tree builder drew the 56 clock gates towards the root. The stream gates landed east of the
  keep-out while their registers stayed west of it, and on global routes the gated registers spread over
  92 ps at SS. The clock stage now holds the gates where placement put them.
- Even so, gated branches that span both sides of the keep-out detour round it and round the crowded
  corner south-east of it: one stream branch estimated at 132 um of wire took 199 to 223 um on global
  routes. The registers' spread at SS rose from 21 ps on placement estimates to 110 ps on global routes
  (74 ps on extracted wires), and the repair on global routes doubled the hold buffers (2,170 to 4,215).
  The tree is not yet corrected for this.
- The router found no access point on 1,542 macro pins: the macros stand on the row grid, which puts their
  M4 pins between M4 tracks (pins lie at 0.012 um plus multiples of 0.048 um from the macro's origin, rows at
  multiples of 0.27 um). The clock stage places each macro again with track snapping, which moves the
  north row up by 30 nm and the south row by 12 nm. The macro stage should place them on a 2.16 um grid
  in y, the common multiple of row height and M4 pitch, so that this step moves nothing.
- Filler placement stopped on the SLVT implant, which needs fill of its own flavour. The fill list now
  holds RVT and SLVT cells.

Before and after
----------------

Worst slack and total negative slack in ps, SS for setup, both corners for hold. Placement-stage figures use
placement estimates, global-route figures the global routes, and the rest extracted wires.

=============================  ========  ===========  ========  ========  ============
Point                          WNS SS    TNS SS       Hold SS   Hold FF   Limits
=============================  ========  ===========  ========  ========  ============
after the clock tree           -95.6     -9,462.7     -63.7     -42.5
after repair                   +39.1     0            +32.0     +9.5
global routes, before repair   -132.6    -11,542.4    -45.3     -66.6
global routes, after repair    -24.9     -34.0        +30.5     +12.0
detailed route                 -7.6      -7.6         +24.0     -1.6      2 slew
after the ECO                  +0.7      0            +34.3     +11.2     clean
=============================  ========  ===========  ========  ========  ============

The one setup miss after routing was a log bank port address register (``u_log.g_bank[8].port_addr_q[2]``),
the cycle-4 stage; the hold misses were two scan shift paths into stream 19 and 16.

A first quick sign-off (``--only slack,electrical``) of this layout passed the electrical checks and
failed hold at FF in all three modes on two input paths::

    fail hold/func/FF: -0.002309 ns (at least 0), scan_in[15] to g_stream[17].u_stream.entry_data_q[45]$_DFFE_PP_/SI;
    2 of 17478 endpoints miss, by 0.004595 ns in all

Our own timing gave that path +13.4 ps. The flow times both corners in one session, where the input budgets
count from a reference register chosen for both corners; sign-off times one corner alone and chose a register
whose early arrival at FF was 221.7 ps against 232.9 ps for ours. The ECO now keeps 20 ps of hold on every
input path at FF (two delay buffers here), and the quick sign-off then passed: setup +23.2 ps, hold +8.8 ps,
electrical clean.

Not checked or open
-------------------

- The macros have typical views only, so every path through them is an estimate with the constraints' 10%
  derate. They ship no layout and stay empty boxes in the GDS.
- The kit's technology LEF has no antenna rules: the antenna check runs and has nothing to find.
- The kit's extraction rules hold one process corner, so the SS and FF SPEF files carry the same wires.
- The layout ends with 4,622 hold buffers, 7% of the cells, mostly from the clock detours above.
- The whole sign-off is in its own record.
