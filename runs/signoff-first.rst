First whole sign-off
====================

This is the first run of the whole sign-off configuration on the layout of the first routed run
(``build/flow/final``, after its ECO), made with ``signoff run signoff/tpf.toml --out build/flow/signoff_full
-j 4``. It took 28 minutes. The verdict was SIGNOFF FAIL: 18 checks passed, 11 failed, and frozen, antenna,
rebuilt, levels and faults had nothing to judge. The bench could not be built during that run, so power and
IR drop were run again on their own once it could (``--only power,ir``, 7 minutes).

Timing, layout and logic
------------------------

Every check of timing, placement, routing and logic passed: placement, grid, routing, lvs, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions, equiv, rtl, structure, crossings, size and
lock. The main figures:

=========================  ======================
Figure                     Value
=========================  ======================
setup slack, worst mode    +23.2 ps (SS)
hold slack, worst mode     +8.8 ps (FF)
shift mode setup           +6,493 ps (SS)
clock latency              418 ps (SS)
clock skew                 75 ps
port register skew         27.8 ps
clock slew                 40.1 ps (TT)
router violations          0
wire length                636,657 um
cells, placed              65,813
cell area                  8,821 um2
=========================  ======================

The macro paths are estimates, since the macros have typical views only. Equivalence compared the netlist
with scan_en held at 0 and left the 16 scan outputs out.

What failed
-----------

=====================  ==========================================================  ===========================
Class                  Checks and figures                                          Cause
=====================  ==========================================================  ===========================
DRC                    V6.S.1-2-3, 15,836 markers; M7.W.2, 33 markers              power grid
IR drop                VDD 3.57% (22.5 mV), VSS 3.98% (25.1 mV), limit 3%          power grid and bump plan
bench and function     design, bench, coverage, mutants, gatesim, macros, goals     bench did not build
record                 no row in ``runs/signoff.csv``                              not recorded yet
=====================  ==========================================================  ===========================

Both DRC rules fail in the grid's stacks from M6 to M8. The M6 and M8 straps lie one over the other along
their whole length, so the via arrays fill that overlap and leave M7 bars 0.27 um tall and up to 107 um long
(``M7.W.2``, at most 0.64 um), with V6 cuts too close along them::

    fail rule/M7.W.2: 33 of 'Max. horizontal width of M7 : 640nm' at (158.59, 107.46) in tpf, ...
    fail rule/V6.S.1-2-3: 15836 of 'Min. spacing between V6 : 45nm' at (181.13, 112.74) in tpf, ...

The grid needs vertical M7 straps between the M6 and M8 pairs, with vias only where they cross, or via
arrays of a wider cut pitch. The deck ran on 75 of the die's 374 windows; 117,499 further markers fall in 13
rules that stock blocks break too and are not judged.

The drop was taken at 80.4 mW (SS, the workload's activity, 1.2 and 2.0 mW for each log and index macro),
fed at the bump points of ``signoff/tpf.toml``: a 43.2 um checkerboard of VDD and VSS micro-bumps, so each
rail's bumps stand 61 um apart on the diagonal. The worst points lie at the east corners, 40 to 50 um from
the nearest bump of their rail::

    fail drop/VDD: 3.5746 % (at most 3), 22.5 mV at clkbuf_leaf_135_clk (194.454, 153.63)
    fail drop/VSS: 3.9775 % (at most 3), 25.1 mV at clkbuf_leaf_145_clk (194.184, 23.22)

Wider M8 and M9 straps (M9 is 0.4 ohm a square) or a denser bump array for each rail would bring it under
3%; both are open.

The bench failed to elaborate while the run was made (``Package/class for ':: reference' not found:
'tpf_bench_pkg'``, from the macro models under ``tb/``), so design, bench, coverage, mutants, gatesim, the
macros' model items and the bench's goal figures could not run. By the second run the bench built, power
passed and the drop was measured.

Not checked
-----------

- The antenna check found nothing to judge: the kit has no antenna rules.
- The macros have no layout; DRC and LVS took them as their LEF pins.
- The figures were not recorded (``--record``), since the run did not pass.
