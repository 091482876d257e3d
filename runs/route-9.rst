Lane trim buffers at the taps, wider trunk guides, and a clean build: lane-r9, engine-r9, engine-e9, lane-k3, engine-k1
========================================================================================================================

Five runs are recorded here. lane-r9 and engine-r9 are one ``make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of 1f22aae into an empty build folder; the top's ECO stage stopped there, and after the fix of 2dce34e (flow/eco.tcl, an input of the ECO stage alone) the same command in the same clone went on from that stage. Every stage before it has the same inputs at both commits, so the build stands for a clean build of 2dce34e. engine-e9 is engine-e8 (lane-r6's views, engine-e7's placement) rebuilt from its clock tree stage with the trim change of 1f22aae, up to its global route; its detailed route was stopped by the kernel for memory. lane-k3 is lane-k2's clock tree database (lane-r6's tree) routed again with the wider trunk guides of 9c67a88, up to its final database and the own lane checks. engine-k1 is engine-e9's clock tree database routed with the same guides; it reached its global route, and its detailed route was stopped by hand in its first pass to give the clean build the machine.

The lane trim buffer at the tap: engine-e9
------------------------------------------

On engine-e8 the trim buffers ahead of each lane tap stood at the arm end, so a BUFx12f drove the whole wire from the arm end to the tap, and the tap's input read 59.7 ps at SS against 60. The trim now places the buffer ahead of a lane tap at the tap (flow/clock_trunk_engine.tcl), so that the arm's driver keeps the long wire and the trim buffer drives a short one.

The tree stage is identical to engine-e8's up to the trim. A trim buffer at the tap adds its own delay only (13 to 14 ps on placement parasitics, against 10 to 15 ps with the wire in engine-e8), so the lanes rose from 445 to 458-459 ps against the target of 465 ps and stopped there, within half a step; engine-e8 went on to 470 ps. The trim added 141 buffers in four rounds (engine-e8: 168 in five). More groups stay later than the target: 19 (engine-e8: 14), the latest ``core_clk_registers_0_1_0_0_1_net`` at 511 ps on placement parasitics (engine-e8: 498 ps). A likely cause of the later groups, read from the trim's logic and not checked path by path: in engine-e8 the trim buffer at the arm end took the long wire to the tap off the arm's driver, which then drove the other groups on that arm faster, and at the tap it no longer does.

=====================================  ================  ================
Figure                                 engine-e8         engine-e9
=====================================  ================  ================
trim buffers                           168               141
lanes on placement parasitics          470 ps            458 to 459 ps
tree stage setup, hold                 -71.7, -44.5 ps   -84.4, -53.9 ps
hold buffers before the global route   1,623             1,417
global route setup, hold               -12.3, -7.2 ps    -25.0, -0.6 ps
=====================================  ================  ================

The worst setup path on the global routes is the same in both, from ``u_level_fifo``'s read synchronisers (launched at 513 ps, engine-e8 499 ps) to ``u_packet/level_free`` (captured at 397 ps); the detailed route of engine-e8 closed it (flat setup +16.0 ps at SS, inside the lanes). engine-e9's detailed route was stopped by the kernel for memory in its first pass while the clean build's lane stages and lane-k3's route ran beside it, and it was not run again; its clock figures after routing are therefore not known, and the clean build (engine-r9) is the first routed top with this change.

Wider trunk guides: lane-k3 and engine-k1
------------------------------------------

On lane-k2 four trunk segments below M5 were longer than the 2 um that the clock wire check allows for pin access, worst 3.34 um on M4 in ``core_clk_tap_2_3_2_net``. Its global route runs from a gate's clock pin at (98.1, 130.3) um east on M6 in the gcell row at y = 130.2 um; the M6 strap pair VSS/VDD covers y = 130.51 to 131.18 um there, so the wire with the trunk's double spacing found no free track inside the one-gcell guide, and the detailed router went to M4 beside it. The trunk guides on the clock layers now reach two gcells (1.14 um) to each side of the global route (flow/clock_trunk_route.tcl, ``CLOCK_GUIDE_PAD``); the guides below the clock layers, at the pins' via stacks, stay one gcell wide.

lane-k3 routed with 25,040, 4,405, 3,227, 228, 9 and 0 violations (lane-k2: 25,013 to 0 in eight passes), in 48 minutes at 8 threads beside the clean build. The own lane checks on its final database, flat at SS, TT and FF in both modes:

==============================================  ======================  ======================
Check                                           lane-k2                 lane-k3
==============================================  ======================  ======================
trunk segments below M5 over 2 um               4, worst 3.34 um (M4)   none, worst 1.91 um (M3)
trunk wire on M4                                171.3 um                153.7 um
flat setup at SS, hold at FF                    +11.5 ps, +6.2 ps       +15.4 ps, +8.2 ps
clock skew, insertion, worst clock pin (SS)     39.0, 228.3, 51.0 ps    40.3, 229.4, 51.8 ps
clock wire checks                               fail                    pass
==============================================  ======================  ======================

lane-k3 had no sign-off run and no scan check; its views were not written, and no top stands on it.

engine-k1 routed engine-e9's tree database with the same guides. Its global route equals engine-e9's (setup -25.0 ps, one trunk net, ``clknet_0_u_level_fifo/entry_clk[4]_6_4``, keeping 9.69 um below M6 after the trunk routes, FLW-51), since the guides change only what the detailed router gets. Its detailed route ran 33 minutes beside the clean build's, to 11,014 violations after the first pass (engine-r9's route: 10,734), and was then stopped, so the wider guides have no routed top yet.

Clean build: lane-r9 and engine-r9
----------------------------------

The build started at 00:59 UTC. The lane came out as lane-k2 (lane-r6's tree with the trunk routes): the same global route (setup -3.2 ps, 34 trunk wires below M5 before the trunk routes and none after), and ``dq_lane`` read SIGNOFF PASS with 28 checks, setup +0.011 ns at SS, hold +0.006 ns at FF, clock skew 34.4 ps, port skew 20.8 ps, clock slew 38.3 ps, IR 0.32 %, DRC deck 0, 38.2 mW. The own wire check on lane-r9 fails as on lane-k2 (4 segments, worst 3.34 um on M4); lane-r9 predates the wider guides.

At the top, the trim added 150 buffers and the lanes rose from 447 to 460-461 ps against a target of 467 ps; 11 groups stayed late, up to 502 ps (``u_lane_pipe/return_clk0_3_3``) on placement parasitics. The tree stage read setup -49.4 ps and hold -63.1 ps, hold repair before the global route added 1,692 cells, and the global route read setup +2.5 ps and hold -5.2 ps, with every trunk net on M6 and M7 after the trunk routes (no FLW-51). The detailed route ran 10,734, 1,586, 1,022, 21, 5, 4 and 4 violations and ended at its bound of six passes with 4 left: VSS against a net of ``u_lane_pipe`` on M3, ``lvl_data[9]`` twice on M2 against the obstructions at the notch's west edge (334.28, 171.86 um), and one M6 spacing on a clock net.

The ECO stage then stopped with FLW-72: it routes the nets that the route's violations name again from their guides, and VSS, the grid's net, has none. Since 2dce34e the stage keeps a supply net and routes the signal nets beside it again. The ECO then read setup +26.9 ps and hold -15.9 ps on the extracted routes, sized drivers until no pin broke the slew limit (2 before), added 119 hold buffers (hold +10.0 ps after, on its own timing) and routed 280 changed nets and the 3 signal nets of the violations again: 545, 349, 349, 3, 3, 2 and 2 violations, leaving 2 (FLW-69), both ``lvl_data[9]`` on M2 at the notch's west edge (334.28, 171.05 um). The top's final database and GDS were written at 06:02 UTC.

Own checks on engine-r9, flat with lane-r9's netlists and parasitics, as far as they ran before the session's stop (the own-check target runs them one after another; the rest had not run):

=======================================  ============================  ============================
Check                                    engine-e8 (before its ECO)    engine-r9 (after its ECO)
=======================================  ============================  ============================
flat setup at SS, hold at FF (func)      +16.0 ps, -17.6 ps            +11.5 ps, +6.2 ps
flat timing, every corner, both modes    passes at SS, TT, FF          passes
flat skew (SS, TT, FF, func)             68.4, 58.7, 54.1 ps           77.8, 66.1, 60.3 ps
flat insertion from core_clk (SS)        483.8 ps                      492.4 ps
clock pins over 60 ps (SS, TT, FF)       none (worst 59.7 ps)          20, 14, 9 (worst 77.5 ps)
top trunk segments below M6 over 2 um    22, worst 6.50 um on M5       36, worst 4.67 um on M4
lane trunk segments below M5 over 2 um   4 (lane-k2)                   4, worst 3.34 um (lane-r9)
=======================================  ============================  ============================

The engine-r9 figures come from the build's own-check target: flat timing at every corner in both modes, the clock tree check over the six sessions (the same pins fail in shift mode as in func mode) and the clock wire checks at both levels. The scan checks, the SLVT share, the channels and the lane utilization come after them in that target and had not been read when this record was written.

The clock skew and insertion are within their limits at every corner, and the lane tap inputs are no longer among the worst pins, but 20 clock pins at SS are over 60 ps (14 at TT, 9 at FF), all in the tree of the register group ``core_clk_registers_1_1_0_1_0_net``: the inputs of its split leaf copies (``clkbuf_3_*_0_core_clk_registers_1_1_0_1_0_net_part*``, worst 77.5 ps), their feed repeaters and the output of the group's tree root ``clkbuf_0_core_clk_registers_1_1_0_1_0_net`` (61.7 ps), which drives them. engine-e7 broke the limit at a copy of the same kind (77.5 ps in ``core_clk_registers_1_1_0_1_1_net``), and engine-e8, on engine-e7's placement, at none; the clean build places the top again on lane-r9's views. A likely cause, read from the names and not measured: the copies of this group stand far from the group's root, whose one BUFx12f drives all of them and their feed repeaters, so the split of far leaves (a repeater for a copy more than 40 um from its feed) does not reach this case. No fix was run.

The top's sign-off run (``signoff run --record signoff/dq_engine.toml``) started at 06:02 UTC. By 06:20 it had passed 25 checks: lock, size, placement, structure, design, equiv, parasitics, electrical, slack, corners, bench, crossings, constrained, clocks, sdc, exceptions, coverage (the bench of 80539f4, which no longer crashes), gatesim, grid, power, macros, rtl, mutants, lvs and ir. Routing then failed (5 of 6 items), on the 2 router violations that the ECO left, and drc was still running when this record was written; the session's stop ends it, so the top has no sign-off verdict from this build, and it cannot read SIGNOFF PASS.

Not run
-------

engine-e9 has no detailed route (stopped by the kernel), engine-k1 no detailed route (stopped by hand), and lane-k3 no sign-off, scan check or views. The top's sign-off on engine-r9 did not end, and the scan checks, the SLVT share, the channels and the lane utilization of engine-r9 were not read. No fix was run for the clock slew in ``core_clk_registers_1_1_0_1_0_net`` or for the 2 router violations of ``lvl_data[9]`` at the notch's west edge. The wider trunk guides (9c67a88) came after this build's route stages, so neither level of it has them.
