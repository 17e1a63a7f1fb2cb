First placement at 24 streams
=============================

This run takes the RTL at STREAM_COUNT 24 from synthesis through detailed placement with the flow constraints
(functional clock, scan_en left live), and times the placed design at SS with ideal clocks, 5% on-chip
variation and 35 ps of setup uncertainty. It was made with ``make ci-flow placed-report picture
STREAM_COUNT=24``; the picture is ``runs/placed.png``.

Floorplan
---------

The outline follows from the cell area after scan at 53% of the free area, at an aspect of 1.3.

================================  ===================
die                               214.164 x 164.700 um
core (2.16 um margin)             33,655 um2
macros                            8,810 um2
halos, pin channels, keep-out     10,325 um2
keep-out (4.0%, centre 40%/60%)   37.58 x 37.53 um
free area                         14,520 um2
cells after scan                  7,690 um2
starting utilization              53.0%
placed utilization                56.5%
================================  ===================

The height is set by the cells; the north log row clears the keep-out by 3 um. At 16 streams the same
floorplan is bound by that clearance instead (156.3 um tall) and reaches only 49.5%, which the floorplan check
reports as a failure.

The 8,211 flops became scan flops and were stitched after global placement into 16 chains of 513 or 514
flops, each from scan_in[i] to scan_out[i]. Every SE pin hangs on the scan_en buffer tree, which the
electrical repair built from the port buffer.

Timing
------

We first placed with the electrical repair alone, then let the late paths take SLVT cells, then added a setup
repair on the legal placement. The first row comes from a trial with the layout repairs held to RVT cells.

=================================================  ==========  ===========  ===========
placement                                          WNS (ps)    TNS (ps)     SLVT share
=================================================  ==========  ===========  ===========
electrical repair, RVT only                        -342.0      -158,487     1.8%
electrical repair, SLVT allowed                    -164.0      -12,926      about 13%
setup repair after legalization (the flow now)     +77.2       0            16.3%
=================================================  ==========  ===========  ===========

The goal at this stage was a worst slack no worse than -62 ps, which the flow now meets with ideal clocks.
The clock tree, its skew and the early macro branch are still to come.

What limits timing
------------------

Before the setup repair 41 registers missed. The worst path groups were:

======================================================  ==========  ======  =========================
start -> end                                            worst (ps)  gates   logic / buffers / wire (ps)
======================================================  ==========  ======  =========================
log bank round counter -> stream request_bank_q         -164.0      18      770 / 38 / 356
stream degree_q -> stream request_bank_q                -146.5      20      838 / 39 / 343
stream request_bank_q -> stream request_bank_q          -123.3      21      812 / 36 / 349
stream request_bank_q -> log bank port_addr_q           -117.1      16      704 / 329 / 178
log bank round counter -> log bank port_addr_q          -114.8      17      742 / 210 / 193
issue round counter -> issue_address_q                  -60.3       18      679 / 241 / 242
record lookup_position -> stream wrapped_q              -64.2       21      701 / 214 / 243
======================================================  ==========  ======  =========================

Logic depth dominates: 16 to 22 gates and 700 to 900 ps of cell delay. Wire adds up to 350 ps, mostly as
detours: the worst path runs 335 um between points 110 um apart, because a stream's request logic, the 16
bank arbiters and the bank port registers in the pin channels sit far apart. After the repair the worst path
is still the cycle-4 stage, at +77 ps::

  g_stream[12].u_stream.degree_q[0]/QN        89.5
  ... round counter compare, 24-way grant ...  502.0   (fanout 24)
  ... row-address multiplexer ...             1087.8
  u_log.g_bank[1].port_addr_q[5]/D            1093.3   required 1170.5, slack 77.2

The RTL should change these paths:

- The stream's next bank request waits for the grant of the same cycle (bank round counter and degree to
  request_bank_q). The request should advance from the registered, delayed grant, or the grant should be
  registered as the plan's spare cycle allows.
- Eligibility is computed in every bank arbiter as round counter below degree, a magnitude compare on each of
  24 streams ahead of the round-robin. A registered eligibility matrix, updated with the round counter, takes
  it off the path.
- The issue arbiter picks among 24 streams and selects a 34-bit address in one cycle. Splitting it into two
  12-way arbiters and a final choice shortens it.
- The confirmation compare of lookup_position against every stream's window feeds the stream state directly;
  registering the per-stream compare result would leave that path with margin.

Congestion
----------

A trial global route of the placed design used 18.9% of the M2 to M7 tracks and ended with no overflow after
eight rounds. The tightest spot is the mouth of log pair 0's pin channel, at (83, 140) um, where demand is 119%
of what detailed routing can fill; 2.5% of the die is above 100%.

Run times
---------

At four threads: synthesis 6 s, floorplan 2 s, macros, pins, scan swap and stitching under a second each,
power grid 1 s, global placement 13 s, detailed placement with repair 11 s, the placed report 6 s, and the
equivalence proof of the placed netlist against the RTL 11 s (equivalent).

Not checked
-----------

- Hold, the clock tree and routed timing; all figures use ideal clocks and placement wire estimates.
- The macro views are typical only; their derate is the constraints' 10%.
- The functional and MBIST mode constraints were not read here, only the flow constraints.
