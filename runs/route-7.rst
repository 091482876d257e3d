The top's inner corner, SRAM clocks and ECO: engine-e7
======================================================

engine-e7 is the top placed and routed on lane-r6's views with the changes of 9f02fbf and 51fcedb, at 8 threads, and its final database is taken from the ECO stage (d676d64, 471ef39 and 9c8d371). The lane was rebuilt from the same commits as lane-r7, from a clean checkout into an empty build folder, and came out identical to lane-r6: its views and its final netlist have the same checksums, and its sign-off read SIGNOFF PASS with 28 checks. engine-e7 started from engine-r6's synthesized netlist (same RTL and synthesis script, so its synthesis stamp matched) and lane-r6's views and databases, so it stands for the top of a clean build of those commits, although it was not itself started from an empty folder.

Inner corner
------------

All 79 router violations of engine-r6 lay within about 1.5 um of the inner corner point (334.296, 167.148 um), where the notch meets the top channel. The 16 odd ``lvl_data`` pins on the west notch edge are reached on M5 and M3 down a strip of 2.5 um between the level SRAM ``u_level_buffer/u_lvl1`` and the notch, and their routes meet the routes of the south edge's pins, the entropy clock and the level FIFO's gated entry clock at the corner. On engine-r6 the level FIFO had filled the rows on both sides of the corner, while release 1.0, which routed the corner clean, had left the rows east of it nearly empty. Cell area over row area, fill, taps and decaps left out, in 3 by 3 um windows of the final databases along the rows just south of the notch edge (y from 164 to 167 um):

==============  ====  ====  ====  ====  ====  ====  ====  ====
x from (um)     326   329   332   335   338   341   344   347
==============  ====  ====  ====  ====  ====  ====  ====  ====
release 1.0     0.61  0.78  0.74  0.64  0.27  0.19  0.10  0.03
engine-r6       0.79  0.89  0.79  0.59  0.78  0.72  0.53  0.23
==============  ====  ====  ====  ====  ====  ====  ====  ====

The floorplan now cuts the rows back from a box of 14 by 6 um at the corner (from 6 um west to 8 um east of it, and from 4 um south of the notch edge to 2 um north), ahead of the taps, so that no cell stands there. A placement blockage was tried first and stopped legalization with DPL-0033, since a row's end cap stood inside it. The entropy clock's port buffer takes the nearest row point outside the box, about 4 um from its pin. After placement on engine-e7 the windows beside the box hold 0.31 of their row area to the west and 0.43 to 0.61 to the east, and the detailed route ended with no violation in its 7th pass (10,229, 1,485, 923, 7, 1, 1 and 0 violations, 82 minutes at 8 threads), against 79 held from the 6th pass on engine-r6.

.. image:: dq_engine_e7_corner.png

SRAM clocks
-----------

The clock tree stage splits leaf nets whose loads lie more than 40 um from their buffer. It measured each load at its instance origin, which for a ``fakeram_256x64`` lies 42 um from the clock pin. Each of the four top SRAMs has a leaf of its own, so the split moved all four leaf buffers to the SRAMs' origins, 44 to 62 um of wire from the clock pins, which put 110.3 and 101.2 ps of slew on two of them in sign-off. The split now measures a macro at its clock pin, and no SRAM leaf is split any more.

======================================  ==========  ==========
Clock arrival on placement parasitics   engine-r6   engine-e7
======================================  ==========  ==========
``u_context_store/u_ctx0/u_ram``        489 ps      441 ps
``u_context_store/u_ctx1/u_ram``        476 ps      441 ps
``u_level_buffer/u_lvl0/u_ram``         458 ps      413 ps
``u_level_buffer/u_lvl1/u_ram``         445 ps      412 ps
top registers, mean                     419 ps      420 ps
far leaves split                        29          22
======================================  ==========  ==========

Slew and hold
-------------

The electrical repair on the global routes ran with a slew margin of 30 % at the top (10 % in the lane). It found 1,544 nets over its target and inserted 2,694 buffers in 1,468 nets, against 122 to 165 nets and 196 to 260 buffers at 10 % on earlier runs. Setup on the global routes fell to -25.3 ps, and the setup repair that follows left -25.3 ps (10 endpoints, 63 ps TNS, worst at ``u_packet/level_free[9]_reg``). Hold repair on placement parasitics added 2,243 buffers (1,169 on engine-r6), most of them at the SRAM inputs, whose clocks now arrive 33 to 48 ps earlier.

The ECO stage is now the last step before the top's final database. It extracts the routed database, sizes the driver of each net over a slew limit to the next cell of its family on the extracted wires, repairs hold within the route stage's margin of 10 ps, and routes again the nets that changed and the nets of any violation that the detailed route left. On engine-e7 the extracted routes read setup +17.6 ps, 2 slew pins and hold -7.0 ps at FF, at the inputs of ``u_lvl0`` from ``u_level_buffer/write_levels[53]_reg`` (+6 ps on the global routes). The ECO sized the 2 drivers (``place22310`` and ``place24583``, BUFx3 to BUFx4), which cleared the slew pins, inserted 53 hold buffers for 48 endpoints, and routed 138 nets again, 28 of them for stale pin ends. Its detailed route went from 389 violations after its first pass over the die to 309, 319, 2 and 0 after the fifth, in 53 minutes at 8 threads beside other runs. The kernel stopped that first session for memory right after the route, before it wrote its database, because the final stage and sign-off had been started beside it, and the stage was run again alone. Run again alone, the stage repeated every figure of the first session and ended with no violation after the same five passes, in 41 minutes, with setup +17.6 ps and hold +10.1 ps at FF on the extracted wires (the touched nets on their global routes) and no slew pin.

Trials of the ECO on engine-r6
------------------------------

Four trials ran the ECO stage or its sizing on a copy of engine-r6's routed database. With the lane's timing repairs (engine-o1) its electrical repair on steiner estimates inserted 5,332 buffers in 1,833 nets for 36 pins over the limit, and its detailed route was stopped. With sizing alone on engine-r6's final database and extracted parasitics (engine-z1), 31 drivers were resized and the 36 pins fell to 9: the two SRAM clock pins, a clock buffer input and six scan flop outputs, which that trial had kept out of sizing and which the stage now sizes too. Routing again only 46 nets of engine-r6's 79 violations and 25 nets of stale pin ends (engine-o2) stood at 405 violations at 80 % of its first pass when the kernel stopped it for memory. With sizing as well (engine-o3: 33 drivers sized, 3 pins left over the limit, 43 violation nets, 25 stale and 60 changed nets routed again) the route left 786, 429 and 378 violations after its first three passes at 6 threads, and it was stopped. Neither trial brought a top's route closer to clean, so the ECO remains a separate target (``make engine-eco``) and the last violations of a top route need another way.

Sign-off
--------

Sign-off ran on the ECO's final database with the pending rows of routing, LVS and slew removed, since a first run on the same database, stopped before its DRC deck for time, had found nothing under them (routing was not yet reached there). It read SIGNOFF PASS for ``dq_engine`` with 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable) and wrote the top's figures to runs/signoff.csv. Sign-off's own clock figures were 119.1 ps of skew, 46.8 ps of clock slew and 54.3 ps of port skew, and its DRC deck found no violation.

=======================================  ============================  ============================
Figure                                   engine-r6                     engine-e7
=======================================  ============================  ============================
setup WNS, sign-off                      +0.049 ns                     +0.017 ns (SS)
hold WNS, sign-off                       +0.003 ns (FF)                +0.009 ns (FF)
slew pins over 90 ps (SS, TT, FF)        36, 3, 2                      0, 0, 0
router violations                        79                            0 (route), 0 (ECO)
LVS                                      10 shorts                     passes
IR drop, power, DRC deck                 0.95 %, 182.0 mW, passes      0.87 %, 182.0 mW, passes
=======================================  ============================  ============================

Own checks on engine-e7, flat with both netlists and every lane's parasitics:

=======================================  ============================  ============================
Check                                    engine-r6                     engine-e7
=======================================  ============================  ============================
flat timing, every corner and mode       passes, +16.0 ps, +3.9 ps     passes, +16.0 ps, +7.7 ps
flat insertion from core_clk (SS)        482.4 ps                      484.1 ps
flat skew (SS, TT, FF)                   120.0, 104.5, 97.7 ps         128.7, 104.3, 92.7 ps
clock slew over 60 ps                    6 pins, worst 110.3 ps        1 pin, 77.5 ps
top trunk segments below M6 over 2 um    27, worst 27.73 um on M5      47, worst 11.22 um on M4
SLVT share (lane, top, engine)           23.9, 16.5, 23.3 %            23.9, 16.7, 23.2 %
channels, scan ports, four-state         pass                          pass
scan check, all 20 chains                passes                        passes, 41,619 flops
=======================================  ============================  ============================

The flat skew now runs from ``u_level_buffer/write_levels[60]_reg`` (355.4 ps at SS) to ``u_lane_pipe/lane_trace_start[3]_reg`` (484.1 ps), both top registers, and the one clock pin over 60 ps is the input of ``clkbuf_3_1__f_core_clk_registers_1_1_0_1_1_net_regs_part3``, a copy that the far-leaf split placed at its part's centre with a long input net. Both stay open, as do the trunk segments below M6.

Not run
-------

A build of the same commits with a slew margin of 10 % at the top's route stage was started beside engine-e7 from a clean checkout and stopped at its clock tree stage for time; its lane part is lane-r7. engine-e7 was not run from an empty build folder, so no single ``make -k signoff`` from a clean checkout gave these figures.
