Top clock branch trials
=======================

Runs engine-t1 to engine-t4 built the top's clock tree again on the placement of engine-r3 (its ``4_place.odb``, on lane-r3's views) with flow/cts.tcl at 4 threads, and read the clock arrival at every top register and at the four lane clock pins at SS on placement parasitics with the clock RC of M6. Each tree stage took under two minutes.

Cause
-----

On engine-r3 the flat skew at SS was 127.8 ps, and the own clock check's arrivals show why: the lanes' registers arrive at 408.1 to 460.7 ps (mean 439.4) and the top's 3,993 registers and SRAMs at 332.9 to 407.8 ps (mean 365.7). The top's branches are meant to leave the trunk where their registers meet the lanes' middle. That target took the lane view's clock-tree path of 166.8 to 215.1 ps, but the view is written without derates, and the lanes' registers arrive 193 to 246 ps after the pin in flat timing. The top therefore aimed 33 ps early, and its branches landed a further 40 ps early.

On placement parasitics, engine-r3's own tree reads 398.2 ps mean at the top's registers and 231.6 ps at the lane pins, against 365.7 and about 215 ps after routing, so the estimate runs about 8 % high throughout. The same database on global-route parasitics read 288.7 and 150.8 ps, which does not follow the routed figures, so these trials are judged on placement parasitics.

Trials
------

==========  ===========================================================  ==========================  ==================  =================
Run         Tree                                                         Top registers (ps)          Lane pins (ps)      Branches
==========  ===========================================================  ==========================  ==================  =================
engine-t1   engine-r3's tree                                             358.2 to 453.4, mean 398.2  226.3 to 237.0      west_arm_1 twice
engine-t2   the lane path scaled by 1.15 in the target                   411.5 to 518.1, mean 455.0  234.0 to 235.3      west_arm_end, east_arm_1
engine-t3   as t2, each first half of a tree with its own branch         367.9 to 519.0, mean 435.5  227.9 to 235.7      top_tap, east_arm_1
engine-t4   as t2, 64 register taps in place of 32                       411.5 to 539.1, mean 461.1  234.0 to 235.3      west_arm_end, east_arm_1
==========  ===========================================================  ==========================  ==================  =================

The scale of 1.15 is the ratio of the lanes' flat arrivals to the view's path on lane-r3. With it (engine-t2), the top's registers move 57 ps later, and the lane registers on the same estimate sit at about 427 to 481 ps. Scaled to the routed figures, that predicts a flat range of about 378 to 475 ps, near the 100 ps limit. Engine-t2 is committed (45714ff).

What remains is the top's own spread of about 100 ps. In engine-t2, the 32 register taps arrive at 357.5 to 420.1 ps, since the halves split by count put their buffers at different distances, and the tree builder's leaf trees below them add 26 to 139 ps (two to four levels). Giving each half its own branch point (engine-t3) moved whole halves but left the leaf trees as they were and widened the spread, and twice the taps (engine-t4) did not shorten the leaf trees either. Both were dropped.

Not run
-------

No trial was routed, and the flat skew with engine-t2's tree is first measured in the next build of the top.
