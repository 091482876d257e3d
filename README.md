Chimbote-DQ
===========

Chimbote-DQ is the dependent-quantization trellis engine of a 4K60 VVC encoder, in ASAP7 at 800 MHz at the long-life grade. It takes the transform coefficients of up to four transform candidates of one transform unit, runs the four-state trellis over quantizers Q0 and Q1 in one lane per candidate at one coefficient per cycle, and returns the winning candidate on the decision port and its levels on a level stream in the entropy coder's clock domain. The top, `dq_engine`, holds four hardened lane partitions (`dq_lane`) and four of the 20 `fakeram_256x64` SRAMs.

![placed engine on the lane abstract, run engine-p3](runs/dq_engine_placed.png)

The design is not signed off. Both levels are placed on the designed floorplan (the lane in run lane-p5, the engine on the lane's abstract in run engine-p3), and no clock tree, routing or full sign-off run has been made yet. The open items are listed below.

Targets and results
-------------------

Figures come from the named run at the named commit. Timing is at the SS corner with the specification's derates and 40 ps of setup uncertainty, with ideal clocks before the clock tree. The engine is timed on the lane's timing model and the SRAM has a typical view only, so the placed figures are estimates.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| throughput, 16x16 units with four candidates | 260 cycles a unit | 258.26 | bench `workload` | 9817dfe |
| decision latency | 20 core cycles | 18 | bench, every run | 9817dfe |
| 64x64 tree unit, 4:2:0 | 6,536 cycles | 6,394 (8x8 coding units), 6,436 (32x32 and 4x4 units), 6,525 for a 4x4 stream scaled to a tree unit | bench `mixed` | 9817dfe |
| bench runs passing | all | 11 of 11 | `signoff run --only bench`, both levels | 9817dfe |
| mutants caught, all modules | 26 of 30 | engine 28, lane 27 | `signoff run --only mutants` | 9817dfe |
| mutants caught, control logic | 14 of 20 | engine 19, lane 14 | `signoff run --only mutants` | 9817dfe |
| lane cells, first synthesis | plan 26,000 | 71,282 (value 2 of `CANDIDATE_LEVELS`), 73,643 in the placed RTL | runs/lane-first-synthesis.rst, lane-p5 | be4a3aa, 3d36696 |
| top cells without lanes | plan 16,000 | 23,911 | engine-s1 | 84971a9 |
| lane placed worst setup slack | -0.063 ns at this stage | -0.055 ns | lane-p5 | 8970924 |
| engine placed worst setup slack | -0.063 ns at this stage | -0.002 ns | engine-p3 | 8970924 |
| lane utilization, cells over core less SRAMs | 55 % | 54.0 % (sign-off's measure with the SRAMs 59.4 %) | lane-p5 | 8970924 |
| SLVT share of cells | 35 % | lane 22.3 %, top 16.5 %, engine 21.8 % | lane-p5, engine-p3 | 8970924 |
| top channel at the cut east of the inner corner | no overflow | 383 nets, M2 84 %, M4 61 %, M6 51 %, no overflow | engine-p3 global-route trial | 8970924 |
| outline | L in a 2:1 box | 668.6 by 334.3 um, lanes 161.1 by 149.0 um | engine-p3 | 8970924 |
| early sign-off (constraints, exceptions, taps) | SIGNOFF PARTIAL | PARTIAL at both levels | `signoff run --early` | 8970924 |
| clock insertion, skew, clock slew, hold, IR drop, DRC, LVS | specification | not run | | |

Documents
---------

The specification is in doc/: the plan with its floorplan and clocking (doc/specification.rst), the trellis and rate model (doc/trellis.rst), the ports, packets and ordering rules (doc/interface.rst), the review table (doc/design_review.rst) and the integration notes (doc/integration.rst). runs/ holds the runs table and the records of the runs that decided something.

Tools
-----

The project needs the installed sign-off command `signoff` (version 1.6d was used), which judges every level: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The reference model uses the Python standard library only.

Test command
------------

    make check

It runs the model's own checks, the four-state simulation, `signoff run --only lock,design,bench,mutants` for `dq_lane` and `dq_engine`, the lane's flow through global placement with the flow's checks and the floorplan check, and `signoff run --early` at both levels. `.ci/run` installs what is missing and calls it.

Other targets: `make lane-place`, `make lane-abstract`, `make engine-place`, `make engine-route-trial`, `make lane-count`.

Open items
----------

Closed in this state: the specification, trellis chapter and interface document; the bit-exact reference model with its self-checks; the full RTL at both levels; the testbench with eleven runs; mutants above both bars; placement of both levels on the designed floorplan; the early sign-off at both levels; the global-route trial of the top channel.

Open:

- The lane is 2.7 times its planned size, so the engine is 668.6 by 334.3 um instead of about 440 by 220 um (runs/lane-first-synthesis.rst).
- The add-compare-select loop limits the lane, at -55 ps after placement with ideal clocks (runs/lane-place-4.rst). The clock tree and routing will take from that margin.
- 438 pins of the placed lane are above the 90 ps transition limit. All sit on constant nets, where a tie cell drives a buffer with many loads, and none carries a timing path.
- The top's scan chains are not stitched, and the 16 lane chains do not yet end in top registers. The RTL ties `scan_out` low, as the sign-off configuration states.
- The lane's control-logic mutants stand exactly at the bar (14 of 20). The six survivors change no output under any input the engine can give (runs/mutants.rst).
- No clock tree, routing, GDS, full sign-off run, coverage, gate-level simulation, IR drop or hand-off views yet. The Makefile has no hand-off target yet.
- The Golomb-Rice escape length and the last-position contexts of the rate model are approximations of VVC, stated in the trellis chapter.
