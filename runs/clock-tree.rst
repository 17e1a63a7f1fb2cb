Clock tree and hold buffers
===========================

The routed layout of the second whole sign-off held 4,785 hold buffers, 3% of its 153,684
placed instances and 7% of its logic cells. We traced the repairs to their loads. Of the
buffers' end loads, 2,258 were scan inputs, 143 data inputs and fewer than 100 other pins,
so the buffers were mostly on shift paths from one scan flop to the next rather than on
functional paths.

Two causes added up:

- The chains were stitched by location before the tree existed. Neighbours in a chain then
  hung on different clock gates and leaves, and a shift path between two branches sees the
  5% derate on every part of the tree that the two do not share, 8 ps of hold uncertainty
  and the spread of the branches. At FF the 36 ps clock-to-output of the scan flop covers
  that for hardly any such pair. Placement estimates already showed 1,573 scan inputs under
  the 10 ps hold margin right after the tree.
- Each stream has one clock gate for about 145 registers spread from x = 33 to 202 um, on
  both sides of the keep-out. The branch behind such a gate runs round the keep-out, which
  the estimates do not see. On extracted wires the gated registers arrived up to 40 ps
  later than on the estimates, and the register spread grew from 17 ps at the tree to 62 ps
  at SS.

Fixes
-----

- ``flow/cts.tcl`` copies each clock gate before the tree is built, once for every group of
  its registers that lies on one side of the keep-out within a 60 um half perimeter (12
  registers at least), and places the copy beside its group. The copies share the gate's
  enable and test enable. The 24 stream gates became 135 and the 32 filter gates 33, with
  16 to 68 registers each.
- The same stage stitches the chains again once the tree stands. The flops are walked leaf
  by leaf, the leaves in 20 um columns up one column and down the next, and the flops of a
  leaf nearest first. 782 of the 8,194 hops between flops now change leaf, and the others
  share their whole clock path. The chain ends are the scan ports or the buffers that serve
  them alone. A first version also moved a repeater that fed logic as well, and the
  filter decision check found one address bit read from the wrong flop; the version kept
  leaves such repeaters in place.
- ``flow/settings.tcl`` lowers the placer's density aim from 0.65 to 0.57 for the stream
  band (design review R2-4). The wider spread also took the longest branches off the
  keep-out's edges.

Figures
-------

Flow reports at the final stage, extracted wires. Spread is the range of the registers'
clock arrival, midway between early and late; insertion is its mean.

======================================  ==================  ==================  ==================
Figure                                  Before              Gate copies and     And density aim
                                                            chains by leaf      0.57
======================================  ==================  ==================  ==================
Hold buffers in the final layout        4,785               625                 669
Placed instances                        153,684             150,920             155,817
Register spread at SS, global routes    69.4 ps             42.9 ps             33.6 ps
Register spread at FF, global routes    51.3 ps             37.5 ps             32.6 ps
Register spread at SS, extracted        62.2 ps             41.8 ps             29.4 ps
Register spread at FF, extracted        42.3 ps             21.9 ps             20.1 ps
Insertion at SS                         397.1 ps            342.5 ps            326.2 ps
Insertion at FF                         221.9 ps            186.6 ps            177.3 ps
Least macro lead at FF                  62.5 ps             63.0 ps             55.5 ps
Setup at SS, flow                       +13.4 ps            +33.5 ps            +15.3 ps
Hold at FF, flow                        +11.9 ps            +12.9 ps            +12.0 ps
Setup at SS, sign-off                   +32.4 ps            +47.6 ps            +46.4 ps
Hold at FF, sign-off                    +11.8 ps            +12.6 ps            +11.7 ps
======================================  ==================  ==================  ==================

The builder is asked for 25 ps. With the density aim of 0.57 the extracted spread is
29.4 ps at SS, and all but the outer 0.1% of the registers lie within 28.4 ps. The
remaining hold buffers sit on 163 scan inputs where a chain changes leaf, on 133 data
inputs and on the scan input ports, which keep 20 ps of hold in hand at FF.

The sign-off figures of the middle column come from a ``--only logic,timing`` run on that
layout, which also passed the equivalence, register match, structure, crossing, electrical
and parasitics checks with the gate copies in place; those of the last column come from an
``--only slack,clocks,electrical`` run. The before column is the second whole sign-off.

What was tried and dropped
--------------------------

- Groups of 4 or 6 registers at least, and a span of 40 um, gave 830 to 1,157 hold buffers
  and a wider spread (34.6 to 46.2 ps at SS). The tree's upper levels vary from run to run,
  and those settings drew less fortunate ones.
- The layout tool's own rebalancing of a standing tree on global routes judged the
  intended macro lead as skew and undid its round. Balanced on a global route made before
  repair, it took the spread from 99.8 to 70.4 ps on those routes, which read far worse
  than the final wires, so it was not kept.
