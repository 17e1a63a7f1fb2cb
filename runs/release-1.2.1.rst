Release 1.2.1
=============

Release 1.2.1 adds ``CTRL.late_hold`` (interface, Registers and Degree) to the layouts of
release 1.2 of both speed grades by a metal-only change. While the bit is set, a late report
counts as a useful one and does not raise the stream's degree at once. Every cell of
release 1.2 stays the same cell in the same place, and 15 spare cells of each grade are
rewired. The plan is in the specification (Metal-only change), its review in the design
review (E rows), and what changes for the slice in the integration notes (Release 1.2.1).

``rtl/`` and ``tb/`` are those of release 1.2. The change is kept in ``eco/`` as patches
that ``make eco-sources`` applies to copies in ``build/eco``, and ``make eco-signoff
GRADE=N`` takes release 1.2's final layout of the grade, rebuilt from the committed files,
makes the change, builds its views and signs it off with ``signoff/tpf_eco.toml``.

Commands and verdicts
---------------------

Both grades were built and signed off from commit 3a8cf05 in one clean clone, with
``build/`` a link to an empty folder under ``/var/cache``. The clone first rebuilt release
1.2 of each grade (``make gds GRADE=N THREADS=7 ROUTE_THREADS=7``, 6 minutes at 800 MHz),
on commit 7d7faf7, whose flow, constraints and RTL are those of 3a8cf05; it was then
brought forward to 3a8cf05, on which no stage of release 1.2 was redone. The later commits
change documents and the tools note alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command, on 3a8cf05
     - 800 MHz grade
     - 900 MHz grade
   * - ``make eco-signoff GRADE=N SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=7
       SIGNOFF_JOBS=4``
     - SIGNOFF PASS, 30 passed, antenna, levels, faults and record not applicable (22
       figures written); PROJECT CHECKS PASSED on the changed layout, the floorplan check
       with the used spares passed and both its cases failed as they must, the view check
       passed; exit 0 after 89 minutes
     - SIGNOFF PASS, 30 passed, the same four not applicable; PROJECT CHECKS PASSED, the
       floorplan check and its two cases and the view check as at 800 MHz; exit 0 after 92
       minutes
   * - ``signoff run signoff/tpf_eco.toml -D grade=N -D design=build/eco/D --release --out
       build/signoff/release-eco-N -j 4`` on the same build
     - SIGNOFF PASS, 31 passed (the record compared, 24 of 24), antenna, levels and faults
       not applicable; exit 0 after 74 minutes
     - SIGNOFF PASS, 31 passed (the record compared, 24 of 24), antenna, levels and faults
       not applicable; exit 0 after 83 minutes

Both grades ran side by side. The change itself is routed and extracted at four threads
whatever ``THREADS`` is, and the clone's changed DEFs equal, byte for byte, those from which
the committed views were built. The test command, ``.ci/run`` (``make ci``), ran in a second
clean clone of 3a8cf05 with an empty ``HOME`` while both builds ran: 9 passed, 0 failed, in
1,295 s, the bench cases of the change among them. The recorded runs wrote their figures to
``runs/signoff.csv`` (rows ``tpf-eco-800`` and ``tpf-eco-900``), which this release commits.

The sign-off summaries of the recorded runs read, in part:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  bench        15 of 15 items passed, 2756 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpf-eco-800: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tpf-eco-900: 30 passed; not applicable: antenna, levels, faults, record

and those of the release runs:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tpf-eco-800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tpf-eco-900: 31 passed; not applicable: antenna, levels, faults

Release 1.2 rebuilt
-------------------

The clean clones rebuilt release 1.2 of both grades from synthesis to GDS before making the
change. The synthesized netlists, final DEFs, final netlists and SPEF are byte for byte
those of the release 1.2 runs on commit 5372c20 (SHA-256, first 16 digits):

.. code-block:: text

   file                  800 MHz            900 MHz
   1_synth/tpf.v         c786901060249e0a   b2f499eab60a4a95
   final/tpf.def         7b0c27c4f394933c   99739e701250bf52
   final/tpf.v           12b08d0b74ec2913   52835b29dc372785
   final/tpf_slow.spef   721c19dbf91a1c36   c88a413240a0432f

The GDS files differ only in their time stamps: ``make eco-masks`` reads no shape and no
cell placement that differs between the two. ``make signoff GRADE=N`` still signs
release 1.2 off from this checkout with ``signoff/tpf.toml``, which now takes its modes,
ports and power from ``signoff/tpf.common.toml`` together with the change's configuration;
it was not run again in this release, since its inputs are unchanged.

The change
----------

One script (``flow/metal_eco.tcl``) serves both grades and finds every cut point from
register and pin names. It reports the signals that it found and the spares that it took
(``build/N/eco/19_metal/metal_eco.rpt``), at 800 MHz:

.. code-block:: text

   signal _004883_ driven by u_degree.rpt_data_q\[6\]$_DFF_P_/QN
   signal _043660_ driven by _091145_/Y
   signal _037302_ driven by _084825_/Y
   register   cluster c00 at 11.9 um: spare_c00_ff0 spare_c00_nor0 spare_c00_inv0 spare_c00_inv1 spare_c00_aoi22
   mask       cluster c04 at 15.7 um: spare_c04_nor0 spare_c04_inv0
   cut _077159_/B to eco_mask_bit1
   read       cluster c07 at 7.7 um: spare_c07_nor0 spare_c07_nand0 spare_c07_inv0 spare_c07_oai21
   cut u_cfg.response_data_q\[1\]$_DFF_P_/D to eco_read_bit1
   decode0    cluster c15 at 7.6 um: spare_c15_inv0 spare_c15_nand0
   cut _087795_/C to eco_kind_0_held
   decode1    cluster c15 at 6.5 um: spare_c15_inv1 spare_c15_nand1
   cut _087793_/B to eco_kind_1_held
   router violations 0

At 900 MHz synthesis built the same structure from other gates, and the stage took clusters
c10, c01, c02 and c19 (two groups). The first version of the decode search took only the
loads of the kind bit that reach no other check. At 800 MHz that left one load, since the
late kind's NOR2 also feeds the reserved-kind check, and the stage stopped with ``1 decode
loads of _004883_, at least two expected``. The search now follows such a load past its
gate. The stage also stops where it finds a cut point a second time: run by mistake on the
changed layout, it refused with ``2 mask loads of _000273_, one expected``.

The nets whose pins change lose their wires, and the router redraws them. At 800 MHz the
router drew those 32 nets alone and every other net kept its wires. At 900 MHz it also moved
one neighbouring net, ``net10225``, whose pins did not change, near cluster c01, to make
room (``build/N/eco/final/nets.tsv``, and ``nets_rerouted`` of the frozen check). The
stage has no way to forbid that, so it is counted and left.

.. code-block:: text

   nets new                            15   eco_kind_0_between eco_kind_0_held ...
   nets with changed pins              17   _000273_ _004883_ _008051_ ... spare_c19_lo1_net
   nets with their pins but new wires   1   net10225
   special nets unchanged              yes
   nets rerouted                       33

The masks that the change re-spins come from a comparison of the two GDS files layer by
layer (``make eco-masks``). At both grades they are M1 to M7 and V1 to V6. M1 and V1 change
because a via to a cell pin carries its M1 landing, and M5 to M7 because the rerouted nets
had wires there. The base layers, M8, M9 and their vias are unchanged, and so is every cell
placement.

.. code-block:: text

   layer  gds    removed  added        (800 MHz)
   M1     19/0   44       59
   M2     20/0   175      241
   M3     30/0   117      208
   M4     40/0   41       106
   M5     50/0   12       70
   M6     60/0   0        26
   M7     70/0   0        6
   cells other than vias added, removed or moved: 0
   masks changed: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

No timing repair was needed, so no further spare and no metal-only fix was used.

Before and after
----------------

Release 1.2's figures are those of its recorded runs (commit 5372c20), release 1.2.1's
those of the change's sign-off. The worst new path comes from the flow's timer on the
extracted wires of the change (``change_paths.rpt`` of ``build/N/eco/final``), over the
paths through the used spares.

.. code-block:: text

   Figure                                800 MHz, 1.2   800 MHz, 1.2.1   900 MHz, 1.2   900 MHz, 1.2.1
   Setup at SS, func and mbist (ps)      +52.1          +52.1            +35.7          +35.7
   Setup at SS, shift (ps)               +6,574         +6,574           +6,646         +6,647
   Hold at FF, every mode (ps)           +13.0          +13.0            +12.4          +12.4
   Worst new path, setup at SS (ps)      --             +132.9           --             +46.6
   Worst new path, hold at FF (ps)       --             +52.7            --             +48.8
   Cells routed, spares included         68,564         68,564           68,635         68,635
   Cells added, removed, resized, moved  --             0, 0, 0, 0       --             0, 0, 0, 0
   Spares used                           0              15               0              15
   Nets rerouted                         --             32               --             33
   Mask layers changed                   --             M1-M7, V1-V6     --             M1-M7, V1-V6
   Static drop, VDD and VSS              1.31%, 1.60%   1.31%, 1.60%     1.70%, 1.68%   1.70%, 1.68%
   Power on the workload (mW)            81.98          81.98            88.31          88.32
   Wire length (mm)                      692.2          692.4            734.4          734.6
   Routing violations, DRC markers       0, 0           0, 0             0, 0           0, 0

The worst new setup path at 900 MHz runs from ``expect_data_q`` through the index decode of
``CTRL``, the mask gates and the error code into ``initial_degree_m1_q[0]``. It is the one
path that the change makes long, and the plan's estimate for it was about twice the result
(design review, E-4). At 800 MHz it runs to ``rpt_kind_count_q[11]``. The worst new hold
paths are the engine reset into the new flop (800 MHz) and the new flop into
``response_data_q[1]`` (900 MHz). The sign-off's worst setup and hold paths of every mode
are those of release 1.2 and do not pass through the change.

Bench
-----

The patched bench passes every run of release 1.2 on the patched RTL, with the two tests of
the bit following the runs ``errors`` and ``reset_both``, since the sign-off command takes
at most twelve runs (test notes, CTRL.late_hold in release 1.2.1). The three planted cases
fail as they must (``make check-eco-bench-cases``), and the mutant draw on the patched RTL
catches 29 of 30, the survivor being the equivalent mutant 10 of release 1.2.

Not run or left open
--------------------

- The sign-off's DRC deck draws 75 of the die's 374 windows, and the windows that hold the
  changed wires need not be among them. The router reports no violation on the changed
  nets, and the sign-off's routing check reads 0 violations, 0 shorts and 0 opens over all
  nets.
- At 900 MHz the router moved one net whose pins did not change (``net10225``); the change
  was to keep the wires of every other net.
- The rerouted nets lose all their wires, so M5 to M7 change where an old wire of such a net
  ran. Keeping a net's old wires and drawing only its new branch could spare some masks; it
  was not tried.
- No ATPG was run, so the stuck-at faults lost with the unscanned flop are counted from the
  netlist (specification, Metal-only change, Test), not from a fault simulation.
- ``make signoff`` of release 1.2 and ``make check-rtl-history`` were not run again; their
  inputs are unchanged, and the patched RTL differs from release 1.0.1 at the ports by
  design.
- The layout picture in the README is release 1.2's placed layout; the change adds wires
  only, which do not show at its scale.

The first sign-off runs of the change, on the working tree before the bench patch, passed
every layout, timing, power, equivalence and frozen check at both grades and failed the
bench, coverage and gate-level simulation, all on run ``errors``, whose release 1.2 bench
expects error 6'h05 for a write of ``CTRL`` bit 1 (design review, E-1), and the record,
which held no rows for the change yet. At 900 MHz the mutant check failed on the same run.
