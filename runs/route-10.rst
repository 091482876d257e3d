Pooled leaf split, the lane's ECO in its chain, two trials at the notch, and a clean build: engine-l1, lane-r10, engine-r10, lane-e4, engine-w1, engine-n1
==========================================================================================================================================================

Six runs are recorded here. engine-l1 is engine-r9's placement (the clean build of 2dce34e, on lane-r9's views) taken through the clock tree stage again with the pooled leaf split of 8077e1f, at 8 threads, and read on placement parasitics. lane-r10 and engine-r10 are one build from a clean clone into an empty build folder: ``make -k -j2 signoff-lane THREADS=8 SIGNOFF_FLAGS=--record`` started at 06:54 UTC on a clone of 8b1c135, and the clone was moved to 8077e1f at 07:05 UTC, while the lane was in placement; 8077e1f changes flow/cts.tcl and the specification only, so every stage that had run by then has the same inputs at both commits. When the lane's views were written, ``make -k -j2 -o signoff-lane signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone ran the top, the top's sign-off, the own checks and the four-state simulation (``-o signoff-lane`` keeps the lane's sign-off from running a second time). The build therefore stands for a clean build of 8077e1f. lane-e4 is lane-r10's detailed route taken through the lane's ECO stage, which is now the last step before the lane's final database. engine-w1 is the top on lane-r9's views with the level SRAMs moved 6 um west, so that the strip between them and the notch's west edge is 8.5 um wide and has no rows. engine-n1 is engine-r10's global route database with bands of obstruction along the notch edges, routed in detail again.

Pooled leaf split: engine-l1
----------------------------

On engine-r9, 20 clock pins read over 60 ps at SS after the ECO (worst 77.5 ps), all in the tree of the register group ``core_clk_registers_1_1_0_1_0_net``. Read on engine-r9's tree database: the group's 69 registers (and 7 dummy loads) stand in a column about 6 um wide from y = 159.7 to 231.3 um, with 4 registers near y = 160 um and the rest above y = 210 um. The tree builder gave it 8 leaf buffers, each with loads over the whole column, so each leaf reached 54 to 57 um from its buffer. The far-leaf split then cut each leaf on its own, and the group's root ``clkbuf_0_core_clk_registers_1_1_0_1_0_net`` (a BUFx12f at (309.1, 195.5) um) drove 19 copies and feed repeaters, 13 of them within 11 by 9 um near y = 215 um. Its output read 61.7 ps and its loads 67.5 to 77.5 ps in the own check.

The split now pools the leaves that share an input net with a far leaf, and parts their loads together (flow/cts.tcl): cut in two along the longer side until each part spans at most 40 um and holds at most 20 loads (the builder's cluster size) or the pool's largest leaf, each part with a copy of the buffer at its centre. A first version cut at the median only and gave the group 9 parts, 4 of them single registers; the cut now falls at the widest gap when that gap is over a quarter of the span (10 um), and the group gets 5 parts: 4 of 17 loads each above y = 210 um, and one for the loads near y = 160 um, more than 40 um from the root, behind a repeater half way. The root now drives 4 copies and that repeater.

A small probe read every clock input pin's slew at SS on placement parasitics (M6 clock RC, estimate_parasitics -placement) on both tree databases. It is a development read, not an own check:

==========================================  =====================  =====================
Tree database                               engine-r9              engine-l1
==========================================  =====================  =====================
leaf pools or far leaves split              13 leaves              10 pools
clock input pins over 60 ps                 23                     4
pins of the group over 60 ps                19, 68.7 to 75.0 ps    none
other pins over 60 ps                       4, 62.2 to 70.7 ps     the same 4
trim buffers                                150                    151
==========================================  =====================  =====================

The 4 other pins are the inputs of ``core_clk_gates_0_*`` and ``core_clk_registers_0_*`` on the scripted trunk; they read over 60 ps on placement parasitics in both databases and were within 60 ps after routing on engine-r9, where the trunk nets run on M6 and M7 with their non-default rule.

Clean build: lane-r10
---------------------

The lane's stages up to its clock tree came out byte for byte as lane-r9's (the tree and tree-repair databases have the same checksums), and its route is the first clean build of the wider trunk guides of 9c67a88. The global route read setup -3.2 ps and hold +7.4 ps, with 34 trunk wires below M5 before the trunk routes and none after.

``signoff run --record signoff/dq_lane.toml`` read SIGNOFF FAIL for ``dq_lane``: 27 checks passed and electrical failed (17 of 19 items), on 6 pins over the 90 ps data slew limit at SS in both modes, the worst ``u_rate/flag_sum4[143]_reg/SE`` at 91.06 ps and ``u_rate/flag_sum4[154]_reg/SE`` at 91.09 ps, all on the scan-enable tree in ``u_rate``. Setup +0.015 ns at SS, hold +0.008 ns, routing, DRC deck, LVS and IR passed. lane-r9 had passed electrical on the same tree with the narrower trunk guides; the detailed route's wires differ, and the route stage's slew margin (10 ps on the global routes) did not cover these 1 ps. The lane's flow had no repair after the detailed route: its ECO stage was out of the chain.

The lane's ECO in its chain: lane-e4
------------------------------------

lane-e4 is lane-r10's detailed route through the lane's ECO stage (``ECO_REPAIR=timing``, 4 threads): on the extracted wires 6 slew violations, electrical repair on them (36 slew violations with its 10 ps margin, 0 after), setup +15.4 ps and hold +8.2 ps on the flow's own timing, 95 nets routed again, 0 router violations after one detailed route attempt of 13 minutes. The Makefile now takes the lane's final database from its ECO stage, as the top's.

``signoff run --out build/so-lane signoff/dq_lane.toml`` on lane-e4 read SIGNOFF PASS for ``dq_lane`` with 29 checks: no pin over the data slew limit (worst 80.9 ps at ``u_rate/cost_table[1014]_reg/SI`` at SS), setup +0.015 ns at SS, hold +0.008 ns, routing, DRC deck, LVS and IR passed, and the record check matched the figures in runs/signoff.csv. The own lane checks on lane-e4 pass: the clock wire check (no trunk segment below M5 over 2 um, the wider guides of 9c67a88 on a clean route) and the scan check. lane-e4 is not a clean build, and no top stands on its views.

Clean build: engine-r10
-----------------------

The build started at 06:54 UTC; the lane's views were written at 07:58, the top's final database at 11:44, and the top's sign-off ended at 12:14. On lane-r10's views the top placed anew (its placement differs from engine-r9's, since the lane's timing views changed with its route). The tree stage pooled 8 leaf groups, the trim added 132 buffers and the lanes rose from 447 to 460-462 ps against a target of 467 ps; the tree stage read setup -71.6 ps and hold -41.3 ps on placement parasitics. Hold repair before the global route added 1,748 cells, and the global route read setup +11.1 ps and hold -12.5 ps, with 19 trunk wires of 10 nets (34.8 um) below M6 after the trunk routes (engine-r9: 51 wires of 20 nets, 147.1 um). The detailed route ran 11,101, 1,562, 981, 41, 10, 10 and 6 violations and ended at its bound with 6: ``u_level_fifo/net20236`` on M5 at the notch's south edge (y = 167.083 to 167.148 um, at x = 335.95 and 347.47 um) and ``lvl_data[9]`` on M2 at the west edge (334.28, 171.83 um), each counted twice. The ECO stage read setup +34.2 ps and hold -23.8 ps on the extracted wires, sized 1 driver over the slew limit, added 181 hold buffers (hold +10.0 ps on its own timing after), and routed 361 changed nets and the 2 nets of the violations again in 79 minutes: 606, 385, 374, 14, 6, 6 and 6 violations, the same 6 at the same places.

``signoff run --record signoff/dq_engine.toml`` failed slack and routing. Slack: hold at FF -0.0034 ns in both modes, from the input port ``in_data[46]`` to ``u_packet/entry[1][46]_reg/D``, 3 of 9,189 endpoints by 0.0085 ns in all; setup passes. Routing: 5 of 7 items, on the router's violations that the ECO left (1 on M2, 2 on M5). Electrical, equiv, lvs, ir, coverage, mutants, rtl, bench, gatesim, grid, macros and the rest passed. The drc check passed (3 of 3 items, on 456 of the die's 2,278 windows), and levels failed because the lane's sign-off report reads FAIL. The verdict was SIGNOFF FAIL for ``dq_engine`` with 26 checks passed, setup +0.034 ns at SS, hold -0.003 ns at FF, 182.2 mW.

The own checks on engine-r10, flat with lane-r10's netlists and parasitics: flat timing passes at SS, TT and FF in both modes (setup +15.4 ps at SS, hold +0.6 ps at FF in func mode, +6.8 ps at TT in shift mode) except at FF in shift mode, where hold reads -1.4 ps (TNS -2.7 ps) on the same input-port paths into ``u_packet``, ``in_data[46]`` and ``in_data[55]``. The clock checks pass at every corner and mode:

=======================================  ============================  ============================
Check                                    engine-r9                     engine-r10
=======================================  ============================  ============================
flat setup at SS, hold at FF (func)      +11.5 ps, +6.2 ps             +15.4 ps, +0.6 ps
flat hold at FF (shift)                  +6.2 ps                       -1.4 ps
flat skew (SS, TT, FF, func)             77.8, 66.1, 60.3 ps           73.4, 61.4, 55.4 ps
flat insertion from core_clk (SS)        492.4 ps                      488.7 ps
clock pins over 60 ps (SS, TT, FF)       20, 14, 9 (worst 77.5 ps)     none (worst 58.5 ps)
top trunk segments below M6 over 2 um    36, worst 4.67 um on M4       38, worst 6.88 um on M3
lane trunk segments below M5 over 2 um   4, worst 3.34 um (lane-r9)    none (lane-r10)
=======================================  ============================  ============================

The worst clock pin of engine-r10 is a dummy load of the level FIFO's entry clock (``clkload189/A``, 58.5 ps at SS). The top's longest trunk segments below M6 lie on the scripted trunk's gate branch (``core_clk_gates_branch_1_net``, 6.88 um on M3, and ``core_clk_gates_1_net``, 5.15 um) and on the roots of register groups (3 to 4 um on M4 and M5); the wider guides, which closed the lane's class, did not close the top's, and these segments were not read one by one. The own-check target then ran the lane's clock wire check (passes on lane-r10: no trunk segment below M5 over 2 um) and the lane's scan check, which passes (9,382 of 9,382 scan flops); the engine's scan check, the scan-port netlist check, the SLVT share, the channels and the lane utilization of this build had not ended when this record was written and were stopped with the session (the four-state simulation ran at the start of the build and passed).

A wider strip at the inner corner: engine-w1
--------------------------------------------

The west notch pins nearest the corner are reached up the strip between the level SRAM ``u_level_buffer/u_lvl1`` and the notch, 2.54 um wide (2 um from the SRAM to the core edge and the 0.54 um core margin), from their port buffers south of the corner; engine-r6's 79 violations and the ``lvl_data[9]`` violation of engine-r9 and engine-r10 lie there. engine-w1 moves the level pair 6 um west (``LEVEL_STRIP=8``, flow/floorplan_engine.tcl on a development branch, not committed) and cuts the rows out of the strip, which is then 8.54 um wide and holds no cells. It was built from engine-r9's synthesis on lane-r9's views at 6 threads.

The port buffers of the west pins still stand south of the corner (x = 332.9 to 336.2 um, y = 160.4 to 162.5 um), and with the SRAMs moved those of ``lvl_data[37]`` and ``lvl_data[39]`` joined them (on engine-r9 they stood in the channel between the level SRAMs). The placement read setup -42.9 ps and TNS -140.9 ps after repair (engine-r9's placement: -18.3 ps, -21.1 ps), the tree stage -64.5 ps and -46.1 ps, with 12 leaf pools and 69 trim buffers. The global route read setup +3.6 ps and hold -11.3 ps with no overflow, 1,138 hold buffers before it, and 27 trunk wires of 9 nets (63.3 um) below M6 after the trunk routes. The worse placement figures were not traced path by path, so it is not known whether the strip or the placement's own variation caused them. The detailed route was stopped by the kernel for memory in its second pass (10,731 violations after the first), beside the clean build's route and lane-e4's ECO; started again after the clean build's route, it was stopped by hand after 5 minutes to give the memory to engine-n1. engine-w1 has no routed result, and the change was not taken into the flow.

Notch edge bands: engine-n1
---------------------------

The violations that the clean build's route and ECO kept are all at the notch edges, each a shape on or beside the track nearest an edge that stands closer to the notch's obstruction than its layer allows. ``lvl_data[9]``, read from engine-r10's routed DEF: the west notch pins ``lvl_data[1]`` to ``lvl_data[9]`` come up M3 in the core margin beside the west edge, each on the next track eastward (``lvl_data[7]`` on x = 334.089 um, ``lvl_data[9]`` on x = 334.269 um, the last M3 track, 27 nm from the edge at x = 334.296 um), and turn west on M2 to their pins. The M3 wire on the last track keeps its 18 nm from the notch, but the M2 pad of its via (14 nm beyond the via's centre) ends 13 nm from it. ``u_level_fifo/net20236`` ends M5 65 nm below the south edge, where M5 needs 72 nm from a shape as wide as the notch (the spacing table's second row). The router kept the first through every pass of the route and of the ECO on engine-r9 and engine-r10, and the second on engine-r10; how the M5 shape meets its crossing layer was not read.

engine-n1 takes engine-r10's global route database and adds obstructions in a band of 0.1 um beside each notch edge on the layers whose tracks run along that edge: M3, M5 and M7 west of the west edge, M2, M4 and M6 south of the south edge. The nearest usable track then lies at least 0.127 um (M3) or 0.184 um (M5, M7) from the west edge and as far from the south edge, which keeps a via's pads on the crossing layers beyond their spacing to the notch (18 nm on M2 and M3, 72 nm beside a wide shape on M4 to M7). The pins' own layers (M4 on the west edge, M5 on the south edge) are not banded on their edge, and the bands cover 0.1 um of each pin's 0.384 um. It ran the detailed route stage (flow/detail_route.tcl, 6 iterations) at 6 threads beside the clean build's ECO and sign-off.

engine-n1's detailed route ran 11,191 and 1,490 violations in its first two passes (engine-r10: 11,101 and 1,562) and was stopped by the kernel for memory in its third, beside the clean build's sign-off and own flat timing. It has no result at the notch edges, and the bands were not taken into the flow.

engine-r9's sign-off and own checks, read after the fact
---------------------------------------------------------

runs/route-9.rst says that engine-r9's sign-off was still in drc when the session stopped. Its log shows that the run ended at 06:36 UTC, before the stop: drc passed (3 of 3 items, 2,056 s, on 456 of the die's 2,278 windows), and ``dq_engine`` read SIGNOFF FAIL with 28 checks passed and routing failed alone, on the 2 router violations. The own checks that the stop had ended were run on engine-r9's databases in this session, one after another: scan shift passes at both levels (the engine: 41,619 of 41,619 scan flops in 2,619 shift cycles, with the functional phase), the scan-port netlist check passes, the SLVT share is 23.9 % in the lane, 17.1 % in the top and 23.3 % over the engine against 35 %, the channels are 8.016 and 18.108 um, and the lane's utilization is 54.0 %.

Not run
-------

The engine's scan check, the scan-port netlist check, the SLVT share, the channel widths and the lane utilization of the clean build of 8077e1f did not end (see above); on engine-r9 they pass, and on lane-e4 the lane's scan check passes. engine-n1 has no finished detailed route. engine-w1 has no detailed route. No fix was run for the top's hold miss at FF on the ``in_data`` paths or for the top's trunk segments below M6. The lane's ECO in its chain (276ab7b) and the notch edge bands have no clean build; lane-e4 is lane-r10's route through the ECO, and no top stands on its views.
