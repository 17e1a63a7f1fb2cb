Power grid and macro rows
=========================

The grid keeps the plan's layers: M1 and M2 rails, M5 and M6 straps at 10.8 um for each net over the
cells, M5 straps at 2.16 um across the macros' M4 supply pins, and an M8 and M9 mesh whose M9 straps are
the block's pins. This run reworked the stacks between M6 and M8, the density of the mesh and the bump
plan, and moved the macros onto rows whose pins meet the M4 tracks. It was made with
``make BUILD=build/pg gds ROUTE_THREADS=8`` and judged with
``signoff run --only drc,grid,ir,power`` and ``--only slack,electrical,routing`` on a copy of the
configuration that points at ``build/pg``. The layout is the one that the second whole sign-off judged.

What was wrong
--------------

- M6 and M8 both run horizontally, and each M8 strap lay right over an M6 strap. The stack between them
  filled the whole overlap, so M7 carried bars 0.288 um tall and up to 210 um long (``M7.W.2``, at most
  0.64 um wide across M7). The via generator also took the kit's wide V6 cut (0.288 x 0.032 um) and set
  the cuts 34 nm apart, where the deck asks for 45 (``V6.S.1-2-3``).
- The macros draw 73 of the 80.9 mW, so the drop is set by the path from the macro rows to the bumps. With
  M8 at 10.8 um and M9 at 21.6 um for each net, about 20 of the 26 mV of our estimate lay in that mesh. The
  bump plan also left the east columns 28 um from the edge and the west ones 7.5 um, with the VSS columns
  5.4 um off the VDD ones.
- The macros stood on the row grid (0.27 um), which left 1,524 of their 1,800 M4 pin shapes between M4
  tracks (0.048 um). The clock stage placed them again with track snapping, 12 nm up.

What changed
------------

- M7 has straps of 0.544 um at 5.4 um for each net only while the grid is built. Each is then cut to the
  pieces that hold both an M6 and an M8 via of its net, 557 stacks of 0.544 x 1.6 um for each net, and the
  vias left on one side only are removed. The stacks take square cuts at 0.078 um (46 nm apart) on V6 and
  V7. M7 is now free for signals except under the stacks, and the router moved 38,000 um of vertical
  wiring from M5 up to M7.
- M8 and M9 are 1.6 um straps at 5.4 um for each net, 1.1 um apart, and every M6 strap lies under an M8
  strap of its net. The macro straps on M5 are 0.216 um wide instead of 0.12.
- The bump plan keeps the chip's micro-bump pitch of 43.2 um (8 x 5.4 um) as a checkerboard, now centred
  on the block (about 21 um from the west and east edges and 17.5 um from the south and north ones), with
  the two sites over the keep-out left empty: 9 bumps for each net. We assume that the stacked cache die
  sits face down on the block and that power reaches the block through that bump field, with each copy of
  the block placed on the lattice. A 16 um pad covers three M9 straps of its net, and the configuration
  feeds each of them at three points 5 um apart.
- The macro stage snaps each macro to the nearest row on which its pins meet the M4 tracks (every 2.16 um,
  found from the LEF's pins and the track grid), so the north row moved from y = 120.42 to 118.80 um and
  the south row from 12.42 to 12.96 um. Rows above the north row now stop at the macros, so that the new
  1.74 um strip between the macros and the core edge holds no cells. The clock stage no longer places
  macros.

Before and after
----------------

The sign-off figures before are from the first whole sign-off. The deck there runs on 75 of the die's 374
windows, so we also ran the deck's rules for M5 to M9 and V4 to V8 on the whole die (``build/pg/scratch``,
5 to 8 minutes each); those counts are per via cell, not per cut.

==================================  =====================  =====================
Item                                Before                 After
==================================  =====================  =====================
V6.S.1-2-3, sign-off                15,836 markers         0
M7.W.2, sign-off                    33 markers             0
V6.S.1-2-3, whole die               4,716                  0
M7.W.2, whole die                   37                     0
Drop on VDD, sign-off               3.57% (22.5 mV)        1.47% (9.27 mV)
Drop on VSS, sign-off               3.98% (25.1 mV)        1.53% (9.67 mV)
Power on the workload, SS           80.4 mW                80.9 mW
Macro pin shapes off M4 tracks      1,524 of 1,800         0 of 1,800
Setup slack, SS, sign-off           +23.2 ps               +32.4 ps
Hold slack, FF, sign-off            +8.8 ps                +11.8 ps
Router violations                   0                      0
Detailed route                      26 s                   27 s
Flow to GDS                         3 min 49 s             3 min 0 s
==================================  =====================  =====================

The worst points after the change::

    pass drop/VDD: 1.4714 % (at most 3), 9.27 mV at clkbuf_9_6__f_clk (114.156, 144.45)
    pass drop/VSS: 1.5344 % (at most 3), 9.67 mV at clkbuf_leaf_22_clk (194.13, 15.12)

Each grid step was first judged with ``check_power_grid`` and our own static estimate, which runs
``analyze_power_grid`` with the kit's sheet resistances and the instance powers of the first workload run.
It reads within about 15% of sign-off, and it separates the grid from the bump plan:

============  ===================================  =======================  ======  ======
Grid          Bump sites                           Feed                     VDD     VSS
============  ===================================  =======================  ======  ======
before        first plan                           3 points on one strap    4.10%   3.64%
after         first plan, on the nearest strap     3 points on one strap    2.19%   2.01%
after         centred lattice                      3 points on one strap    1.92%   1.75%
after         centred lattice                      3 points on 3 straps     1.68%   1.57%
============  ===================================  =======================  ======  ======

The grid alone brings the drop under 3%, and the bump plan and the pad's three straps give the margin for
the drop of the chip above the block. Denser M6 straps (5.4 um) would take another 0.1 to 0.2 points off,
at twice the M6 tracks; we kept the plan's sparse M6.

Run times: flow to GDS 3 min 0 s, ``--only drc,grid,ir,power`` 28 min (drc 28, ir 21, power 18, grid
1.4, partly in parallel), ``--only slack,electrical,routing`` 9 min. Both passed.

Not checked or open
-------------------

- The macros have no layout and typical views only, so their power and the drop at them are estimates.
  The drop solver takes each macro's current at one point.
- The deck's markers in the 13 stock rules (73,734) are not judged; ``V6.M7.AUX.2`` and ``V7.M8.AUX.2``
  among them fall on every stack, as on the stock grids.
- The drop figure rests on the assumed bump plan. A chip whose bump lattice is offset from the block's
  lattice still lands every pad on two or three straps of its net, but that case was not run.
- Current density is not judged, since ASAP7 has no current limits.
