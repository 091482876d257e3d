A clean build, the top's clock trim and the trunk routes: engine-r8, engine-e8, lane-k2
=====================================================================================

Three runs are recorded here. lane-r8 and engine-r8 are one ``make -k -j2 signoff`` from a clean clone of 93883b8 into an empty build folder, at 8 threads. engine-e8 is the top placed on lane-r6's views (engine-e7's placement, whose stamps matched) and rebuilt from its clock tree stage with the clock changes of this record, up to its detailed route and an extraction of it; it was not run through its ECO stage or sign-off. lane-k2 is lane-r6's clock tree database routed again with the trunk routes of this record, up to its final database and own checks.

Clean build of 93883b8: lane-r8 and engine-r8
---------------------------------------------

The build ran with ``-j2``, so that the lane's sign-off and the top's synthesis overlap the other level's stages; the first start of the same build without ``-j2`` was stopped after 11 minutes for that reason. The lane, its views and the top came out identical to lane-r6 and engine-e7: every sign-off figure of both levels in the build's reports equals theirs (setup +0.016 and +0.017 ns at SS, hold +0.008 and +0.009 ns at FF, clock skew 34.9 and 119.1 ps, IR 0.32 and 0.87 %, power 38.2 and 182.0 mW), the top's detailed route and ECO went through the same violation counts (10,229, 1,485, 923, 7, 1, 1 and 0, then 389, 309, 319, 2 and 0), and the own checks gave the same figures (flat timing +16.0 ps setup at SS and +7.7 ps hold at FF, flat skew 128.7 ps at SS, one clock pin at 77.5 ps, 47 and 12 trunk segments below the trunk layers; the scan check, the SLVT share, the channels, the lane utilization and the four-state run pass). The build took 4 hours 28 minutes, from 19:53 to 00:21 UTC.

``dq_lane`` read SIGNOFF PASS with 28 checks. ``dq_engine`` read SIGNOFF FAIL with 28 checks passed and one failed: coverage, whose workload run of the bench stopped with ``Null pointer dereferenced`` at the level monitor's test ``level_next != null && (old_traffic_closed || level_next.accept_cycle[0] >= 0)``. The C++ that Verilator generated for that coverage build evaluates the test with a bitwise and and or (``&`` and ``|``), so the member access runs when the handle is null; the coverage build of engine-e7's sign-off, from the same sources in another folder, kept the logical operators (``||``) and passed. The failing binary failed with seeds 1 to 7 and engine-e7's passed with seeds 1 to 4, so the difference lies in the generated code and not in the random start values; a build of the same sources in a third folder passed too. The bench now puts each null guard in an if of its own (in ``check_decision``, ``watch_latency``, ``core_drive`` and ``level_beat``), and its coverage run in the folder of the failing build passes (see below).

engine-e8: the top's clock groups trimmed
-----------------------------------------

On engine-e7 the flat skew of 128.7 ps at SS ran between two kinds of top group, read from the flat clock data by the leaf net that the trunk script hands to the tree builder:

- a clock gate copy with one to three registers gets no buffer below it, and its registers arrived at 355 to 359 ps, against 384 to 442 ps for gates with a tree;
- the two register taps that also held an SRAM were split by the tree builder into an SRAM tree and a register tree behind a buffer of its own (``clkbuf_regs_0_``), a level deeper: their registers arrived at 455 to 484 ps, against 397 to 447 ps for the other taps;
- the lanes' registers arrived at 402 to 446 ps.

The changes (flow/clock_trunk_engine.tcl, flow/cts.tcl):

- each top SRAM gets a leaf buffer of its own at its clock pin, beside the register tap nearest to it, so that no tap holds an SRAM;
- after the tree, a trim adds one BUFx12f at the root of each group (register tap, gate copy or SRAM leaf) whose sinks arrive on average more than half a buffer (7.5 ps) before a target, round by round on placement parasitics, and does the same ahead of each lane's tap. The target is the lanes' mean before the trim (the lane pin plus 1.15 times the mean of the view's clock-tree path) plus 20 ps. On engine-e7's tree database the top's taps read 28 to 48 ps later on placement parasitics than in flat timing after routing, and the lanes' registers 17 ps later, which the offset allows for;
- a copy of a split leaf buffer that stands more than 40 um from the buffer feeding it gets a repeater half way.

The trim added 168 buffers in five rounds (63, 58, 38, 7 and 2) and two ahead of each lane tap, which moved the lanes from 445 to 470 ps on placement parasitics against the target of 465 ps. Fourteen groups stayed late against the target (up to 498 ps, ``core_clk_registers_0_1_0_0_1_net``, whose tap lies at the end of a long branch of the register tree). The tree stage read setup -71.7 ps and hold -44.5 ps on placement parasitics (engine-e7: -90.0 and -85.8 ps), and hold repair before the global route added 1,623 cells (engine-e7: 2,243).

The global route read setup -12.3 ps after its repair (engine-e7: -25.3 ps). The detailed route went through 10,624, 1,420, 913, 20 and 0 violations, ending after its fifth pass, 88 minutes at 6 threads beside engine-r8's route. A first start of that route, and later the ECO stage, were stopped by the kernel for memory while engine-r8's route, ECO or sign-off and lane-k2 ran beside them; the ECO was not run again for time. The final stage was run from the detailed route's database (``FINAL_SOURCE=5_2_route``, in a folder of its own) to give the own checks a netlist and extracted parasitics.

Own checks on engine-e8, flat with lane-r6's netlists and parasitics, before any ECO:

=======================================  ============================  ============================
Check                                    engine-e7 (and engine-r8)     engine-e8
=======================================  ============================  ============================
flat skew (SS, TT, FF)                   128.7, 104.3, 92.7 ps         68.4, 58.7, 54.1 ps
flat insertion from core_clk (SS)        484.1 ps                      483.8 ps
worst clock pin slew (SS)                77.5 ps (split leaf copy)     59.7 ps (``u_lane1_clock_tap/A``)
clock checks                             fail                          pass at SS, TT and FF
top trunk segments below M6 over 2 um    47, worst 11.22 um on M4      22, worst 6.50 um on M5
flat setup at SS, hold at FF             +16.0 ps, +7.7 ps             +16.0 ps, -17.6 ps
=======================================  ============================  ============================

At SS the earliest register is ``u_compare/pending_discard[43]_reg`` (415.4 ps) and the latest ``u_lane1/u_context/current_q[222]_reg`` (483.8 ps): the lanes now form the late end (428 to 484 ps), and the top's units lie between 415 and 470 ps. The worst clock pin is the input of lane 1's tap, 0.3 ps within the limit: the trim buffers ahead of the lane taps stand at the arm end, so a BUFx12f now drives the wire from the arm end to the tap that a BUFx16f drove before. Placing those buffers at the taps is the next change; it was not run.

The hold miss at FF (-17.6 ps, 568.2 ps of TNS, worst at the inputs of ``u_level_buffer/u_lvl0`` from ``u_level_buffer/write_levels[53]_reg``) is on the detailed route's database before the ECO, whose hold repair within the route margin cleared -7.0 ps at the same SRAM inputs on engine-e7; it was not run here, so the miss stands for engine-e8.

Trunk routes: lane-k2 and engine-e8
-----------------------------------

The route stage now routes the trunk nets (every clock net that drives a buffer, a gate or a lane) a second time on their own with the clock layers as the only routing layers, and splices these routes and their guides into the full route (flow/clock_trunk_route.tcl, first tried on lane-r5 as lane-k1, runs/lane-trunk-1.rst). On lane-k2 the global route had put 34 wires (54.7 um) of 6 trunk nets below M5, and none after the trunk routes; the detailed route ended with no violation, and the own wire check found 4 trunk segments below M5 over 2 um, worst 3.34 um on M4 (lane-r6: 12, worst 8.66 um), drawn by the detailed router at pin access outside the guides. Flat timing of lane-k2 passes at every corner and mode (setup +11.5 ps at SS, hold +6.2 ps at FF), and its clock checks pass (skew 39.0 ps at SS, insertion 228.3 ps, worst clock pin 51.0 ps). Its sign-off read SIGNOFF PASS for ``dq_lane`` with 29 checks: setup +0.011 ns at SS, hold +0.006 ns at FF, clock skew 34.4 ps, port skew 20.8 ps, clock slew 38.3 ps, IR 0.32 %, DRC deck 0. A first sign-off run beside the other runs was stopped by the kernel for memory and was run again alone. lane-k2 ran with the first version of the trunk-route script, which stopped where the committed one lists a net that keeps low wires; the lane had none, so both versions route it alike.

At the top, 11 of 446 trunk nets had 45 wires (186.4 um) below M6 after the global route, and one after the trunk routes: ``clknet_0_u_level_fifo/entry_clk[1]``, the tree net of a level FIFO entry gate beside the inner corner, with 14 wires (35.9 um) on M4 and M5. The stage now lists such a net (FLW-51) instead of stopping, which it did on the first run of engine-e8's route stage. After the detailed route, 22 segments over 2 um remain below M6, 4 of them in that net (worst 6.50 um on M5) and the rest 2 to 3 um at the pins of tree buffers.

Not run
-------

engine-e8 has no ECO, no sign-off run, no scan check and no layout picture, and it stands on lane-r6's views, not on lane-k2's views. lane-k2 has no scan check and no layout picture. A clean build of the commit that holds these changes has not been run.
