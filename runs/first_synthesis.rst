First synthesis and CANDIDATE_LEVELS
====================================

The lane was synthesized with the project's synthesis script (SS libraries, RVT first with LVT and SLVT allowed, 1,250 ps target, hierarchy kept, scan-ready flip-flops) for each value of ``CANDIDATE_LEVELS``, on the lane RTL of commit be4a3aa. The engine was synthesized once with the lanes as black boxes. Cell counts include buffers and ties, and the area is standard-cell area without the four SRAMs (2,752 um2 together).

=====  ======  ==========  ===========  ==============  ======
Level  C       cells       flip-flops   cell area um2   SLVT %
=====  ======  ==========  ===========  ==============  ======
lane   1       71,459      9,161        9,080.1         25.9
lane   2       71,282      9,158        9,068.8         23.7
lane   3       97,533      10,412       12,211.2        25.6
top    (2)     23,911      4,074        3,007.5         25.9
=====  ======  ==========  ===========  ==============  ======

``CANDIDATE_LEVELS`` stays at 2, the value nearest 26,000 cells. No value comes near the plan's 26,000 cells a lane. Values 1 and 2 give the same lane within 0.3 %, because the add-compare-select sorts each quantizer's candidates into parity slots that hold two nonzero levels in both cases, and value 3 adds a third slot pair. The lane is about 2.7 times the plan. By module at value 2 the rate precompute has about 22,500 cells (the 208-slot table in flip-flops and the per-position context selection), the level stores and template logic about 19,700, the front end about 12,400 and the add-compare-select about 12,000. The plan's estimate of 4,000 um2 for a lane's cells counted the stored bits but not the selection logic around them. Nothing was added or removed to move the count, and the lane outline is sized from this netlist in the floorplan.

The top without its lanes has 23,911 cells against the plan's 16,000, of which the decided-unit ring for word release takes about 4,900.

The same runs at an earlier state of the lane RTL (before its last-position prefix sum was split over two stages) gave 71,515, 71,772 and 97,533 cells, so the choice between 1 and 2 rests on differences of a few hundred cells.

How to repeat: ``make lane-count`` writes the table to build/flow-count/count.txt.
