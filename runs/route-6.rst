Clean build of both levels: lane-r6 and engine-r6
=================================================

Both levels were rebuilt from synthesis to GDS from one clean checkout of commit 8394032 with ``make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``, in an empty build folder. The lane is lane-r6 and the top engine-r6. Sign-off of the lane first failed on one item only, its pending setup row, which no longer covered a miss. The row was removed (a004dad) and the lane's sign-off was run again on the same databases.

Lane
----

The lane runs the carry-save compare and the lane sizing of lane-r5, and adds the setup repair on the global routes (bd3510a). That repair took the global routes from -46.6 ps (1,338 endpoints, 20.3 ns TNS) to -2.7 ps on 2 endpoints in the stage, exactly as the separate session lane-g5 had found on lane-r5's routes. Detailed routing took 22 minutes at 8 threads and ended with no violation.

======================================  ======================  ======================
Figure                                  lane-r5                 lane-r6
======================================  ======================  ======================
synthesized cells                       76,261                  76,261
setup WNS after placement repair        +0.003 ns               +0.003 ns
setup WNS after the tree                +0.006 ns               +0.006 ns
setup WNS on the global routes          -0.047 ns               -0.003 ns after repair
setup WNS, sign-off                     -0.024 ns, 566 ends     +0.016 ns
hold WNS, sign-off                      +0.008 ns               +0.008 ns (FF)
slew pins over 90 ps, sign-off          0                       0
clock skew, sign-off                    34.5 ps                 34.9 ps
worst clock slew, sign-off              37.8 ps                 37.8 ps
port skew, sign-off                     20.9 ps                 20.9 ps
IR drop                                 0.32 %                  0.32 % (VDD), 0.29 % (VSS)
power, workload at TT                   38.1 mW                 38.2 mW
router violations                       0                       0
======================================  ======================  ======================

The worst setup path runs from ``u_acs/select_q[7]_reg`` to ``u_context/column_border_q[86]_reg``, the add-compare-select loop, at +0.016 ns. The worst hold path is ``u_rate/stored4[0]_reg`` to ``u_rate/slot_stored5[0]_reg`` at FF (+0.0077 ns). The second sign-off run of the lane read SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable) and wrote the lane's figures to runs/signoff.csv. Equivalence passes with 2 of 29,380 compare points (``u_rate.budget[0]`` and ``[1]``) resting on 20,000 random cycles, as sign-off notes.

Own checks on the lane: utilization passes at 54.0 % of the core less the SRAMs (59.4 % with them), and the scan check passes, with all four chains (2,346, 2,346, 2,345 and 2,345 flops) shifting through and random scan inputs changing no output in the functional phase. The clock wire check fails as on lane-r5, with 12 trunk segments below M5 longer than 2 um, the worst 8.66 um on M4 in ``core_clk_tap_3_1_0_net`` (runs/lane-trunk-1.rst describes a trial that cuts them to 4).

.. image:: dq_lane_r6_routed.png

Top
---

The top was placed on lane-r6's views. It read +0.008 ns of setup after placement repair, and on its global routes, after hold repair (1,169 buffers) and setup repair there (6 endpoints), +0.003 ns of setup and +0.009 ns of hold with no overflow. The tree stage split 29 far clock leaves.

The first detailed route, bounded at 24 iterations, stood at 79 violations after its 5th iteration, removed none in its 6th, and had reached 10 % of its first stubborn-tile iteration after 5 minutes, so it was stopped. The route is now bounded at 6 iterations (b2101b4). The global routes were kept, since the route stage does not read the iteration bound, and their database was marked current by hand so that make would not route them again. The detailed route ran again from them: 10,403, 1,678, 1,025, 172, 105, 79 and 79 violations over its seven passes, in 98 minutes at 8 threads.

All 79 violations lie in one box of 7.4 by 9.7 um, from (333.1, 164.8) to (340.5, 174.5) um, at the inner corner of the L where the notch meets the top channel. They are spacing faults and shorts on M2 to M6 between the level FIFO's gated entry clock (``clknet_0_u_level_fifo/entry_clk[0]``), its data nets and the ``lvl_data`` output pins that line the notch's edges there. Release 1.0 routed the same corner clean, so the cause lies in what changed since (the leaf split, hold and setup repair on the global routes and the tie-off of constant logic add cells near that corner), and it has not been found yet. LVS reports 10 shorts among the same nets.

Sign-off of the top read SIGNOFF FAIL with 22 checks passed. Setup, hold, clocks, rtl and levels failed only on pending rows that no longer covered a miss, and those rows are removed: setup is met at every corner (+0.049 ns at SS, from ``u_unit_queue/trace_ptr[1]_reg`` to ``u_packet/lane_free[8]_reg``), hold too (+0.003 ns at FF), the rtl check passes with the names kept by synthesis, and the lane's run is now PASS. Routing and LVS fail on the corner above. Electrical is open on 36 pins over 90 ps at SS, the worst the clock pins of two top SRAMs.

=======================================  ============================  ============================
Figure                                   release 1.0                   engine-r6
=======================================  ============================  ============================
setup WNS, sign-off                      -0.021 ns (with exception)    +0.049 ns
hold WNS, sign-off                       -0.072 ns (FF)                +0.003 ns (FF)
slew pins over 90 ps (SS, TT, FF)        68, 14, 14                    36, 3, 2
clock skew, worst clock slew (sign-off)  n/a, 107.9 ps at TT           108.5 ps, 40.0 ps
port skew                                                              51.4 ps
IR drop                                  0.87 %                        0.95 % (VDD), 0.81 % (VSS)
power, workload at TT                    181.6 mW                      182.0 mW
router violations                        2 (M7, beside core_clk)       79 (inner corner of the L)
DRC deck                                 passes                        passes
LVS                                      passes                        10 shorts
=======================================  ============================  ============================

Own checks on the top (flat, with both netlists and every lane's parasitics):

=======================================  ============================  ============================
Check                                    release 1.0                   engine-r6
=======================================  ============================  ============================
flat timing, every corner and mode       setup -116.6 ps, hold -71.7   passes, setup +16.0 ps (SS
                                         ps                            func), hold +3.9 ps (FF shift)
flat insertion from core_clk (SS)        455.9 ps                      482.4 ps
flat skew (SS, TT, FF)                   129.1, 107.2, 99.9 ps         120.0, 104.5, 97.7 ps
clock slew over 60 ps                    34 pins, worst 110.7 ps       6 pins, worst 110.3 ps
top trunk segments below M6 over 2 um    23, worst 6.92 um             27, worst 27.73 um on M5
SLVT share (lane, top, engine)           22.4, 16.2, 21.9 %            23.9, 16.5, 23.3 %
channels                                 8.016 and 18.108 um           8.016 and 18.108 um
scan check, all 20 chains                passes                        passes, 41,619 flops
scan-port netlist check                  passes                        passes
four-state simulation                    passes                        passes
=======================================  ============================  ============================

The worst clock pins are the clock pins of the SRAMs ``u_level_buffer/u_lvl0/u_ram`` (110.3 ps at SS) and ``u_context_store/u_ctx0/u_ram`` (101.2 ps), and the flat skew runs from ``u_level_buffer/write_levels[60]_reg`` to the latter SRAM, so the far register leaves of release 1.0 are gone and the SRAM taps are the next cause. The top's scan check (``make own-scan LEVEL=engine``) did not finish in the session of the build and was run again later on the same netlists: it passes, with all 20 chains (41,619 scan flops, 2,619 shift cycles) shifting through with the lane segments, every clock gate, scan flop and lane taking ``scan_en``, and random scan inputs changing no output in 800 functional core cycles after reset. An engine-level mutant in the lane's carry-save compare (bit 14 of ``b & c`` stuck at 0 in ``dq_lane_acs``) survives the top's benches, and no better test has been written for it yet. The top's detailed route was not run to its default of 24 iterations, and the ECO stage was not run on it.

.. image:: dq_engine_r6_units.png
