Release 1.0
===========

Release 1.0 is commit 9be0e75. It was built from a clean clone of that commit with ``make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt both levels from the RTL to GDS, ran ``signoff run --record`` on each, and ran the project's own checks. ``signoff run --release`` then ran on the same build at each level, and ``make handoff`` wrote the hand-off views from it. The clone sat outside the project's usual place, so sign-off's lock comparison had nothing to compare there (N/A at both levels). ``signoff lock`` in the project passed (2 locked files, none changed).

Stages
------

==========================  ========  =========  ===============================================
Stage                       dq_lane   dq_engine   Result
==========================  ========  =========  ===============================================
synthesis                   2 min     1 min      73,707 and 23,751 cells
floorplan and grid          1 min     7 min      lane 161.1 x 149.0 um, engine L of 668.6 x 334.3 um
placement and repair        16 min    17 min
clock tree and repair       29 min    6 min
global route, hold repair   5 min     15 min     1,220 and 1,563 hold cells, no overflow
detailed route              42 min    80 min     0 and 2 violations
final, GDS and views        6 min     5 min
sign-off (``--record``)     21 min    28 min     lane OPEN, engine FAIL
==========================  ========  =========  ===============================================

The engine's flow waited for the lane's views, and the lane's sign-off ran beside the engine's placement. The whole build, own checks included, took from 20:53 to 01:53 on 8 threads, with other work on the machine. The first ``signoff run --release`` of the engine was stopped by the kernel when the machine ran out of memory beside the own checks, and ran again after them.

Sign-off verdicts
-----------------

==========  ===================================  ==================================================================
Level       ``signoff run --record``             failed or open checks
==========  ===================================  ==================================================================
dq_lane     SIGNOFF OPEN, 25 passed               slack (setup -0.117 ns at SS), electrical (126 slew pins at SS)
dq_engine   SIGNOFF FAIL, 20 passed               crossings, routing, drc (a pending row with nothing under it), slack; open rtl, clocks, electrical, levels
==========  ===================================  ==================================================================

With ``--release``, the lane was SIGNOFF FAIL (26 passed; slack and electrical fail, since no item may be open). The engine's run under the release bars failed crossings, electrical, slack, clocks, routing and rtl, and passed the other 19 checks that it finished (mutants among them), so its verdict is SIGNOFF FAIL. It ran on 3 cores after the kernel had stopped its first attempt, and its DRC deck, levels, goals and record had not finished when it was stopped at 02:33, so its last line was never printed. The lane's DRC deck, LVS, IR (0.36 %), hold (+0.006 ns), clock checks (slew 42.8 ps at TT, port skew 14.8 ps) and every logic check passed.

At the engine, these failed or stayed open:

- Setup at SS, func: -0.095 ns from ``u_lane3/scan_out[0]`` to ``scan_end_12_reg/SI`` (14 endpoints). The functional-mode exception for these SI pins came after the release (commit 1912bb5).
- Hold at every corner: -0.050 ns (SS), -0.065 ns (TT) and -0.072 ns (FF), all on scan hops between ``u_unit_queue/info_field`` registers. Their clock pins see 108 to 111 ps of slew behind one leaf of the tree builder, which makes the capture clock 168 ps later than the launch in the worst pair. engine-r3 passed hold at every corner with the same scripts, so this leaf is a property of this placement.
- Clock slew: 107.9 ps at TT (28 of 4,091 top clock pins), the same leaf. Data slew: 68 pins at SS.
- Crossings: ``scan_in[0..15]`` into the lanes' scan inputs were unlisted asynchronous crossings, because the functional-mode false path makes the ports asynchronous. A static entry with its reason followed the release.
- Routing: two M7 spacing faults between ``core_clk`` and ``dec_data[19]`` and ``[20]`` beside the clock pin. The floorplan leaves a free pitch on each side since commit fbafc36.
- rtl: 277 registers, from synthesis's register names, settled in flow/synth.tcl after the release (runs/logic-checks.rst).
- DRC: the deck passed on 456 of 2,278 windows, so the pending row for it had nothing left under it.
- levels: the lane's own run is OPEN.

The IR drop passed (0.87 % on VDD at the top, 0.78 % on VSS), and so did LVS, equivalence, gate simulation, the benches, coverage and mutants. The engine's power is 181.6 mW.

Own checks
----------

==============================  ===========================================================================
Check                           Result on release 1.0
==============================  ===========================================================================
flat timing, lanes linked       setup -116.6 ps at SS func (the lanes' loop), passes elsewhere; hold -50.2 (SS), -65.0 (TT), -71.7 ps (FF), the same scan hops
flat clock insertion, SS        455.9 ps, passes 595 ps
flat clock skew                 129.1 ps at SS (326.8 to 455.9 ps), 107.2 ps at TT, 99.9 ps at FF, against 100 ps
clock slew, every clock pin     lane pins pass (59.4 ps at SS); 34 top pins over 60 ps (31 registers), worst 110.7 ps
lane clock trunks               17 segments below M5 over 2 um, worst 4.39 um on M4
top clock trunks                23 segments below M6 over 2 um, worst 6.92 um on M4
scan shift and functional       passes at both levels, 41,635 flops in 20 chains, 2,620 shift cycles
scan-port netlist check         passes at both levels
SLVT share                      lane 22.4 %, top 16.2 %, engine 21.9 %, against 35 %
channels                        8.016 um between lanes, 18.108 um top channel
lane utilization                54.7 % of the core less the SRAMs, against 55 +- 2 %
four-state simulation           passes
==============================  ===========================================================================

The top's registers arrive at 326.8 to 447.4 ps and the lanes' at 404.5 to 455.9 ps, as in engine-r3. The fix for the top's branch target (commit 45714ff) came after the release.

Hand-off
--------

``make handoff`` wrote 31 files into build/handoff and every check that reads them back passed. The manifest lists the engine's constraints and pin report twice, a fault of the manifest writer that was noticed and left.

==========================  =========  ==========================  =========
File                        Size       File                        Size
==========================  =========  ==========================  =========
dq_lane.gds                 123.7 MB   dq_engine.gds               196.9 MB
dq_lane.lef                 48.9 kB    dq_engine.lef               55.8 kB
dq_lane_SS.lib              225.8 kB   dq_engine_SS.lib            205.6 kB
dq_lane_TT.lib              225.5 kB   dq_engine_TT.lib            205.3 kB
dq_lane_FF.lib              225.4 kB   dq_engine_FF.lib            205.3 kB
dq_lane_SS.spef             147.9 MB   dq_engine_SS.spef           57.0 MB
dq_lane_TT.spef             147.9 MB   dq_engine_TT.spef           57.0 MB
dq_lane_FF.spef             147.9 MB   dq_engine_FF.spef           57.0 MB
dq_lane.v                   15.0 MB    dq_engine.v                 5.6 MB
dq_lane.pg.v                24.7 MB    dq_engine.pg.v              22.3 MB
dq_lane.func.sdc            123.0 kB   dq_engine.func.sdc          104.5 kB
dq_lane.shift.sdc           118.7 kB   dq_engine.shift.sdc         101.6 kB
dq_lane.pins.rpt            116 B      dq_engine.pins.rpt          319 B
dq_lane.clock_wires.rpt     1.2 kB     dq_engine.clock_wires.rpt   1.6 kB
==========================  =========  ==========================  =========

Clock wire by layer
-------------------

=====  ===============  ==============  =================  ================
Layer  lane trunk (um)  lane leaf (um)  engine trunk (um)  engine leaf (um)
=====  ===============  ==============  =================  ================
M2     18.2             7,640.5         129.4              3,785.7
M3     150.1            7,424.9         177.0              4,243.3
M4     230.3            2,058.6         140.5              444.1
M5     2,875.5          43.5            147.3              93.9
M6     1,282.5          7.7             3,778.6            3.8
M7     n/a              n/a             2,817.9            0.0
=====  ===============  ==============  =================  ================
