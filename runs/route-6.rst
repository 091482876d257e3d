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
