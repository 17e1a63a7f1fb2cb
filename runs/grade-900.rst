900 MHz grade
=============

The 900 MHz grade is the same block at a clock of 1,111 ps in ``func`` and ``mbist``. It
keeps the outline, pins, macros and keep-out of release 1.0.1, so the die is now held in the
floorplan settings instead of being derived from the netlist's area.

The released layout at 1,111 ps
-------------------------------

We read the routed layout of release 1.0.1 with the functional constraints at 1,111 ps, at
SS, in the flow's timer with the flow's own extraction (``build/flow/final/tpf_slow.spef``,
about 8% more capacitance than the sign-off extraction). 728 endpoints failed, the worst by
123.7 ps, with a total of -21,774 ps. By endpoint class:

=================================================  =========  ==========  ====================
Endpoint class                                     Endpoints  Worst (ps)  Start of worst path
=================================================  =========  ==========  ====================
stream ``request_bank_q``                          380        -123.7      another stream's
                                                                          ``degree_q``
log bank ``port_addr_q``                           91         -111.8      ``degree_q``
stream ``wrapped_q``                               6          -60.4       ``lookup_position``
log bank ``upper_q``                               33         -50.0       ``degree_q``
stream clock gate enables                          25         -42.1       ``lookup_position``
index SRAM ``wd_in``                               86         -41.1       ``sweep_bank_q``,
                                                                          ``compare_bank_q``
stream ``request_row_q``, ``pointer_q``            32         -38.2       ``degree_q``
issue ``issue_address_q``                          29         -35.4       stream ``issue_q``
log bank ``round_q``, ``port_ce_q``                28         -33.5       ``degree_q``
stream control ``victim_q``                        9          -26.1       ``degree_q``
=================================================  =========  ==========  ====================

580 of the failing paths started at a stream's degree register. The worst one runs from
``g_stream[15].u_stream.degree_q[0]`` through the degree mask and the round count of a bank
arbiter (a 12-load inverter and two AND gates, 97 ps), the pick over 24 requests, the grant
back to ``g_stream[7]`` and the request case select into ``request_bank_q[15]``: 106 ps of
clock-to-output and about 1,000 ps of logic and wire.

.. code-block:: text

   355.4 ^ g_stream[15].u_stream.degree_q[0]$_DFFE_PP_/CLK
   461.8 v g_stream[15].u_stream.degree_q[0]$_DFFE_PP_/QN (SDFHx1)
   491.0 ^ rebuffer6584/Y (INVx3, 12 loads)
   559.4 ^ remap15189/Y (AND2x4, 11 loads)
   ...
  1363.8 ^ _094838_/Y (AND3x2, 28.6 fF, 166 ps slew)
  1467.4 ^ g_stream[7].u_stream.request_bank_q[15]$_DFFE_PP_/D
          -123.7   slack (VIOLATED)

The index write data path started at ``sweep_bank_q`` (141 ps slew out of the flop, then an
inverter and a 25-load AND before the bank multiplexer). The issue path started at the
stream's issue pointer, which selects the full flag that forms the candidate ahead of the
pick. The clock gate enables took the allocate, which comes from the window compare of
``lookup_position`` against every stream's start and pointer.

Changes, each at the path that called for it
--------------------------------------------

The RTL behaves cycle for cycle as release 1.0.1 at the ports. The bench passes all 15 runs
with the same figures, and ``make check-rtl-history`` compares both RTLs (see the test
notes).

- Degree class (``request_bank_q``, ``port_addr_q``, ``upper_q``, ``round_q``,
  ``port_ce_q``, ``request_row_q``, ``pointer_q``): every log bank and the issue arbiter
  register each stream's eligibility (``eligible_q``) from the round count and the degree
  that the stream holds after the edge. The late grant picks whether the round moves on,
  and the late allocate picks the initial degree, as the last step.
- ``victim_q``: the set of streams at the lowest degree is registered the same way
  (``lowest_set_q``), with both outcomes of the allocate formed ahead.
- ``issue_address_q``: each stream registers its issue candidate (``candidate_q``) from the
  next state of its valid flag, lookahead entries and issue pointer.
- ``wd_in`` of the index SRAMs: the index read data is selected by one-hot bank registers
  (``compare_select_q``, ``sweep_select_q``) in place of the binary bank numbers.
- Clock gate enables: a stream's gate opens on every lookup whose victim is the stream, a
  superset of the allocate. A free stream's registers hold their values on such an edge.
- ``request_bank_q``: the next request bank is formed for both outcomes of the grant, which
  picks one last.

The floorplan holds the die at 213.948 x 164.700 um. The new registers and the tighter
synthesis take the starting utilization of the free area from 53.0% to about 57%, under a
limit of 60% that the floorplan stage and the floorplan check enforce.

Results
-------

The first layout of the changed RTL (flow at 8 threads, the same settings as release 1.0.1)
met timing at both grades. Flow figures come from the flow's own timer; the sign-off figures
from ``signoff run --only slack,clocks,electrical`` on the routed layout.

=========================  =================  ==================  =================
Figure                     Released, 1.111    Changed RTL, 1.111  Changed RTL, 1.25
=========================  =================  ==================  =================
Cells after synthesis      52,485             57,260              56,948
Starting utilization       53.0%              57.3%               57.1%
Setup, placement (flow)    not run            +22.4 ps, ideal     not run
Setup, global route        not run            -20.6 ps (flow)     +15.0 ps (flow)
Setup after detailed       not run            -27.2 ps (flow)     -25.0 ps (flow)
route
Setup after the ECO        -123.7 ps (flow)   +3.7 ps (flow)      +15.7 ps (flow)
Setup, sign-off            not run            +21.9 ps            +33.9 ps
Hold, sign-off             not run            +12.9 ps            +12.6 ps
SLVT share                 15.9%              19.0%               not counted
Worst band bin             63.4%              63.1%               not measured
=========================  =================  ==================  =================

At global route the worst 900 MHz path ran from ``g_stream[15].u_stream.request_bank_q[0]``
through bank 0's pick and the grant wire to ``g_stream[18].u_stream.request_bank_q[2]``:
155 ps of clock-to-output on a 9.9 fF request wire, 345 ps of pick, then two wire-loaded
gates of 117 and 124 ps that carry the grant to the stream, and a 50 ps later clock at the
launching flop than at the capturing one. The ECO round on the routed layout repaired it.
The 800 MHz grade keeps less setup slack than release 1.0.1 (+33.9 against +46.4 ps),
because its netlist is now about 8% larger in the same outline.
