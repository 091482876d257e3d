Chimbote-DQ
===========

Chimbote-DQ is the dependent-quantization trellis engine of a 4K60 VVC encoder, in ASAP7 at 800 MHz at the long-life grade. It takes the transform coefficients of up to four transform candidates of one transform unit, runs the four-state trellis over quantizers Q0 and Q1 in one lane per candidate at one coefficient per cycle, and returns the winning candidate on the decision port and its levels on a level stream in the entropy coder's clock domain. The top, `dq_engine`, holds four hardened lane partitions (`dq_lane`) and four of the 20 `fakeram_256x64` SRAMs.

![routed engine of engine-r13, by lane and top unit, with SRAMs, lanes and the clock trunk outlined](runs/dq_engine_r13_units.png)

Both levels are signed off on one clean build. A clean clone of 97dba28, built by `make -k signoff` into an empty build folder (lane-r13 and engine-r13, runs/route-13.rst), gave SIGNOFF PASS for `dq_lane` with 28 checks (setup +0.015 ns at SS in the add-compare-select loop, hold +0.008 ns at FF) and for `dq_engine` with 29 checks (setup +0.038 ns at SS, hold +0.009 ns at FF, static drop 0.99 % on VDD and 0.78 % on VSS, 182.6 mW). Every own check of that build passes but one: flat timing at SS, TT and FF in both modes (setup +15.3 ps at SS, hold +8.2 ps at FF), the flat insertion (475.0 ps) and skew (65.8 ps at SS), clock slew at every clock pin at every corner (worst 53.5 ps), the lane's trunk wires, scan shift through all 20 chains at both levels, the scan ports, SLVT, channels, lane utilization and the four-state simulation. The one that fails is the top's trunk wire check: 40 clock trunk segments below M6 are longer than the 2 um of pin access (worst 15.29 um on M5). Three attempts did not close that class, and it stays open in signoff/pending with its best figure, 22 segments on engine-e8. The paragraphs below give the builds that led there.

The lane is signed off. A clean build of both levels from commit 8394032 (runs/route-6.rst) gave SIGNOFF PASS for `dq_lane` on lane-r6, with setup +0.016 ns at SS in the add-compare-select loop and hold +0.008 ns at FF, and the lane rebuilt from a clean checkout of 9f02fbf (lane-r7) came out identical, with the same sign-off figures. The top, `dq_engine`, was not signed off on engine-r6, which missed on 79 router violations and 10 LVS shorts at the inner corner of the L and on slew at two SRAM clock pins. On engine-e7 (runs/route-7.rst) the rows at the inner corner are cut back and the SRAM leaves are clocked at their pins, and the detailed route ended with no violation. The ECO stage, now the last step before the top's final database, then sized 2 drivers over the slew limit, added 53 hold buffers where the extracted routes read hold -7.0 ps at FF, and routed the changed nets again. Sign-off of engine-e7 read SIGNOFF PASS for `dq_engine`, with 29 checks passed: setup +0.017 ns at SS, hold +0.009 ns at FF, no slew pin over its limit, no router violation, LVS and the DRC deck clean, and IR 0.87 %. The project's own clock checks still miss at the top on engine-e7 (flat skew 128.7 ps at SS, one clock pin at 77.5 ps, trunk segments below M6).

A clean build of commit 93883b8 (`make -k -j2 signoff` from a clean clone into an empty build folder, lane-r8 and engine-r8, runs/route-8.rst) repeated lane-r6 and engine-e7 figure for figure. `dq_lane` read SIGNOFF PASS; `dq_engine` read SIGNOFF FAIL on one check, coverage, because the C++ that Verilator generated for that coverage build of the bench evaluated a null-guarded handle test with bitwise operators and stopped on a null handle. The bench now guards each handle with an if of its own. The top's clock tree then changed (engine-e8, runs/route-8.rst): each top SRAM has its own leaf buffer, and a trim after the tree adds buffers to the groups and lane taps that arrive early. On engine-e8's detailed route, before its ECO, the flat skew is 68.4 ps at SS, 58.7 at TT and 54.1 at FF, every clock pin is within 60 ps (worst 59.7 ps) and the clock checks pass; the top has 22 trunk segments below M6 over 2 um (47 before) and the lane 4 (12 before) with the trunk nets routed again on their own; that lane (lane-k2) read SIGNOFF PASS with 29 checks. engine-e8 was not run through its ECO or sign-off, and no clean build of these changes has run yet.

A clean build of these changes (lane-r9 and engine-r9, runs/route-9.rst: a clean clone of 1f22aae, whose top ECO stage stopped on a supply net named in the route's violations, and went on from that stage at 2dce34e, which keeps such a net) gave SIGNOFF PASS for `dq_lane` again (setup +0.011 ns, hold +0.006 ns, as lane-k2). The top's detailed route and ECO left 2 router violations, both on `lvl_data[9]` on M2 at the notch's west edge, and the top's own flat checks read skew 77.8 ps and insertion 492.4 ps at SS, within their limits, but 20 clock pins over 60 ps at SS in one register group's split leaf copies (worst 77.5 ps) and 36 trunk segments below M6 over 2 um. The top's sign-off run passed 28 checks, slack and drc among them, and failed routing alone, on those 2 violations (its drc result was read from its log after the record was written, runs/route-10.rst). On lane-r6's tree, trunk guides two gcells wider on the clock layers (9c67a88, lane-k3) leave no lane trunk segment below M5 over 2 um and keep every own lane check passing; the clean build of 8077e1f below has them.

A clean build of 8077e1f (lane-r10 and engine-r10, runs/route-10.rst) followed. Its tree stage pools the leaves that share an input net with a far leaf and parts their loads together, so a group's root no longer drives a copy for every part of every leaf. At the top, no clock pin is over 60 ps at SS, TT or FF any more (worst 58.5 ps at SS, from the own check's pin tables) and the flat skew is 73.4 ps at SS; flat timing passes at every corner and mode but one (setup +15.4 ps at SS), and at FF in shift mode hold reads -1.4 ps on input-port paths into `u_packet`, and 38 trunk segments below M6 are over 2 um. `dq_engine` read SIGNOFF FAIL on routing, with 6 router violations left at the notch edges (`lvl_data[9]` on M2 at the west edge, a net of `u_level_fifo` on M5 at the south edge), and on hold at FF, -0.0034 ns on 3 input-port paths into `u_packet`. `dq_lane` read SIGNOFF FAIL on electrical: the route with the wider trunk guides left 6 scan-enable pins at 91.1 ps against the 90 ps slew limit. The lane's final database now comes from its ECO stage (276ab7b), and lane-r10's route through it (lane-e4) read SIGNOFF PASS with 29 checks; no clean build has that change yet.

A clean build of a579cf9 (lane-r11 and engine-r11, runs/route-11.rst) followed, with two changes at the top. The layers whose tracks run along a notch edge are obstructed in a band of 0.1 um beside it (573f1d4), and the top's detailed route and ECO ended with no router violation. The ECO reads the extracted wires ahead of the SDC (a579cf9), since the port budgets take their reference register from the timing at the time the SDC is read: read before the wires, that register stood 21.5 ps after the mean at FF, and the ECO's hold repair left the input ports 3.4 ps short at sign-off (engine-q1). `dq_lane` read SIGNOFF PASS on a clean build with its ECO in the chain (setup +0.015 ns, hold +0.008 ns, 28 checks). `dq_engine` read SIGNOFF FAIL on one check, ir: the static drop on VSS is 2.13 % against 1.5 %, on the top row's rail under the notch's south edge, which is fed from one end only and now holds the scripted trunk's two gate-branch buffers (engine-r10: 1.39 % at the same node). Slack, routing, drc, lvs, levels and the rest passed (setup +0.036 ns at SS, hold +0.008 ns at FF). Flat timing passes at every corner and mode (hold +7.7 ps at FF), flat skew is 76.1 ps at SS and insertion 494.4 ps, one trim buffer's clock input reads 61.8 ps at SS against 60 ps, and 40 trunk segments below M6 are over 2 um (worst 20.25 um on M5 in a tree-builder root net beside the level SRAMs). The scan check at both levels, the scan-port, SLVT (engine 23.2 %), channel and utilization (54.0 %) checks and the four-state simulation pass.

The top was then rebuilt from its floorplan on lane-r11 (engine-r12, runs/route-12.rst) with three changes. The drop of engine-r11 had a cause beyond the cut-back row: the VSS M5 strap nearest that rail's west end stopped short of it, because a south notch pin stood 84 nm beside the strap, and the rail was fed from 9.4 um away; the south pin row now starts 48 nm further west, so every strap under it reaches the rail, and the grid stage fails on any stretch of a rail farther than the strap pitch from a via stack to M5 (20ed94a). Each branch of the top's clock tree leaves the trunk through a buffer of its own, so that the branch no longer loads the arm end that drives two lane taps (90a5b0f). The ECO puts a repeater half way along a wire that driver sizing leaves over the slew limit, which two 81 um port wires on M3 needed on this build (f506383). `dq_engine` read SIGNOFF PASS with 29 checks: VSS drop 0.78 % and VDD 0.99 %, setup +0.038 ns at SS, hold +0.009 ns at FF, no router violation, 182.6 mW. The first sign-off run of engine-r12 read every measured item within its limit and failed only on the pending row for the drop, which was then removed. Flat timing passes at every corner and mode (setup +15.3 ps at SS, hold +8.2 ps at FF), the flat skew is 65.8 ps at SS and the insertion 475.0 ps, and no clock pin is over 60 ps at any corner (worst 53.5 ps); the top's trunk check still fails (40 segments below M6 over 2 um, worst 15.29 um). `dq_lane` read SIGNOFF PASS again in the same make. engine-r12 is not a clean build: the lane and the top's synthesis were copied from the clean build of a579cf9, whose stages the later commits leave unchanged except the lane's ECO stage, which ran again and wrote the same database.

Release 1.0 is commit 9be0e75. It was built from a clean clone with `make -k signoff` and judged by `signoff run --release` at both levels (runs/release-1.0.rst), and it is not signed off. Rows of the table below that name no other run come from that build.

RTL freeze
----------

The RTL is frozen at commit 2203121 (the registered FIFO clear request). From there on, an RTL change needs a reason from a report, a review or a failing test, stated in its commit message: the decision register drives the unit queue (72d2adb, from the rtl check) the traceback registers its SRAM word before the walk (a234b8e, from the lane's worst setup path), and the add-compare-select decides its compares from carry-save operands (6b0514a, from the lane's setup miss in its loop). CI judges coverage from the freeze on.

Since release 1.0
-----------------

Builds after the release moved these figures. lane-r6 and engine-r6 are one clean build of both levels (runs/route-6.rst), and the other runs are named with their records.

| Figure | Release 1.0 | After | Run and record |
| --- | --- | --- | --- |
| lane sign-off | FAIL (release), OPEN (record) | SIGNOFF PASS, 28 checks | lane-r6, runs/route-6.rst |
| lane setup slack (sign-off) | -0.117 ns, 3,139 endpoints | +0.016 ns | lane-r6 |
| lane hold slack (sign-off) | +0.006 ns | +0.008 ns at FF | lane-r6 |
| lane data slew (sign-off) | 126 pins, worst 377.5 ps | none over 90 ps | lane-r6 |
| lane clock skew, clock slew (sign-off) | 37.5 ps, 59.4 ps | 34.9 ps, 37.8 ps | lane-r6 |
| lane setup on the global routes, with repair there | -0.147 ns | -0.003 ns | lane-r6 |
| lane trunk segments below M5 over 2 um | 17, worst 4.39 um | 12, worst 8.66 um (4, worst 3.34 um in a trial) | lane-r6, lane-k1 in runs/lane-trunk-1.rst |
| lane ECO stage on a routed lane | stopped on DRT-1231 | routed clean, -0.024 to -0.0006 ns | lane-e3, runs/lane-eco-2.rst |
| top setup on the global routes | -0.098 ns (engine-e4) | -0.000 ns | engine-e5, runs/engine-route-4.rst |
| top hold on the global routes | | +0.009 ns | engine-e5 |
| top setup and hold on the global routes, on lane-r6's views | | +0.003 ns, +0.009 ns | engine-r6 |
| worst top clock slew, release tree on placement parasitics | 110.8 ps | 37.3 ps with the far leaves split | runs/engine-route-4.rst |
| top sign-off | FAIL (record and release) | SIGNOFF PASS, 29 checks | engine-e7, runs/route-7.rst |
| top router violations | 2 (M7, beside core_clk); 79 on engine-r6 | 0 after the detailed route, with the rows cut back at the inner corner (engine-e7); 6 at the notch edges after the ECO (engine-r10); 0 after the detailed route and the ECO with the notch bands (engine-r11) | engine-e7, runs/route-7.rst; engine-r10, engine-r11, runs/route-11.rst |
| top SRAM clock arrival on placement parasitics, against the top's registers | 445 to 489 ps against 419 ps (engine-r6) | 412 to 441 ps against 420 ps | engine-e7 |
| top data slew on the extracted routes, before the ECO | 36 pins over 90 ps in sign-off (engine-r6) | 2 pins, both cleared by driver sizing in the ECO (engine-e7); 4 pins, 2 cleared by sizing and 2 by a repeater half way along their 81 um wires (engine-r12) | engine-e7, engine-r12 |
| top flat clock skew at SS, TT, FF (own check) | 128.7, 104.3, 92.7 ps (engine-e7, engine-r8) | 68.4, 58.7, 54.1 ps before the ECO (engine-e8); 77.8 ps at SS after the ECO on the clean build (engine-r9); 73.4, 61.4, 55.4 ps (engine-r10); 76.1, 66.0, 61.7 ps (engine-r11); 65.8, 57.6, 53.9 ps (engine-r12) | engine-e8, runs/route-8.rst; engine-r9, runs/route-9.rst; engine-r10, runs/route-10.rst; engine-r11, runs/route-11.rst; engine-r12, runs/route-12.rst |
| worst top clock pin slew (own check) | 77.5 ps at a split leaf copy (engine-e7) | 59.7 ps at lane 1's tap input (engine-e8); 77.5 ps at a split leaf copy, 20 pins over at SS (engine-r9); 58.5 ps, none over at SS, TT or FF, with the pooled leaf split (engine-r10); 61.8 ps at a trim buffer's input at SS, the one pin over (engine-r11); 53.5 ps, none over, with the branches buffered at the trunk (engine-r12) | engine-e8, engine-r9, engine-r10, engine-r11, engine-r12 |
| trunk segments below the trunk layers over 2 um | top 47, lane 12 | top 22 (engine-e8), 36 (engine-r9), 38 with the wider trunk guides (engine-r10), 40 (engine-r11), 40 (engine-r12 and engine-r13); lane 4 (lane-k2, lane-r9), none with the wider trunk guides (lane-k3, and the clean builds' lane-r10 and lane-r11) | runs/route-8.rst, runs/route-9.rst, runs/route-10.rst, runs/route-11.rst |
| a clean build's sign-off, both levels | not run | lane SIGNOFF PASS; top SIGNOFF FAIL on coverage (a bench crash in one coverage build), every other check passed (lane-r8, engine-r8 of 93883b8). Lane SIGNOFF PASS; top SIGNOFF FAIL on routing alone, 2 router violations (lane-r9, engine-r9 of 2dce34e). Lane SIGNOFF FAIL on electrical, 6 pins at 91.1 ps; top SIGNOFF FAIL on routing, hold at FF (-0.0034 ns on 3 input-port paths) and levels (lane-r10, engine-r10 of 8077e1f); lane-r10's route through the lane's ECO SIGNOFF PASS (lane-e4). Lane SIGNOFF PASS; top SIGNOFF FAIL on ir alone, VSS drop 2.13 % (lane-r11, engine-r11 of a579cf9). Top rebuilt from its floorplan on lane-r11, not a clean build: SIGNOFF PASS, 29 checks (engine-r12 of f506383). Lane SIGNOFF PASS, 28 checks, and top SIGNOFF PASS, 29 checks, from one clean checkout (lane-r13, engine-r13 of 97dba28) | runs/route-8.rst, runs/route-9.rst, runs/route-10.rst, runs/route-11.rst, runs/route-12.rst, runs/route-13.rst |
| mutant survivors in the lane's carry-save compare | bit 14 of b & c survives at the engine | shown unreachable; bit 11 of the same term caught in every lane by the bench run `small_levels` | runs/mutants.rst |

The lane's slew misses lay on logic that tie cells held constant behind module ports, which no timing path reaches and so no repair buffered; the floorplan stage now ties such logic off (8405cfd). The lane's loop is shortened by the carry-save compare (runs/lane-acs-2.rst), after moving the operand select ahead made it worse (runs/lane-acs-1.rst), and the setup repair on the global routes (bd3510a) closed what the routes cost. The top's detailed route kept 4 violations through its later iterations on engine-e5 and 79 on engine-r6, so the route is bounded at 6 iterations. The 79 lay at the inner corner of the L, where the level FIFO had filled the rows that the notch pins' routes pass, and the floorplan now cuts the rows back from a box of 14 by 6 um there (51fcedb). The clock tree stage's leaf split had moved the top SRAMs' leaf buffers to the SRAMs' origins, up to 62 um from their clock pins, and now measures a macro at its clock pin (9f02fbf).

Targets and results
-------------------

Timing is at the SS corner with the specification's derates and 40 ps of setup uncertainty. Sign-off figures are from `signoff run --record`, on release 1.0 (commit 9be0e75) and on the clean build of 97dba28 (lane-r13 and engine-r13, runs/route-13.rst), and own checks from the same builds. The figures of earlier builds are in their records and in the table above. The SRAM has a typical view only, so every figure that depends on it is an estimate.

| Target | Limit | Release 1.0 | lane-r13, engine-r13 | Source |
| --- | --- | --- | --- | --- |
| throughput, 16x16 units with four candidates | 260 cycles a unit | 258.26 | 258.26 | bench `workload` |
| decision latency | 20 core cycles | 18 | 18 | bench |
| 64x64 tree unit, 4:2:0 | 6,536 cycles | 6,436 (32x32 and 4x4 units), 6,525 for a 4x4 stream scaled to a tree unit | 6,436 and 6,525 | bench `mixed` |
| coverage, lines and branches | 90 % | 100 % and 100 % at both levels | 100 % and 100 % at both levels | sign-off |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | lane 27 and 14, engine 28 and 19 (six lane survivors unreachable from the engine's inputs, runs/coverage.rst) | lane 27 and 14, engine 27 and 19; the lane survivors and the engine survivor are listed with their reasons (runs/coverage.rst, runs/mutants.rst) | sign-off |
| lane cells, first synthesis | 146,000 in the limits | 73,707 synthesized, 88,327 placed | 76,261 synthesized, 71,293 counted by sign-off | sign-off |
| lane setup slack | 0 | -0.117 ns, 3,139 endpoints, in the add-compare-select loop | +0.015 ns, in the add-compare-select loop | sign-off |
| lane hold slack | 0 | +0.006 ns, passes at SS, TT and FF | +0.008 ns at FF, passes at SS, TT and FF | sign-off |
| lane clock skew and port skew | 50 ps in the lane, 62.5 ps | 37.5 ps, 14.8 ps | 35.1 ps, 21.3 ps | sign-off |
| clock slew at every lane clock pin | 60 ps | 59.4 ps at SS, 42.8 ps at TT, 34.9 ps at FF | 38.9 ps in the lane (sign-off); no lane clock pin over 60 ps at SS, TT or FF in the flat check | own flat clock check |
| lane trunks on M5 and M6 | pin access only below | 17 segments below M5 over 2 um, worst 4.39 um on M4 | none below M5 over 2 um | own wire check |
| lane data slew | 90 ps | 126 pins over at SS, worst 377.5 ps in `u_rate` | none over, worst 80.9 ps | sign-off |
| lane DRC, LVS, IR | clean, 0.5 % | pass, 0.36 % | pass, 0.32 % | sign-off |
| lane power, workload | | 38.1 mW | 38.2 mW | sign-off |
| lane sign-off | SIGNOFF PASS | OPEN (record), FAIL (release) | SIGNOFF PASS, 28 checks | runs/release-1.0.rst, runs/route-13.rst |
| engine setup slack | 0 | -0.095 ns at the lane-3 scan-out pin (14 endpoints); -0.021 ns on the level FIFO's free count with the chain-end exception of 1912bb5 | +0.038 ns at SS | sign-off |
| engine hold slack | 0 | -0.050 ns (SS), -0.065 ns (TT), -0.072 ns (FF) on u_unit_queue scan hops | +0.009 ns at FF, passes at SS, TT and FF | sign-off |
| flat timing, lanes linked | 0 | setup -116.6 ps at SS in the lanes' loop, hold -71.7 ps at FF on the same hops | passes at SS, TT and FF in func and shift, setup +15.3 ps at SS, hold +8.2 ps at FF | own flat check |
| flat clock insertion from core_clk | 595 ps | 455.9 ps | 475.0 ps | own flat clock check |
| flat clock skew | 100 ps | 129.1 ps at SS, 107.2 ps at TT, 99.9 ps at FF | 65.8 ps at SS, 57.6 ps at TT, 53.9 ps at FF | own flat clock check |
| clock slew at every top clock pin | 60 ps | 34 pins over at SS (31 register pins and 3 tree buffer inputs), worst 110.7 ps in u_unit_queue | none over at SS, TT or FF, worst 53.5 ps at SS | own flat clock check |
| top trunks on M6 and M7 | pin access only below | 23 segments below M6 over 2 um, worst 6.92 um on M4 | 40 segments below M6 over 2 um, worst 15.29 um on M5 (open, best 22 on engine-e8) | own wire check |
| engine data slew | 90 ps | 68 pins over at SS, worst 110.7 ps (clock pins of the same leaf) | none over at SS, TT or FF | sign-off |
| IR drop at the top | 1.5 % | 0.87 % on VDD, 0.78 % on VSS | 0.99 % on VDD, 0.78 % on VSS | sign-off |
| top routing and DRC deck | clean | 2 M7 spacing faults beside core_clk; deck passes | no router violation; LVS and deck pass | sign-off |
| engine power | | 181.6 mW | 182.6 mW | sign-off |
| engine sign-off | SIGNOFF PASS | FAIL (record and release) | SIGNOFF PASS, 29 checks | runs/release-1.0.rst, runs/route-13.rst |
| scan shift, all 20 chains | every chain | passes, 41,635 flops in 2,620 shift cycles, with the functional phase at both levels | passes, 41,619 flops in 2,619 shift cycles, with the functional phase at both levels | own scan check |
| scan-port netlist check | pass | passes at both levels | passes | own check |
| SLVT share | 35 % | lane 22.4 %, top 16.2 %, engine 21.9 % | lane 23.9 %, top 17.6 %, engine 23.3 % | own check |
| channels | 8.016 and 18.1 um | 8.016 and 18.108 um | 8.016 and 18.108 um | own channel check |
| lane utilization, cells over core less SRAMs | 55 % | 54.7 % | 54.0 % | own check |
| four-state simulation | pass | passes | passes | own check |

The floorplan is an L in a bounding box of 668.6 by 334.3 um, with the notch of 334.3 by 167.1 um at the northeast for the entropy coder's macro, and four lanes of 161.1 by 149.0 um each in one row along the south leg, with lane channels of 8.016 um and a top channel of 18.1 um. The 12 um limit on plain channels applies to the lane channels. The top channel is a placement region of the top that holds the lane pipeline registers and the clock trunk. On engine-r13 it holds 12,098 of the top's cells, fill, tap and decap cells not counted: 4,097 of `u_lane_pipe`, 2,076 of `u_level_fifo`, 1,859 of `u_compare`, 676 of `u_level_buffer`, 7 of other units and 3,383 clock, repair and port buffers outside any unit (the report of `make own-channels`, run again on engine-r13's final database with the count added to its script after the build).

Clock wire by layer on release 1.0, from the clock wire report of the hand-off (um):

| Layer | lane trunk | lane leaf | engine trunk | engine leaf |
| --- | --- | --- | --- | --- |
| M2 | 18.2 | 7,640.5 | 129.4 | 3,785.7 |
| M3 | 150.1 | 7,424.9 | 177.0 | 4,243.3 |
| M4 | 230.3 | 2,058.6 | 140.5 | 444.1 |
| M5 | 2,875.5 | 43.5 | 147.3 | 93.9 |
| M6 | 1,282.5 | 7.7 | 3,778.6 | 3.8 |
| M7 | | | 2,817.9 | 0.0 |

Documents
---------

The specification is in doc/: the plan with its floorplan, clock distribution and power grid (doc/specification.rst), the trellis and rate model (doc/trellis.rst), the ports, packets and ordering rules (doc/interface.rst), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst). runs/ holds the runs table and the records of the runs that decided something.

Tools
-----

The project needs the installed sign-off command `signoff` (version 1.6d was used), which judges every level: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, KLayout with its Python module, Verilator, Icarus Verilog, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The reference model uses the Python standard library only.

Test command
------------

    make check

It runs the model's own checks, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants` for `dq_lane` and `dq_engine`, the lane's flow through global placement with the flow's checks and the floorplan check, and `signoff run --early` at both levels. `.ci/run` installs what is missing and calls it.

Full build and sign-off
-----------------------

    make -k signoff

It rebuilds every level from the RTL to GDS (the lane first, then its views, then the top on them), runs `signoff run` in full for `dq_lane` and then `dq_engine`, and runs the project's own checks: flat timing across the hierarchy at every corner and mode, the clock-tree slew at every clock pin with the flat insertion and skew, clock wire length by layer, the scan shift and functional simulation through every chain at both levels with the scan-port netlist check, the SLVT share, the channel widths, the lane utilization and the four-state simulation. It takes several hours and runs outside CI. The stages are one Tcl script each under flow/, and each saves its database under build/LEVEL; a stage is redone only when the content of its inputs changes. `make -k signoff SIGNOFF_FLAGS=--record` also writes the sign-off figures to runs/signoff.csv, as the release build did. Release 1.0 took about five hours on 8 threads (runs/release-1.0.rst). On the clean build of 8394032 the lane took about 55 minutes from synthesis to its views, and its sign-off 16 minutes. `make -k -j2 signoff` overlaps the lane's sign-off with the top's stages; the clean build of 93883b8 ran so at 8 threads and took about four and a half hours. Two top detailed routes or ECO stages side by side need about 40 GB, and the kernel stopped one of them on this 47 GB machine. A post-route ECO stage (`make lane-eco`, `make engine-eco`) extracts the routed database, repairs on the extracted wires and routes again the nets that changed, the nets with stale pin ends and the nets of any violation that the detailed route left. At the top it sizes the drivers of nets over a slew limit and repairs hold within the route stage's margin, and it is the last step before the final database; on engine-e7 its route took 41 minutes at 8 threads, and it should run with no other large session beside it, since the kernel stopped one such session for memory right after its route. In the lane it repairs setup, slew and hold, and since the clean build of 8077e1f it is the last step before the lane's final database too: that build's lane (lane-r10) left 6 scan-enable pins at 91.1 ps against the 90 ps slew limit, and the same route through the ECO (lane-e4, runs/route-10.rst) read SIGNOFF PASS with the worst data slew at 80.9 ps. Other targets: `make lane-final`, `make lane-abstract`, `make engine-final`, `make engine-picture`, `make lane-count`.

Hand-off views
--------------

    make handoff

The target writes the views that chip integration receives into build/handoff (set `HANDOFF` to use another folder). It reads the routed databases that the last `make signoff` left in build/lane and build/engine as they are and reruns no flow stage, and it stops with a message when either final database is missing. build/handoff/manifest.txt lists every file with its size and the result of the checks that read it, and the target fails when a check fails. On release 1.0 it wrote 31 files and every check passed. The file list with sizes is in runs/release-1.0.rst.

| View | Files | Source |
| --- | --- | --- |
| layout | dq_lane.gds, dq_engine.gds | the lane's stream; the engine streamed from its DEF with the kit's layer map and the lane's layout merged |
| abstract | dq_lane.lef, dq_engine.lef | write_abstract_lef on the final database, with the obstructions redrawn to the outline |
| timing model | dq_lane_{SS,TT,FF}.lib, dq_engine_{SS,TT,FF}.lib | write_timing_model, one corner a session, without drivers and derates |
| netlist | dq_lane.v, dq_engine.v | without power and without fill, tap and decap cells |
| powered netlist | dq_lane.pg.v, dq_engine.pg.v | with power and every physical cell |
| parasitics | dq_lane_{SS,TT,FF}.spef, dq_engine_{SS,TT,FF}.spef | the extracted parasitics, the same at every corner because the platform has one set of extraction rules |
| constraints | dq_lane.{func,shift}.sdc, dq_engine.{func,shift}.sdc | write_sdc after the mode's constraints are read on the routed database, so that no file of the sign-off installation is sourced |
| reports | dq_*.pins.rpt, dq_*.clock_wires.rpt | pins by edge and layer, and clock wire length by layer |

The engine's abstract gives the bounding box as its SIZE, and the L is drawn by obstructions up to M7 that leave the notch free; M8 and M9 carry only the VDD and VSS straps. Every timing view rests on the typical-only model of `fakeram_256x64`, so its SS and FF figures are estimates, and the SRAM is an empty cell in both layouts. Each check of the views was seen to fail on a bad input. The streamed layouts were not run through DRC or LVS again, and the written constraints were read back but not timed against the source constraints.

Open items
----------

Closed on release 1.0: the full RTL, frozen; coverage of every line and branch at both levels; both levels rebuilt from a clean clone through scan, scripted clock trees, routing with no overflow, fill and GDS; the lane's hold, clock skew, port skew and clock slew; the lane's DRC deck, LVS and IR; the top's IR (0.87 %), DRC deck, LVS, equivalence, gate simulation and benches; the hand-off views with every check passing.

Closed on lane-r6 and engine-r6, the clean build of 8394032: the lane's setup (+0.016 ns at SS, in the add-compare-select loop), its data slew and with them the lane's SIGNOFF PASS; the top's setup, hold, rtl check, crossings and the M7 spacing beside core_clk; the top's scan check on all 20 chains.

Closed on engine-e7: the top's router violations at the inner corner (0 after the detailed route) and the slew at the SRAM clock pins (the leaf buffers stand at the pins). With them the top's sign-off read SIGNOFF PASS, and its routing, LVS and slew rows are gone from signoff/pending.

Closed on lane-r13 and engine-r13, the clean build of 97dba28: SIGNOFF PASS at both levels from one clean checkout, with every own check passing but the top's trunk wire check; with it the top's static drop (0.78 % on VSS), its clock slew (worst pin 53.5 ps) and its flat skew (65.8 ps at SS) are closed on a clean build.

Open (each with its figure in signoff/pending where sign-off judges it):

- The stages before the route read the SDC ahead of their estimated wires, so their port budgets reference a register chosen on timing without wires; the ECO, which repairs hold last, now reads the extracted wires first. The lane's SDC takes its reference the same way.
- Short trunk segments below M6 at the top: 40 on engine-r13 and engine-r12 (worst 15.29 um on M5 in the register tap net core_clk_registers_0_0_0_1_net) and on engine-r11 (worst 20.25 um on M5 in the tree builder's root net of one register group, beside the level SRAMs), 38 on engine-r10, 36 on engine-r9 and 22 on engine-e8, the best. The trunk guides two gcells wider on the clock layers, the third attempt at this class, closed it in the lane (none over 2 um on lane-r10 and lane-r11) and not at the top; the class stays open at the top with its best figure. Read one by one on engine-r10: 4 segments of the scripted trunk's gate branch ran on M3 along the notch's west edge (gone on engine-r11 with the notch bands), 2 were mid-net M4 segments of tree-builder nets, and 32 of 2.0 to 3.74 um lay within 2.5 um of a buffer pin, where the route climbs to M6 over a jog on M4 or M5, just past the 2 um pin-access allowance.
- The ECO stage's route passes over the whole die even for a few nets (53 minutes at the top on engine-e7, 79 minutes on engine-r10, 48 minutes at 12 threads on engine-r11, 48.5 minutes for 338 nets on engine-r12 and again on engine-r13). On a copy of engine-r6, with the nets of its 79 violations routed again, it still held 378 violations after three passes and was stopped (runs/route-7.rst).
- The top's units are not placed in compact regions: this OpenROAD offers no placement region command, and voltage-domain regions made global placement diverge (GPL-0304); fences built directly as database regions have not been tried.
- The lane is sized at 56.6 % since the carry-save compare, to hold the outline that the engine's floorplan takes; the placed lane measures 54.0 % by the specification's measure.
