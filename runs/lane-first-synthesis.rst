First synthesis of the lane
===========================

The lane was synthesized on its first complete RTL with ``make lane-count``, which runs ``flow/synth.tcl`` once for each value of ``CANDIDATE_LEVELS`` into build/flow-count. Cells are counted from the hierarchical netlist, every instance of a module counted, SRAMs left out. Logic cells leave out buffers and tie cells. The flip-flops are DFFHQN before the swap to SDFH.

================  ======  ===========  ==========  ===============  ========
CANDIDATE_LEVELS  Cells   Logic cells  Flip-flops  Cell area (um2)  SLVT (%)
================  ======  ===========  ==========  ===============  ========
1                 71,515  66,295       9,139       9,096.6          23.2
2                 71,772  66,565       9,136       9,117.4          23.4
3                 97,533  90,333       10,412      12,211.2         25.6
================  ======  ===========  ==========  ===============  ========

Values 1 and 2 give the same lane because the RTL builds candidate levels in pairs (``PAIRS = (CANDIDATE_LEVELS + 1) / 2``). The RTL of the lane was still changing while the three runs ran, so the rows may differ by a few hundred cells for that reason alone.

Every value is far above the planned 26,000 cells and above the 52,000 cells that the lane's limits give as its size. Sign-off's size check allows 1.5 times that figure (78,000), which values 1 and 2 meet and value 3 does not. The flip-flop count (9,136) is above the 7,500 bits of the plan, and the cell area (9,117 um2, 9,768 um2 after the scan swap) is more than twice the planned 4,000 um2. Sized by the measure of the specification at 55 %, the lane comes out at 151.6 um by 139.3 um against the planned 104 um by 92 um, which would make the engine box about 630 um by 315 um. The lane RTL and the plan must be brought together before the floorplan is frozen, and the value of ``CANDIDATE_LEVELS`` does not decide it.

The top (``make engine-synth``, lane a black box) has 23,911 cells, 4,074 flip-flops and 3,008 um2 of cells, 25.9 % SLVT, against 16,000 cells planned.

Count on the committed lane RTL
-------------------------------

The same script was run again for each value on the lane RTL of commit be4a3aa, once the lane RTL had stopped changing. Cells count buffers and ties, and the area leaves out the four SRAMs (2,752 um2 together).

=====  ======  ==========  ===========  ==============  ======
Level  C       cells       flip-flops   cell area um2   SLVT %
=====  ======  ==========  ===========  ==============  ======
lane   1       71,459      9,161        9,080.1         25.9
lane   2       71,282      9,158        9,068.8         23.7
lane   3       97,533      10,412       12,211.2        25.6
top    (2)     23,911      4,074        3,007.5         25.9
=====  ======  ==========  ===========  ==============  ======

``CANDIDATE_LEVELS`` stays at 2, the value nearest 26,000 cells on the committed RTL, and no value comes near. By module at value 2 the rate precompute has about 22,500 cells (the 208-slot table in flip-flops and the per-position context selection), the level stores and template logic about 19,700, the front end about 12,400 and the add-compare-select about 12,000. The plan's estimate of 4,000 um2 for a lane's cells counted the stored bits but not the selection logic around them. Nothing was added or removed to move the count, and the top's decided-unit ring for word release takes about 4,900 of its cells.

Not checked: the share of SLVT after timing repair, and whether ABC's delay mapping is what grows the lane. The ACS path that limits placement (lane-place-1.rst) runs through SLVT cells already.
