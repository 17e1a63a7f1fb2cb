Synthesis at four stream counts
===============================

We synthesized the RTL at the slow corner (SS, 0.63 V, 100 C) with the flow constraints at STREAM_COUNT 12,
16, 20 and 24, to find the count that comes nearest the planned 50,000 cells. Each count was built twice:
flat, which is the netlist the flow uses, and with every module kept, which gives the cells of each unit.
The runs come from ``make synth-sweep``.

Every register keeps its RTL name and polarity, the RTL's clock gates stay (56 of 56 at 24 streams), flops
and clock gates are RVT, and SLVT cells are priced so that synthesis uses them only on late paths.

Results
-------

Cells are standard cells before scan insertion, without the 20 macros. Area is standard-cell area.

==============  ========  ========  ========  ========
STREAM_COUNT    12        16        20        24
==============  ========  ========  ========  ========
cells (flat)    31,093    38,147    45,932    53,232
registers       5,445     6,351     7,273     8,211
area (um2)      4,045     4,942     5,981     6,881
SLVT share      1.9%      2.7%      2.8%      3.5%
==============  ========  ========  ========  ========

Cells per unit, from the runs with the hierarchy kept. Optimization does not cross the kept boundaries, so
these totals are about 10% above the flat ones. The SRAM wrapper rows count the macro itself as one cell.

=================  ========  ========  ========  ========
unit               12        16        20        24
=================  ========  ========  ========  ========
tpf (top)          44        89        129       78
tpf_record         1,725     1,769     1,770     1,748
tpf_log            11,229    14,858    19,752    22,398
tpf_stream (all)   9,023     12,020    15,266    18,456
tpf_stream_ctrl    1,975     3,000     3,904     4,888
tpf_degree         159       201       243       287
tpf_issue          676       915       1,194     1,324
tpf_filter         3,071     2,993     3,100     3,092
tpf_cfg            1,335     1,381     1,390     1,410
tpf_mbist          1,707     1,778     1,757     1,766
tpf_sram_log       2,144     2,144     2,144     2,144
tpf_sram_index     900       900       900       900
tpf_clock_gate     44        48        52        56
total              34,032    42,096    51,601    58,547
=================  ========  ========  ========  ========

Each stream adds about 1,850 flat cells, against the plan's estimate of 1,500. In the kept-hierarchy runs a
stream costs about 930 cells in the log (its crossbar slice and its share of the bank arbiters), 790 in the
stream itself and 240 in stream control.

Conclusion
----------

- STREAM_COUNT 24 comes nearest 50,000 cells (53,232, 6% over); 20 gives 45,932 (8% under).
- The plan's floorplan and cycle-4 budget were drawn for 24, and at 24 the derived outline is set by the
  cells and not by the keep-out (see the placement record). At 16 the outline is bound by the north log row
  clearing the keep-out, and utilization cannot reach 53%.
- The RTL default is still 16. The flow takes the count from ``make STREAM_COUNT=24`` until the default is
  changed.

Not checked
-----------

- The counts rest on the slow-corner libraries and on the flow constraints. Layout adds port buffers,
  repair buffers and the clock tree: at 24 streams the placed design held 59,808 cells.
