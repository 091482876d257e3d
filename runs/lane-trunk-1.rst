Lane clock trunk below M5, trial
================================

Run lane-k1 ran the lane's route stage again on lane-r5's tree database (``5_cts.odb``) at 3 threads with a trial change to the route stage, kept outside the repository until a full build of both levels can take it, and then detailed-routed the result. The project's clock wire check then read the routed database.

Cause
-----

The global router gives a clock net the clock layers (M5 and M6 in the lane) only as a preference. ``is_register_clock`` reads 0 on the ICGx5 CLK pins and 1 on the register and SRAM clock pins, and none of the lane's 102 trunk nets drives a register clock pin, so every trunk net is routed as a clock net. Even so, 6 of the 77 tap nets came out of global routing with 34 wires on M4 (54.7 um, the longest 8.55 um in ``core_clk_tap_3_1_0_net``), and the detailed router followed those guides. Routed again without congestion iterations, those nets stayed on M5 and M6 but the lane overflowed in 117 places. Routed alone with M5 and M6 as their only layers, the trunk nets met no overflow.

Trial
-----

After the setup repair on the global routes, the stage routes the trunk nets again on their own (``set_nets_to_route``, M5 and M6 only), puts their routes into the full route's segments, reads them back with ``read_global_route_segments``, which checks connectivity and pin cover, and redraws their guides. It stops with FLW-51 if a trunk wire is still below M5. With the routes left as they were, that check stopped the trial with "6 trunk nets keep wires below M5". Lifting each M4 wire to M6 in place was tried first and dropped, since 34 gcells that the lifted wires cross had no M6 capacity left.

Results
-------

Global-route figures are OpenROAD's own on global-route parasitics at SS, and the wire figures come from the project's clock wire check on the detailed route.

=======================================  =====================  =====================
Figure                                   lane-r5 routes         lane-k1
=======================================  =====================  =====================
trunk wires below M5, global route       34 in 6 nets, 54.7 um  0
global-route overflow                    0                      0
clock insertion, skew (global route)     250.9 ps, 38.3 ps      250.4 ps, 37.9 ps
setup WNS, global route after repair     -2.6 ps                -3.2 ps
hold WNS, global route                   +7.1 ps                +7.4 ps
detailed route violations                0                      0
trunk segments below M5 over 2 um        12, worst 8.66 um      4, worst 3.34 um
trunk wire on M4                         223.7 um               171.3 um
=======================================  =====================  =====================

The four segments left (``core_clk_tap_2_3_2_net`` 3.34 um, ``core_clk_tap_0_2_3_net`` 3.14 um, ``core_clk_tap_1_0_0_net`` 2.63 um, ``core_clk_tap_2_2_0_net`` 2.03 um) lie outside every M4 guide of their nets. The detailed router drew them itself, between gate pins a few micrometres apart or beside an M5 supply strap pair, so the trial does not reach them and the check still fails. Timing on extracted parasitics was not measured, and the trial was not run on the top, whose trunk guides showed nothing below M6 beyond the pin stacks on engine-e6.
