Chimbote-DQ
===========

Chimbote-DQ is the dependent-quantization trellis engine of a 4K60 VVC encoder, in ASAP7 at 800 MHz at the long-life grade. It takes the transform coefficients of up to four transform candidates of one transform unit, runs the four-state trellis over quantizers Q0 and Q1 in one lane per candidate at one coefficient per cycle, and returns the winning candidate on the decision port and its levels on a level stream in the entropy coder's clock domain. The top, `dq_engine`, holds four hardened lane partitions (`dq_lane`) and four of the 20 `fakeram_256x64` SRAMs.

![routed lane, run lane-r2](runs/dq_lane_routed.png)

The design is not signed off. Both levels have been taken through scan, clock trees, routing and GDS, and `signoff run --record` ran in full at both levels (runs lane-r2 and engine-r2). The lane is SIGNOFF OPEN on timing, clocks and slew. Every miss is listed in signoff/pending with its figure, and the open items are listed below.

RTL freeze
----------

The RTL is frozen at commit 2203121 (the registered FIFO clear request). From there on, an RTL change needs a reason from a report, a review or a failing test, stated in its commit message. CI judges coverage from the freeze on.

The floorplan that the freeze builds on is an L in a bounding box of 668.6 by 334.3 um, with the notch of 334.3 by 167.1 um at the northeast for the entropy coder's macro, and four lanes of 161.1 by 149.0 um each in one row along the south leg, with lane channels of 8.016 um and a top channel of 18.1 um.

Targets and results
-------------------

Figures come from the named run at the named commit. Timing is at the SS corner with the specification's derates and 40 ps of setup uncertainty. Sign-off figures are from `signoff run` in full on the routed level. The SRAM has a typical view only, so every figure that depends on it is an estimate.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| throughput, 16x16 units with four candidates | 260 cycles a unit | 258.26 | bench `workload` | 7b24cda |
| decision latency | 20 core cycles | 18 | bench, every run | 7b24cda |
| 64x64 tree unit, 4:2:0 | 6,536 cycles | 6,436 (32x32 and 4x4 units), 6,525 for a 4x4 stream scaled to a tree unit | bench `mixed` | 7b24cda |
| bench runs passing | all | all at both levels | `signoff run` at both levels | 4a78bba |
| coverage, lines and branches | 90 % | 100 % and 100 % at both levels | runs/coverage.rst | 7b24cda |
| mutants caught, all modules | 26 of 30 | engine 28, lane 27 | runs/coverage.rst | 7b24cda |
| mutants caught, control logic | 14 of 20 | engine 19, lane 14 | runs/coverage.rst | 7b24cda |
| lane cells, first synthesis | plan 26,000, sign-off bar 78,000 | 73,643 synthesized, 197,251 instances routed with fill | lane-r1 | 2870c0a |
| lane utilization, cells over core less SRAMs | 55 % | 54.0 % (59.4 % with the SRAMs) | own check on lane-p5 | 2870c0a |
| lane worst setup slack, SS, routed | 0 | -0.136 ns, 3,132 endpoints | `signoff run` on lane-r1 | 2870c0a |
| lane worst hold slack, routed | 0 | -0.079 ns at SS, -0.077 ns at FF | `signoff run` on lane-r1 | 2870c0a |
| lane clock skew, SS | 100 ps | 139.6 ps (313 to 453 ps) | own clock check on lane-r1 | 2870c0a |
| clock slew at every clock pin | 60 ps | 110 ps at the lane's clock port and SRAM clock pins | own clock check on lane-r1 | 2870c0a |
| lane trunks on M5 and M6 | pin access only below | 59 segments below M5 over 2 um, worst 38.8 um | own wire check on lane-r1 | 2870c0a |
| lane routing, DRC, LVS | clean | pass (the deck on 51 of 255 windows) | `signoff run --record` on lane-r2 | 6cf4996 |
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass, slack, clocks and electrical open | `signoff run --record` on lane-r2 | 6cf4996 |
| lane IR drop | 0.5 % | passes | `signoff run` on lane-r1 | 2870c0a |
| lane power, workload | | 38.1 mW | `signoff run` on lane-r1 | 2870c0a |
| lane scan shift, four chains | every chain | passes, 2,315, 2,314, 2,314 and 2,314 flops | own scan check on lane-r1 | 2870c0a |
| lane equivalence, RTL match, gate simulation | pass | pass | `signoff run` on lane-r1 | 2870c0a |
| engine routed, flow's own timing | 0 | -0.827 ns setup (path from scan_en into the entropy domain, flow mode only), -0.094 ns hold | engine-r2 | 4a78bba |
| engine sign-off setup and hold | 0 | -0.488 ns at SS (scan_in into lane 3), -0.716 ns to scan_out[16], hold -0.094 ns at FF | `signoff run --record` on engine-r2 | 4a78bba |
| engine flat timing, lanes linked | 0 | setup -819.7 ps at SS, hold -93.5 ps at FF | own flat check on engine-r2 | 4a78bba |
| flat clock insertion and skew from core_clk | 595 ps, 100 ps | 923.3 ps, skew 250.6 ps at SS | own flat clock check on engine-r2 | 4a78bba |
| top channel and lane channels | 18.1 and 8.016 um | 18.108 and 8.016 um | own channel check on engine-r1 | 43c6eef |
| SLVT share | 35 % | lane 22.3 %, top 14.2 %, engine 21.6 % | own check on lane-r2 and engine-r2 | 4a78bba |
| scan shift, all 20 chains | every chain | passes (lane chains 2,316 and 2,315 through the end registers, core chains 1,324, 1,324, 1,325, entropy chain 102) | own scan check on engine-r2 | 4a78bba |
| top routing | no overflow | no overflow, router 0 violations, sign-off routing and LVS pass | engine-r2 | 4a78bba |
| top DRC | no class beyond a stock block's | M4.W.3, M5.W.3, M7.W.3 on the top's pins (even pin widths), M5.AUX.3 at the lane clock pins | `signoff run --record` on engine-r2 | 4a78bba |
| engine gate simulation, equivalence | pass | pass | `signoff run --record` on engine-r2 | 4a78bba |
| IR drop at the top | 1.5 % | 2.77 % on VDD, 2.57 % on VSS, worst inside lanes 1 and 3 | `signoff run --record` on engine-r2 | 4a78bba |
| engine power, workload | | 180.4 mW | `signoff run --record` on engine-r2 | 4a78bba |

Documents
---------

The specification is in doc/: the plan with its floorplan and clocking (doc/specification.rst), the trellis and rate model (doc/trellis.rst), the ports, packets and ordering rules (doc/interface.rst), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst). runs/ holds the runs table and the records of the runs that decided something.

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

It rebuilds every level from the RTL to GDS (the lane first, then its views, then the top on them), runs `signoff run` in full for `dq_lane` and then `dq_engine`, and runs the project's own checks: flat timing across the hierarchy at every corner and mode, the clock-tree slew at every clock pin with the flat insertion and skew, clock wire by layer, the scan shift simulation through every chain at both levels, the SLVT share, the channel widths, the lane utilization and the four-state simulation. It takes several hours and runs outside CI. The stages are one Tcl script each under flow/, and each saves its database under build/LEVEL; a stage is redone only when the content of its inputs changes. Other targets: `make lane-final`, `make lane-abstract` (LEF and one Liberty view a corner, each in a session of its own), `make engine-final`, `make lane-count`.

Open items
----------

Closed in this state: the full RTL, frozen; coverage of every line and branch at both levels; both levels through scan, clock tree, routing with no overflow and no routing violation, fill and GDS; the lane's views from its routed database; the top's scan chains, with each lane chain ending in a top register at its pin; the bump feed points of the top; the project's own sign-off scripts, each seen to fail on a bad input; full sign-off runs at both levels, recorded in runs/signoff.csv; the flat timing across the hierarchy on the routed levels.

Open (each with its figure in signoff/pending):

- Clock trees: the lane spreads its registers over 140 ps at SS (limit 100) and the clock slew reaches 110 ps in the lane and 143 ps at the top (limit 60). Flat insertion is 923 ps against 595 ps, with 251 ps of skew, because the top's tree reaches the lane pins late and then delays its own registers to match the lanes. Trunks have long segments below their layers (runs/lane-route-1.rst, runs/engine-route-2.rst).
- Timing: the lane misses setup by 136 ps and hold by 79 ps, and the top misses setup on its unregistered scan ports in functional mode and hold on scan hops. No setup repair runs after the tree.
- The top's DRC deck rejects the top's port pins, whose widths are even multiples of the minimum width, and the lanes' clock pins where the top joins them. The top's pin widths are fixed in the floorplan script and not rebuilt; the lane's clock pin needs the same change and a lane rebuild.
- Static IR drop at the top is 2.77 % against 1.5 %.
- The rtl check at the top reports dec_data[26] and 302 registers of merged or renamed registers as differing; equivalence and gate simulation pass on the same netlist, and the cause is not settled.
- The lane's control-logic mutants stand exactly at the bar (14 of 20).
