Fed rails, buffered branches and ECO repeaters: engine-q2, engine-q3, engine-r12
================================================================================

Three runs are recorded here. engine-q2 is sign-off's own VSS drop script run again on a copy of engine-r11's final database with one strap drawn longer (development probe). engine-q3 is the tree stage run on engine-r11's placement with the branch buffer below (development probe, 4 threads). engine-r12 is the top rebuilt from its floorplan, at 12 threads, on the lane of the clean build of a579cf9 (lane-r11) and the top's synthesis from the same build, copied into an empty build folder; no stage of the lane or of the top's synthesis reads a file that changed after a579cf9, except the ECO stage (below). It is not a clean build.

The dead-end rail: engine-q2
----------------------------

engine-r11's VSS drop of 2.13 % stood on the top row's VSS rail under the notch's south edge (y = 166.86 um). The currents that sign-off's drop script wrote show that rail fed only at x = 351.78 um: the VSS M5 strap at x = 346.38 um, the first east of the row's west end at 342.36 um, stopped at y = 166.343 um and did not reach the rail, so 9.4 um of rail were fed from one end. The strap stopped because the south notch pin at x = 346.272 to 346.296 um stood 84 nm west of it, and the grid generator cut the strap where it passed the pin. The south pins step at 0.768 um and the M5 straps at 5.4 um, 24 nm apart per strap, and of the five VSS straps under the pin row only that one had a pin this close (the next ones stood 108 to 156 nm away and reached the rail).

engine-q2 drew the strap on a copy of engine-r11's final database up to y = 166.883 um, as the next strap is drawn, with the same via stack at y = 166.86 um, and ran sign-off's VSS script of engine-r11 on it unchanged otherwise (same instance powers and feed points, one thread): 0.84 % (5.87 mV) at the same node, against 2.13 %.

The fix is in the floorplan (20ed94a): the south pin row starts 1.968 um east of the inner corner instead of 2.016 um, so each pin stands at least 132 nm west of the VSS strap to its east. The grid stage now checks every row's M2 rail (flow/rail_feeds.tcl) and fails when any stretch of it lies farther than the strap pitch, 5.4 um, from a full via stack to M5. On engine-r11's grid it fails on that rail alone (9.534 um); on engine-r12's grid it passes, with every VSS strap under the pin row reaching the rail (farthest stretch 4.746 um on VDD and 4.938 um on VSS, both near the die's northwest corner).

The arm end's slew: engine-q3
-----------------------------

engine-r11's one clock pin over 60 ps was the input of ``core_clk_trim_61``, the trim buffer at lane 1's tap. Its net is the west arm's end net: one BUFx16f drives 84 um to each of the lane 0 and lane 1 taps, the top tap, and the first 60 um of the register branch, which left the trunk there, 206.8 um in all. Each branch now leaves the trunk through a buffer of its own at the trunk driver that it taps (90a5b0f, flow/clock_trunk_engine.tcl), so that its first span does not hang on the trunk net.

engine-q3 ran the tree stage with that change on engine-r11's placement. On placement parasitics the two trim inputs on the west arm's end net read 49.8 ps at SS, against 58.4 and 57.7 ps from engine-r11's own tree stage. The register branch left at the channel end and the gate branch at the west arm's first repeater; the trim added 324 buffers (150 before) and left 3 groups late against its target (15 before).

engine-r12
----------

The floorplan, grid and placement ran at 20ed94a from 18:52 UTC, the tree stage and the rest at 90a5b0f from 19:12, and the ECO at f506383 (below). The tree stage trimmed with 265 buffers (lanes at 457 to 468 ps against a target of 461 ps, 4 groups late, up to 494 ps) with both branches leaving at the west arm's first repeater, and read setup -76 ps and hold -44 ps on placement parasitics. Hold repair before the global route added 1,133 buffers (1,565 on engine-r11); the global route read setup +0.003 ns and hold -0.013 ns with no overflow, and after the trunk routes 22 trunk nets kept 55 wires below M6 (103.2 um). The detailed route ran 11,019, 1,534, 956, 16, 1, 1 and 0 violations in 55 minutes.

The ECO's first attempt read setup +38.0 ps, hold -20.2 ps and 4 pins over the slew limit on the extracted wires, and its driver sizing left two of them over: the port buffers of ``dec_data[35]`` and ``dec_data[37]`` at 103.4 and 91.6 ps at SS behind drivers sized up to BUFx24, at the end of 81 um of M3 down the channel between lanes 1 and 2 (engine-r11 had no pin over the limit). It was stopped in its route, and the ECO stage now puts a repeater half way between the driver and each input pin that sizing leaves over the limit (f506383, flow/eco.tcl and flow/eco_sizing.tcl, a BUFx8 driving that pin alone). The stage reran from the route database: 2 repeaters, 166 hold buffers for 125 endpoints (hold +10.1 ps after), 338 nets routed again with 570, 372, 371, 3 and 0 violations in 48.5 minutes. That change also reaches the lane's ECO stage, which reran at 4 threads and wrote the same database as lane-r11 (the same checksum), so the lane's final database, abstract and timing views stayed as they were.

``signoff run --record signoff/dq_engine.toml`` at f506383 read every measured item of ``dq_engine`` within its limit, and the verdict SIGNOFF FAIL on one item alone: the pending row for the top's drop, which nothing failed under any more. The drop reads 0.78 % on VSS (5.45 mV, inside lane 3) and 0.99 % on VDD (6.95 mV at a trim buffer near the die's northwest corner), against 1.5 %. Setup +0.0380 ns at SS, hold +0.0093 ns, 182.6 mW; routing, drc, lvs, electrical and the rest passed. The row was removed (bd60e40) and ``signoff run --record signoff/dq_engine.toml`` run again on the same build: SIGNOFF PASS for ``dq_engine`` with 29 checks, the same figures (setup +0.0380 ns, hold +0.0093 ns, drop 0.78 % on VSS and 0.99 % on VDD).

The lane's sign-off in the same make read SIGNOFF PASS for ``dq_lane`` with 28 checks.

The own checks on engine-r12, flat with lane-r11's netlists and parasitics:

=======================================  ============================  ============================
Check                                    engine-r11                    engine-r12
=======================================  ============================  ============================
flat setup at SS, hold at FF (func)      +15.3 ps, +7.7 ps             +15.3 ps, +8.2 ps
flat hold at FF (shift)                  +7.7 ps                       +8.2 ps
flat skew (SS, TT, FF, func)             76.1, 66.0, 61.7 ps           65.8, 57.6, 53.9 ps
flat insertion from core_clk (SS)        494.4 ps                      475.0 ps
worst clock pin slew (SS)                61.8 ps, 1 pin over 60 ps     53.5 ps, none over at any corner
top trunk segments below M6 over 2 um    40, worst 20.25 um on M5      40, worst 15.29 um on M5
lane trunk segments below M5 over 2 um   none                          none
=======================================  ============================  ============================

The worst clock pin is now the input of ``core_clk_trim_82``. The top's trunk class stays open with its best figure from engine-e8 (22 segments): on engine-r12 the two longest segments, 15.29 and 13.70 um on M5, lie on the register tap net ``core_clk_registers_0_0_0_1_net``, and the rest are 2.0 to 9.2 um, most of them on the tree builder's root nets.

The other own checks pass on engine-r12: the scan check at both levels (all 41,619 scan flops of the 20 chains hold, every clock gate, scan flop and lane takes scan_en, random scan inputs change no output in functional mode), the scan-port check, SLVT (lane 23.9 %, top 17.6 %, engine 23.3 % against 35 %), channels (8.016 and 18.108 um) and lane utilization (54.0 %). The four-state simulation passed at the start of the make. The make ended with the own-check target failed on the top's trunk wire check alone, and with the top's first sign-off failed on the stale pending row.

Figures of both levels from this build are in runs/signoff.csv, written by ``signoff run --record``. The picture runs/dq_engine_r12_units.png is engine-r12's routed top, drawn by scripts/engine_picture.py.
