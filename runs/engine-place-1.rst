Engine placement on the lane abstract
=====================================

The engine was placed for the first time on a real lane abstract, written from the placed lane with ``flow/abstract.tcl`` (LEF from the SS session, and Liberty from one session for each corner, read from the SDC without ``set_driving_cell``). The floorplan is the true L of 668.6 by 334.3 um with the notch of 334.3 by 167.1 um left free. The four lanes of 161.1 by 149.0 um stand along the south leg with plain channels of 8.016 um, and the top channel is 18.1 um high. The context store pair stands at the north end of the west edge beside the ``in_`` pins, and the level queue pair at the inner corner. ``core_clk`` and the ``dec_`` pins are on the south edge at the foot of the channel between lanes 1 and 2 (M7), and ``ent_clk`` and the 74 level pins on both notch edges within 30 um of the inner corner.

Engine-p1 and engine-p2 used the abstract of run lane-p3, whose netlist is identical to that of the later lane RTL, and engine-p3 used the abstract of run lane-p5.

Scan at the top
---------------

The top's 4,074 flip-flops are swapped to scan flip-flops at the floorplan, as in the lane, but the top's chains are not stitched yet. A swapped flip-flop would keep its SI pin on its own QN until then, which shift mode times as a path from each flip-flop to itself. The floorplan now connects SI to the flip-flop's own D net instead, so shift mode times only the functional paths again and no flip-flop feeds itself. This is enough for placement and the early sign-off run. The scan stage must still:

- stitch the top's flip-flops into three core chains and one entropy chain (``scan_in[16]`` to ``scan_in[19]``) by location, keeping each chain in one clock domain and ending none on a synchronizer's first stage;
- end each of the 16 lane chains in a top register near its ``scan_out`` pin (today ``lane_scan_out`` is left open and ``scan_out`` is tied low in the RTL);
- check every chain by a shift simulation.

Timing
------

In engine-p1 the worst paths were the scan inputs of lane 3, which run unregistered from the west edge across the whole top region:

::

   Startpoint: scan_in[13] (input port clocked by core_clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
                                -87.0   slack (VIOLATED)

The flow's mode timed these shift-only paths at the 1.25 ns core period. They change only with the tester's 10 ns shift clock, as ``scan_en`` does, so the flow's mode of the engine SDC now gives paths from ``scan_in`` and to ``scan_out`` the same eight-cycle multicycle path as ``scan_en``. The sign-off modes are unchanged. In engine-p2 the worst path was then a functional one, from the read-pointer synchronizer of the level FIFO at the inner corner to the level credits of the packet decoder at the west edge (-79.0 ps at legal placement), and setup repair closed it.

A check of the design rules on engine-p2 found 207 pins over the 90 ps slew limit, the worst at 590 ps on a scan input net of lane 3, for the reason given in the record of run lane-p3. A separate run of repair_design on that database repaired 193 of those nets, so run engine-p3 was placed with the repaired flow. It closed setup but for one path of the same kind. How many slews remain depends on the wire estimate. With the routing layers set (M2 to M7), as the flow estimates wires, the check finds 7 pins over the limit, in a session of one corner or of both. With the platform's default wire resistance and capacitance, and no routing layers, it finds 185, the worst at 230 ps on the ``level_release`` path from ``u_level_buffer`` at the inner corner into ``u_packet`` at the west edge, which crosses the top region on BUFx24 cells. Which estimate is nearer to sign-off's extraction is not known before routing, so these long top nets are open.

===============================  ==============  ==============  ==============
Figure                           engine-p1       engine-p2       engine-p3
===============================  ==============  ==============  ==============
lane abstract                    lane-p3         lane-p3         lane-p5
setup WNS at legal (ns)          -0.121          -0.079          -0.090
setup WNS placed (ns)            -0.087          0.007           -0.002
setup TNS placed (ns)            -0.110          0.000           -0.002
hold WNS, ideal clocks (ns)      -0.010          -0.008          -0.008
pins over 90 ps slew             not read        207             7 (185)
instances                        38,122          38,165          38,489
floorplan check                  507 passed      not run         507 passed
===============================  ==============  ==============  ==============

For engine-p3 the slew count is given with the flow's layer estimate and, in parentheses, with the default one. The instances include the lanes, the SRAMs and about 10,100 taps and end caps. The top's own logic fills 6.0 % of the L-shaped core less the lanes and SRAMs, because the lanes set the size of the box and the top region holds only 24,000 cells. Sign-off's measure, with the lanes and SRAMs, reads 61.7 %.

Global-route trial
------------------

The trial routes the placed engine globally on M2 to M7 with a layer adjustment of 0.25 and reads the top channel at a cut 10 um east of the inner corner (``scripts/cut_congestion.py``). The tracks are the gcells' capacity in the column at the cut over the channel's height, and the usage counts the adjustment and the power straps as the router does.

=====  =============  ======  =====  =========  ============
Layer  Nets crossing  Tracks  Usage  Usage (%)  Gcells full
=====  =============  ======  =====  =========  ============
M2     230            467     394    84         7
M4     137            380     232    61         0
M6     31             285     146    51         1
=====  =============  ======  =====  =========  ============

That is run engine-p3, whose route had no overflow on any layer after one extra iteration:

::

   M2             1907567        236053           12.37%             0 /  0 /  0
   M4             1842139        124712            6.77%             0 /  0 /  0
   M6             1174414         35109            2.99%             0 /  0 /  0
   Total         10298008        576087            5.59%             0 /  0 /  0

383 nets cross the cut, against about 370 in the estimate of the specification, and the three horizontal layers together are 68 % used (772 of 1,132 tracks). The router carries most of the crossing on M2, since the channel also holds the lane pipeline registers and their pins, and leaves M6 half free. Engine-p1 and engine-p2 read 378 nets and the same 68 % on this cut. The 18 um channel therefore holds the wires of the cut at this stage, with about 360 tracks to spare, most of them on M4 and M6. Design review finding 7 is answered for global routing. Detailed routing, the clock trunk and the hold buffers are still to come, and they take tracks from the same cut.

Not run: clock tree, hold repair, detailed routing and any check of the flat timing across the lane boundary. The engine's slack uses the lane's timing model from ideal clocks, so every engine figure is an estimate.
