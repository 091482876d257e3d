Clean build of 97dba28: lane-r13, engine-r13
============================================

lane-r13 and engine-r13 are one build from a clean clone of 97dba28 into an empty build folder. It started at 00:24 UTC with ``make -k -j2 lane-final lane-abstract THREADS=8``; when the lane's views were written (01:49), ``make -k -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same clone ran the lane's sign-off, the top's stages, the top's sign-off, the own checks and the four-state simulation. No file of the clone changed during the build.

The build repeats the runs before it exactly. Every lane database from synthesis to the final one, and the lane's abstract and timing views, have the same checksums as lane-r11's (the clean build of a579cf9, route-11.rst); only the streamed layout differs, in the time stamps of its library and structure records alone (237 records, read record by record). Every top database from synthesis to the final one has the same checksum as engine-r12's (route-12.rst), which ran the same stages at the same thread count on lane-r11 with the top's synthesis copied from that build. The figures below therefore equal those of lane-r11 and engine-r12, and this build is the first to give them from one clean checkout.

lane-r13
--------

The lane's stages took 85 minutes, from synthesis at 00:24 to its timing views at 01:49. ``signoff run --record signoff/dq_lane.toml`` read SIGNOFF PASS for ``dq_lane`` with 28 checks: setup +0.0153 ns at SS, hold +0.0082 ns at FF, clock skew 35.1 ps, port skew 21.3 ps, worst clock pin 38.9 ps, no pin over the data slew limit (worst 80.9 ps at SS, on a scan input in ``u_rate``), no router violation, the DRC deck and LVS clean, static drop 0.32 %, 38.2 mW. The worst setup path is the add-compare-select loop, from ``u_acs/g_pred[1].restore_reg`` into the level store's border copy ``u_context/column_border_q[656]_reg``, so the loop's own worst slack is the lane's, +0.0153 ns at SS. Mutants: 27 of 30 caught, 14 of 20 in control logic, the specification's bar.

engine-r13
----------

The top's stages ran at 12 threads from 01:49: placement to 02:07, the tree stage to 02:13 (265 trim buffers; lanes at 457 to 468 ps against a target of 461 ps, 4 groups late, up to 494 ps), the global route to 02:56 (1,133 hold buffers for 663 endpoints, no overflow), the detailed route to 03:45 (11,019, 1,534, 956, 16, 1, 1 and 0 violations), the ECO to 04:35 and the final database at 04:39. The ECO met the two port wires of ``dec_data[35]`` and ``dec_data[37]`` over the data slew limit after driver sizing (103.4 and 91.6 ps at SS) and put a repeater on each, added 166 hold buffers for 125 endpoints, and routed the changed nets with 570, 372, 371, 3 and 0 violations.

``signoff run --record signoff/dq_engine.toml`` read SIGNOFF PASS for ``dq_engine`` with 29 checks (frozen, antenna, rebuilt, faults and record not applicable): setup +0.0380 ns at SS, hold +0.0093 ns at FF, static drop 0.99 % on VDD (6.95 mV at ``core_clk_trim_208`` near the die's northwest corner) and 0.78 % on VSS (5.45 mV inside ``u_lane3``) against 1.5 %, no router violation, the DRC deck and LVS clean, electrical, levels, equivalence, rtl, crossings, coverage (100 % of lines and branches), mutants (27 of 30, 19 of 20 in control logic), gate simulation, bench and the rest passed, 182.6 mW. The bench figures are those of every earlier build: 258.26 cycles a unit, a decision latency of 18 cycles, 6,436 and 6,525 cycles for a tree unit.

The own checks on engine-r13, flat with lane-r13's netlists and parasitics:

=======================================  ================================================================
Check                                    engine-r13
=======================================  ================================================================
flat timing, func and shift              PASS at SS, TT and FF: setup +15.3 ps at SS, hold +8.2 ps at FF
flat skew (SS, TT, FF)                   65.8, 57.6, 53.9 ps (limit 100 ps)
flat insertion from core_clk (SS)        475.0 ps (limit 595 ps)
worst clock pin slew (SS, TT, FF)        53.5, 48.3, 46.5 ps, none over 60 ps
ent_clk skew and insertion (SS)          11.5 ps, 124.3 ps
lane trunk segments below M5 over 2 um   none (PASS)
top trunk segments below M6 over 2 um    40, worst 15.29 um on M5 (FAIL)
=======================================  ================================================================

The other own checks pass on engine-r13: the scan check at both levels (all 41,619 scan flops of the 20 chains hold through 2,619 shift cycles, and random scan inputs change no output in functional mode), the scan-port check (every scan flop, clock gate and lane takes scan_en through buffers), SLVT (lane 23.9 %, top 17.6 %, engine 23.3 % against 35 %), channels (8.016 and 18.108 um) and lane utilization (54.0 %). The four-state simulation passed at the start of the make. The make ended with the own-check target failed on the top's trunk wire check alone.

The top's trunk class stays open with its best figure from engine-e8 (22 segments), after three attempts: the scripted trunk on M6 and M7 (engine-e7, 47 segments), its nets routed again on the clock layers alone (engine-e8, 22, route-8.rst), and the trunk guides two gcells wider (engine-r10, 38, route-9.rst and route-10.rst), which closed the lane's class and not the top's. The two longest segments, 15.29 and 13.70 um on M5, lie on the register tap net ``core_clk_registers_0_0_0_1_net``, and the rest are 2.0 to 9.2 um, most of them on the tree builder's root nets.

The top channel, a placement region of the top, holds 12,098 of the top's cells on engine-r13, fill, tap and decap cells not counted: 4,097 of ``u_lane_pipe``, 2,076 of ``u_level_fifo``, 1,859 of ``u_compare``, 676 of ``u_level_buffer``, 5 of ``u_unit_queue``, 2 of ``u_packet`` and 3,383 clock, repair and port buffers outside any unit. The count comes from the channel check's report (scripts/channel_widths.py), to which it was added after the build; the build's own run of that check, without the count, passed with the same channel widths, and the count was read by running the script again on engine-r13's final database.

Figures of both levels from this build are in runs/signoff.csv, written by ``signoff run --record``. The picture runs/dq_engine_r13_units.png is engine-r13's routed top, drawn by scripts/engine_picture.py; it is the same file as engine-r12's picture, since the two final databases are the same.
