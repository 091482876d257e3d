Notch bands, port budgets read on extracted wires, and a clean build: engine-q1, engine-n1, lane-r11, engine-r11
==================================================================================================================

Four runs are recorded here. engine-q1 is a timing read of engine-r10's final database in OpenROAD with SS and FF loaded, made to find why the ECO read hold at FF 13 ps better than sign-off on the input ports. engine-n1 is engine-r10's global route with the notch bands (below), routed in detail once more at 6 threads, beside the lane of the clean build. lane-r11 and engine-r11 are one build from a clean clone of 4fa5965 into an empty build folder, started at 12:58 UTC with ``make -k -j2 lane-final lane-abstract THREADS=8``. The clone moved to 573f1d4 at 13:00, in the lane's synthesis, and to a579cf9 at 13:11, in its placement; 573f1d4 changes the top's floorplan (and its Makefile settings, which the first make had read but no lane stage takes) and a579cf9 the ECO stage and the stage opening (flow/stage.tcl), whose first lane reader, the tree repair, started at 13:24, so every stage ran on the inputs of a579cf9. When the lane's views were written, ``make -k -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same clone at 14:24 ran the lane's sign-off, the top, the top's sign-off, the own checks and the four-state simulation. The build therefore stands for a clean build of a579cf9.

Port budgets on extracted wires: engine-q1
------------------------------------------

The SDC takes the reference register of its port budgets from the timing at the time it is read (``at_mean_arrival``: the register nearest the mean clock arrival at every loaded corner). Every flow stage read the SDC before the wires, and sign-off reads it after them, one corner at a time. engine-q1 read engine-r10's final database two ways (development probe, 4 threads); the first row is sign-off's own FF report of engine-r10:

=========================================  ==================================  ==========================
Order and corners                          reference register, FF arrival      in_data[46] hold at FF
=========================================  ==================================  ==========================
sign-off (FF alone, wires first)           lane_cfg_dscale[5], 255.0 ps        -3.4 ps
SDC before wires, SS and FF                lane_coef_data[31], 276.5 ps        +18.1 ps
wires before SDC, SS and FF                u_unit_queue/info_field[46][1]      -2.9 ps
=========================================  ==================================  ==========================

With the SDC read ahead of the wires the register chosen was clocked 21.5 ps after the FF mean once the wires were in, and the ECO's hold repair, which stops at +10 ps on its own timing, left these paths 3.4 ps short at sign-off. With the wires read first and two corners loaded, the chosen register stands within 0.4 ps of each corner's mean, so the two-corner choice is not the cause here. The ECO stage now opens its database with the extracted wires ahead of the SDC (flow/stage.tcl, flow/eco.tcl, a579cf9). The stages before the route still read the SDC ahead of their estimated wires; their hold repair is followed by the ECO's.

Notch bands: engine-n1
----------------------

The 6 router violations left on engine-r10 stood against the notch's obstruction: a via's M2 pad 13 nm from the west edge on the last M3 track (``lvl_data[9]``) and an M5 end 65 nm below the south edge beside a jog on the track under it (``u_level_fifo/net20236``). The layers whose tracks run along a notch edge are now obstructed in a band of 0.1 um beside it (M3, M5 and M7 west of the west edge, M2, M4 and M6 south of the south edge; flow/floorplan_engine.tcl, 573f1d4). The notch pins are 0.384 um long and are reached from their inner ends, outside the band. engine-n1 put these bands on engine-r10's global route database and routed it in detail again (6 threads): 11,191 and then 1,490 violations after the first two passes, as on its first attempt, and it was stopped in its third pass when the clean build's top began, to free the cores. It decided nothing; the clean build below routed the bands in full.

Clean build: lane-r11
---------------------

The lane's stages through its detailed route came out byte for byte as lane-r10's (the tree, tree-repair, global-route and route databases have the same checksums), and its ECO stage gave the same database as lane-e4 (the same checksum, at 8 threads where lane-e4 ran 4, and with the extracted wires now read ahead of the SDC): 6 slew violations on the extracted wires, 57 buffers in 35 nets by electrical repair, setup +15.4 ps and hold +8.2 ps on the flow's timing, 95 nets routed again with 388, 47, 20 and then 0 violations.

``signoff run --record signoff/dq_lane.toml`` read SIGNOFF PASS for ``dq_lane`` with 28 checks: setup +0.0153 ns at SS, hold +0.0082 ns, no pin over the data slew limit, routing, DRC deck, LVS and IR passed, 38.2 mW. The own lane clock wire check passes (no trunk segment below M5 over 2 um). The own lane scan check passes (below).

Clean build: engine-r11
-----------------------

The top's stages started at 14:24 UTC, at 12 threads; the global route ran from 14:50 to 15:29, the detailed route to 16:14, the ECO to 17:10, the final database was written at 17:15, and the top's sign-off ended at 17:54. The tree stage trimmed with 150 buffers (lanes at 460 to 461 ps against a target of 467 ps) and read setup -52 ps and hold -33 ps on placement parasitics. Hold repair before the global route added 1,565 buffers, and the global route read setup +0.002 ns and hold -0.011 ns with no overflow; after the trunk routes 10 trunk nets kept 39 wires below M6 (87.8 um), 12 of them (45.6 um) on the root net of ``u_level_fifo/entry_clk[7]``. The detailed route ran 11,418, 1,636, 1,140, 11, 1, 1 and 0 violations: the bands removed the notch-edge violations. The ECO stage read setup +34.9 ps and hold -20.7 ps on the extracted wires (137 endpoints), with no pin over the slew limit, added 88 hold buffers (hold +10.1 ps after), and routed 363 nets again in 48 minutes: 659, 357, 339, 3 and 0 violations.

``signoff run --record signoff/dq_engine.toml`` read SIGNOFF FAIL for ``dq_engine`` with 28 checks passed and one failed, ir: the static drop on VSS is 2.13 % (14.9 mV) against 1.5 %, at ``core_clk_gates_branch_1`` (343.0, 166.86 um); VDD passed at 1.05 %. Slack passed (setup +0.0357 ns at SS, hold +0.0077 ns at FF; the input-port paths into ``u_packet`` that failed on engine-r10 pass), and so did routing (no router violation), drc (the deck), lvs, electrical, levels (the lane's report reads PASS), equiv, rtl, coverage, mutants, gatesim, bench, power (182.2 mW) and the rest.

The drop lies on the VSS rail of the top row under the notch's south edge (y = 166.86 um), between the row's west end at x = 342.36 um, where the rows are cut back 8 um from the inner corner, and the first VSS strap at x = 346.39 um (an M5 strap; read again for engine-r12 in route-12.rst, it stopped short of this rail and did not feed it). That rail segment is fed from its east end alone, and it holds the scripted trunk's two BUFx16f gate-branch buffers (``core_clk_gates_branch_1`` at x = 343.0 um and ``core_clk_gates_1`` at 344.2 um) and several level FIFO and port buffers. On engine-r10 the same node read 9.74 mV (1.39 %), within the limit; on engine-r11 ``core_clk_gates_1`` and three more buffers stand on the segment, and it reads 14.9 mV. The supply shapes within 26 um east of the inner corner are the same in both builds' grid databases, so the bands did not change the grid. The cause is the dead-end rail with the trunk's strongest buffers on it; it was read after the build and no fix has run.

The own checks on engine-r11, flat with lane-r11's netlists and parasitics:

=======================================  ============================  ============================
Check                                    engine-r10                    engine-r11
=======================================  ============================  ============================
flat setup at SS, hold at FF (func)      +15.4 ps, +0.6 ps             +15.3 ps, +7.7 ps
flat hold at FF (shift)                  -1.4 ps                       +7.7 ps
flat skew (SS, TT, FF, func)             73.4, 61.4, 55.4 ps           76.1, 66.0, 61.7 ps
flat insertion from core_clk (SS)        488.7 ps                      494.4 ps
clock pins over 60 ps (SS, TT, FF)       none (worst 58.5 ps)          1 at SS (61.8 ps), none at TT, FF
top trunk segments below M6 over 2 um    38, worst 6.88 um on M3       40, worst 20.25 um on M5
lane trunk segments below M5 over 2 um   none (lane-r10)               none (lane-r11)
=======================================  ============================  ============================

The one clock pin over 60 ps is the input of the trim buffer ``core_clk_trim_61`` (61.8 ps at SS, 56.0 at TT, 54.1 at FF). Read one by one, the top's trunk segments below M6 over 2 um on engine-r10 were: 4 on M3 in the scripted trunk's two gate-branch nets, running along the notch's west edge 14 to 26 um from any pin of their nets; 2 mid-net M4 segments of tree-builder nets (3.96 and 2.28 um); and 32 of 2.0 to 3.74 um within 2.5 um of a buffer pin, where the route climbs from the pin to M6 over a jog on M4 or M5. On engine-r11 the notch-edge segments are gone with the bands, and the worst is a 20.25 um M5 run of the tree builder's root net ``clknet_0_core_clk_registers_1_1_1_0_1_net`` at x = 330.6 um beside the level SRAMs, then 5 segments of 4.1 to 8.0 um on the root net of ``u_level_fifo/entry_clk[7]``, which the trunk route stage had already left with 12 wires below M6.

The other own checks ended after the sign-off and pass: the scan check at both levels (all 41,619 scan flops of the 20 chains hold, every clock gate, scan flop and lane takes scan_en), the scan-port check, SLVT (lane 23.9 %, top 16.9 %, engine 23.2 % against 35 %), channels (8.016 and 18.108 um) and lane utilization (54.0 % of the core less the SRAMs). The four-state simulation passed at the start of the top's make. The make was stopped by hand after the last of them had printed its result.

Figures of both levels from this build are in runs/signoff.csv, written by ``signoff run --record``.
