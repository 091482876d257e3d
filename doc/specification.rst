Chimbote-DQ specification
=========================

Chimbote-DQ is the dependent-quantization trellis engine of a 4K60 VVC encoder, in ASAP7 at 800 MHz at the long-life grade. It takes the forward-transformed coefficients of up to four transform candidates of one transform unit, one candidate per lane (DCT-2, an MTS pair or an LFNST index), runs the four-state trellis over quantizers Q0 and Q1 in every lane at one coefficient per cycle, and returns the winning candidate on the decision port and its levels on the level stream.

The design has two levels. ``dq_engine`` is the top. It holds four instances of the hardened partition ``dq_lane`` (``u_lane0`` to ``u_lane3``), the shared logic and four SRAMs. Each lane holds four SRAMs, so the engine has 20 instances of ``fakeram_256x64`` (256 words of 64 bits, typical Liberty only). What the lanes compute is defined in the chapter Trellis and rate model, and the ports and packets in the chapter Interfaces.

Clocks and modes
----------------

============  ==========  =============================================  ====================================
Clock         Period      Source                                         Domain
============  ==========  =============================================  ====================================
``core_clk``  1.250 ns    port on the south edge, channel of lanes 1, 2  lanes and all top logic but the level stream
``ent_clk``   1.666 ns    port on the notch edge, near the inner corner  read side of the level FIFO, level stream
============  ==========  =============================================  ====================================

The two clocks are asynchronous. In mode ``func`` the scan enable is held at 0. In mode ``shift`` it is held at 1 and the tester drives both clock ports at 10 ns. Scan is full scan, with chains kept within one clock domain: four chains in each lane, three core chains at the top and one short entropy chain, 20 in all. Each lane chain ends in a top register near its ``scan_out`` pin, because the lane-3 chains have about 450 ps of the 530 ps budget inside the top. Clock gates are ICG cells behind ``dq_clock_gate``, with the test enable on ``scan_en``.

The ``core_clk`` port stands on the south edge at the foot of the channel between lanes 1 and 2, beside the decision pins. An earlier plan put it on a notch edge near the inner corner. That pin faces the entropy coder's macro on one side and the L on the others, and the chip can route over neither (M8 and M9 are power over the L, and the lower layers belong to the block), so the clock could not reach it. From the south pin the clock trunk runs north on M7 in the channel between lanes 1 and 2 to the root in the top channel, and that length counts in the 595 ps insertion limit. ``ent_clk`` stays on the notch edge, since the entropy coder in the notch supplies it.

Resets
------

``core_rst_n`` and ``ent_rst_n`` are asynchronous and active low at the ports. Each is synchronized by a three-stage synchronizer in its own domain (three stages for the MTBF over ten years), and every flip-flop behind it has a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. The lanes receive the synchronized core reset through the lane bus pipeline, at the same depth as their data. The effect of each reset on traffic in flight is given in the chapter Interfaces.

Each reset must be held low for at least 8 cycles of its own clock. A low level shorter than one cycle can be missed by the synchronizer. The 8 cycles cover the three synchronizer stages and leave margin for the clock edges, and every pipeline register clears in the first cycle of the synchronous reset.

The core side runs a handshake with the entropy side after either reset. It raises a request from a register (a decode of its sequencer state could glitch where the entropy side samples it), the entropy side sees the request through its own three-stage synchronizer, and the acknowledge returns the same way. There are two kinds of handshake.

- After a core reset, alone or with an entropy reset, the handshake empties the level FIFO. The core side freezes its write pointer, the entropy side clears its pointers when it sees the request, and the core side clears its write pointer after the acknowledge. A Gray pointer therefore never changes by more than one bit where the other side can see it.
- After an entropy reset alone, the handshake clears nothing and does not stop the core side, which goes on reading level units into the FIFO. The entropy side holds its output until the request falls.

The core side tells the two kinds apart by a clear flag, which it sets in its own reset and drops when the sequencer returns to idle. The flag crosses on a three-stage synchronizer of its own, and the entropy side clears only while both the request and the flag are high. The ports wait for the handshake (chapter Interfaces, section Resets), so it sets no longer external minimum.

Floorplan
---------

The outline is an L in a box of width W and height W/2. The entropy coder's hard macro fills the notch, the northeast quarter of W/2 by W/4. The four lanes stand in one row along the south leg, west to east, all in R0 with their pin edges to the north. Lane 3 at the east end is the farthest from the input. A top channel of height s runs along the north of all four lanes, under the top region and under the notch, and carries the lane buses, the lane pipeline registers and the clock trunk. The top region fills the northwest quarter.

With a lane of w by h, plain channels of c between lanes and the top channel s:

- W = 4w + 3c;
- h = W/4 - s.

The channel height s is set from the wires that cross the cut east of the inner corner. To lanes 2 and 3 these are the shared buses once (the shared ``cfg_`` fields and ``cfg_base``, 52 wires, ``rate_``, 71, and the shared ``trace_`` fields, 20) and for each lane its own 63 wires (``coef_`` 19, its own ``cfg_`` fields 7, ``cost_`` 28, ``trace_start`` 1 and scan 8), plus the merged traceback return of 76 wires. That is 347 wires, and about 20 level pins on the notch's south edge east of the cut add to them. At s = 18 um the cut offers 375 M4 and 281 M6 tracks, and M2 adds about 460 more where the channel's cells leave it free. After the power straps and the router's layer adjustment about 460 M4 and M6 tracks remain, against about 370 wires. The global-route trial of the top reads this cut: 378 nets cross it, using 82 % of M2, 62 % of M4 and 54 % of M6, with no overflow.

A lane stores the rate table (208 slots of 16 bits, 3,328 bits), the level stores of the four states (159 values of 4 bits each, 2,544 bits), the per-state cost, budget, subblock map and zero-subblock terms, and the pipelines, about 9,150 flip-flops in all. The plan's first estimate counted the stored bits alone, about 4,000 um2 of cells, and gave w = 104 um, h = 92 um, c = 8 um and s = 18 um in a box of 440 by 220 um. The first synthesis gives about 9,100 um2 of cells a lane, because the selection logic around the stored bits is as large as the bits themselves, so the lane is sized from that netlist.

The lane is sized by the utilization measure below, from the scan-inserted netlist with an allowance of 5 hold buffers for each SRAM input and the growth from global placement to the placed lane. The first placement measured 13 % growth, and sizing at 55 % with it gave w = 161.1 um and h = 149.0 um. That outline is held. The current flow grows the lane by 9 % (50.5 % at global placement and 54.8 % placed on lane-r15), and at 55 % with that growth the current netlist (77,021 cells, 10,448 um2) keeps w and h. With c = 8.016 um (so that the lanes' M5 pins stay on the top's tracks), W = 4w + 3c = 668.6 um, and h = W/4 - s gives s = 18.1 um. The bounding box is 668.6 by 334.3 um and the notch 334.3 by 167.1 um. The figures of each placement stand in the runs records.

Utilization in a lane is measured as standard-cell area (taps included, fill excluded) over the core area less the SRAM footprints, on the placed lane before the clock tree. Sign-off's own figure, which counts the SRAMs, is reported beside it.

==============================================  ============================================================
Item                                            Place
==============================================  ============================================================
packet decoder and context SRAMs                west part of the top region, beside the ``in_`` pins
rate-table builder                              middle of the top region, above lanes 0 and 1
compare, level SRAMs, level FIFO                southeast corner of the top region, at the inner corner
``lvl_`` pins, ``ent_clk``                      both notch edges, within about 30 um of the inner corner
``core_clk``, ``dec_`` pins, decision register  south edge, at the foot of the channel between lanes 1 and 2
``in_``, ``scan_``, reset pins                  west edge
==============================================  ============================================================

Inside a lane the four SRAMs stand along the south edge in two pairs, each pair with its pins facing a shared channel, the survivor pair nearer the add-compare-select. The front end sits near the north pins, the add-compare-select and context tracking in the middle band, and traceback between the SRAM pairs. Every lane pin is on the north edge on M5, with the clock pin at its middle.

The notch is obstructed on every layer. Beside each notch edge the layers whose tracks run along that edge (M3, M5 and M7 on the west edge, M2, M4 and M6 on the south edge) are obstructed in a band of 0.1 um as well, so that no via on the track nearest the edge puts its pad on the crossing layer closer to the notch than the spacing rules allow. The pins on the notch edges are 0.384 um long and are reached from their inner ends, outside the band. The south row of level pins starts 1.968 um east of the inner corner at a pitch of 0.768 um, which keeps every pin at least 132 nm west of the VSS M5 strap to its east, so that each strap reaches the top row's VSS rail below the pins; the grid stage fails when any stretch of a row's rail lies farther than the strap pitch (5.4 um) from a via stack to M5.

Physical budgets
----------------

======================  ====================================================================================
Item                    Budget
======================  ====================================================================================
setup corner            SS, 0.63 V, 100 C, cells late 1.09 (5 % OCV and 4 % aging) and early 0.95, nets 1.05 and 0.95, SRAM 1.14 and 0.90
hold corners            SS and FF, same derates
uncertainty             setup 40 ps, hold 8 ps, every mode
transition              90 ps on data, 60 ps at every clock pin at every corner
clock                   insertion from the ``core_clk`` port to any register or SRAM at most 595 ps, skew at most 100 ps, both flat across the hierarchy. Trunks above the leaf buffers on M5 and M6 in the lanes and M6 and M7 at the top
threshold voltage       SLVT at most 35 % of the cells of each level and of the engine
layers                  lanes M1 to M6 (power pins on M6), top signals to M7, M8 and M9 power only
IR drop                 2 % per rail in total, 0.5 % inside a lane and 1.5 % in the top grid, with 3 mW per SRAM
======================  ====================================================================================

The SRAM has only a typical view, so its derate is 10 % on each side, with the 4 % aging added to the late side.

Every lane port is registered on both sides of the boundary, so each boundary signal is a flop-to-flop path that the top and the lane share. The top's part is its wire along the channel, which can run to lane 3 at the far end of the leg, so it gets half of the period. The lane's input budget is therefore an input delay of 625 ps, and its output budget an output delay of 625 ps, both counted from the mean clock arrival.

Clock distribution
------------------

The core clock reaches every register and SRAM through trees that the flow builds by script. The buffers of these trees and the lane's clock gates (ICGx5_ASAP7_75t_SL) are SLVT, and the top's clock gates are ICGx2_ASAP7_75t_R, which is RVT. The decision port sets the insertion that the design can take: its 680 ps output budget leaves 530 ps after the clock edge at the port for the decision register's insertion, its clock-to-output and the wire to the pin, so that register can take about 450 ps, and under the 100 ps skew limit every other register sits within that window too. The budget is split at SS as follows.

=============================================  ==============  ========================================================================================================================
Part                                           SS budget       Structure
=============================================  ==============  ========================================================================================================================
top, ``core_clk`` port to each lane clock pin  at most 200 ps  port buffer, M7 repeaters up the channel between lanes 1 and 2, hub in the top channel, balanced H to one tap a lane pin
lane, clock pin to any register or SRAM        at most 260 ps  buffer at the pin, buffered H over the lane, taps, gate copies and register buffers
top, port to its own registers and SRAMs       at most 460 ps  taps from the hub, its own buffered tree over the top region
=============================================  ==============  ========================================================================================================================

Skew is at most 100 ps flat. The lane aims at 50 ps inside itself, so that the spread between the four lane pins and the window of the top's own registers can take the rest.

Inside the lane, a BUFx16f at the clock pin drives a buffered H: a BUFx16f at the lane's middle, one in each half, one in each quadrant and one in each cell of a 4 by 4 grid. Each cell buffer drives the cell's taps (BUFx16f), and a tap drives at most 10 loads. The loads are clock gates, a BUFx16f for each SRAM at its clock pin and a BUFx16f for each group of ungated registers. Every clock gate is copied for each group of at most 16 of its registers in one grid cell, taken in 4 um bands, and each copy stands at its group, takes the gate's enable and drives the group directly. Every register and SRAM is therefore exactly seven cells below the pin (pin buffer, middle, half, quadrant, cell, tap, then gate or buffer), and no tree builder or delay buffer is involved. The copies are ICGx5. With ICGx4, a leaf of 16 registers reached 61.1 ps at SS after routing (lane-r3), and ICGx5 lowers the worst register clock pin at the tree stage from 58.2 to 50.0 ps on placement parasitics. The trunk nets run on M5 and M6 with double spacing (a non-default rule), and every clock net of the lane keeps M5 and M6 as its layers. The global router holds clock nets to their layers only while it clears overflow, so at both levels the route stage routes the trunk nets (every clock net that drives a buffer, a gate or a lane) once more on their own, with the clock layers as the only routing layers, and puts these routes and their guides in place of theirs in the full route; only the via stacks at the pins stay below the clock layers. The stage lists a trunk net that keeps a wire below them (a warning, FLW-51), which the clock wire check then judges on the detailed routes. The trunk guides on the clock layers reach two gcells to each side of the global route, since a wire with double spacing beside a power strap pair of a clock layer found no room in a guide one gcell wide, and the detailed router then took M4 for up to 3.3 um (lane-k2); with the wider guides no lane trunk segment below M5 is longer than 2 um (lane-k3).

The lane's clock pin is driven by a BUFx8 tap of the top within 2 um of the pin, and the lane's constraints and sign-off configuration give its clock port that driver.

At the top, the port buffer stands at the south ``core_clk`` pin and a repeater chain runs north on M7 in the channel between lanes 1 and 2 to a hub in the top channel. From the hub a balanced H runs along the top channel on M6 and M7 to a tap beside each lane's clock pin, so the four lane pins see the same arrival. The top's own registers and its clock gates hang from the trunk through a tree each, whose branch point brings them to the lanes' registers' arrival (the lane pin arrival plus the lane's clock-tree path in its timing view). Each branch leaves the trunk through a buffer of its own at the trunk driver that it taps, so that the branch's first span does not load the trunk net, which at an arm's end also runs about 84 um to each of its two lane taps. Each top SRAM has a leaf buffer of its own at its clock pin, beside the register tap nearest to it, since an SRAM on a register tap makes the tree builder put that tap's registers a level deeper. Where the tree builder leaves a leaf buffer more than 40 um from one of its loads, the leaves on that leaf's input net are pooled and their loads parted again, each part within a 40 um span and at most 20 loads (or the pool's largest leaf), with a copy of the buffer at each part's centre and a repeater half way to a part more than 40 um from its input's driver; the input net drives no more copies than the pool needs. After the tree, a trim balances the groups: each register tap, clock gate copy and SRAM leaf whose sinks arrive on average more than half a buffer early against a target gets one more buffer at its root, round by round on placement parasitics, and each lane gets one ahead of its tap in the same way. The target lies a fixed offset above the lanes' mean before the trim, chosen from the difference between placement parasitics and the routed layout's flat timing on an earlier build. The buffers ahead of the lane taps move the lane pins later than the 200 ps of the table above; the table's budgets plan the split, and the limits that the checks apply are the 595 ps insertion and 100 ps skew. ``ent_clk`` has its own short tree at the inner corner, where the level FIFO's read side and the level stream registers stand.

Timing exceptions
-----------------

The scan ports keep their budgets (500 ps in, 680 ps out) in every mode. Two exceptions on them limit the modes in which those budgets are checked, at both levels.

======  ====================================================================  ==================================================
Mode    Exception                                                             Evidence
======  ====================================================================  ==================================================
func    setup false path from ``scan_in`` and to ``scan_out``                 netlist check of the scan ports, functional scan run
flow    setup over 8 core or 6 entropy periods from ``scan_en`` and            spacing assertion of the scan shift bench
        ``scan_in`` and to ``scan_out``, hold at the launch edge
======  ====================================================================  ==================================================

In functional mode ``scan_en`` is held at 0 by case analysis, so every scan flip-flop captures D and every clock gate follows its functional enable. A ``scan_in`` port reaches only SI pins, at the top or, through a lane's ``scan_in`` pins, inside the lane. A lane's ``scan_out`` pin reaches only the SI pin of its chain's end register at the top. The chip observes the top's ``scan_out`` only in shift mode. No functional path therefore starts at a scan input or ends at a scan output, and the setup checks on them are false in functional mode. Hold is still checked, because it is the same check as in shift mode. Without the exception the top misses setup at SS by 0.488 ns from ``scan_in[12]`` into lane 3 and by 0.716 ns to ``scan_out[16]``, on wires that shift mode times against 10 ns.

Two checks on the final netlists back this exception. The netlist check (``tests/scan/check_scan_ports.py``) follows every ``scan_in`` net and every lane ``scan_out`` net through buffers, and fails on any load that is not an SI pin or a lane's ``scan_in`` pin. It also fails on a ``scan_out`` port that no scan flip-flop drives, and on any SE pin of a scan flip-flop or clock gate, or ``scan_en`` pin of a lane, that is not driven from ``scan_en`` through buffers. The functional run of the scan simulation (``tests/scan/run_scan.py``) holds ``scan_en`` at 0 in two copies of the final netlist for 800 core cycles after reset. One copy takes random scan inputs every cycle and the other takes 0, and the run fails if any output differs at any clock edge or if no traffic reached the outputs. The engine run replays the workload case, and the lane run drives random values on every input.

The flow times both modes in one session with ``scan_en`` free, so that shift paths get hold repair, and sign-off does not read that mode. The tester changes ``scan_en`` and ``scan_in`` at most once per 10 ns shift cycle, while both clocks are low. That is 8 core periods or 6 entropy periods, so the flow checks setup on the scan ports over exactly the shift period, with a hold multiplier one lower to keep the hold check at the launch edge. The scan shift bench asserts that its scan ports change at most once in any 8 core periods and only while both clocks are low, and a tester program must keep the same rule.

Power grid
----------

The lanes have M1 and M2 rails, M5 and M6 straps and M6 pins. The top repeats the lower grid in its own region and the channels, and carries M7 straps and an M8 and M9 mesh over the whole L. The mesh reaches the lane pins through via stacks on the M7 straps, and the SRAMs' M4 bars through the M5 straps. The M9 straps are the block's supply pins.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 10 12 11 13 13 41

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Gap between rails (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rows
     - top region and channels
   * - M5
     - vertical
     - 0.120
     - 5.4
     - 0.072
     - top region and channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.096
     - top region and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 4.856
     - top region and channels
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.072
     - over each lane in VSS and VDD pairs, one pair centred on the lane
   * - M8
     - horizontal
     - 2.0
     - 7.0
     - 1.5
     - whole L
   * - M9
     - vertical
     - 2.0
     - 7.0
     - 1.5
     - whole L

The grid is fed at the chip's bumps. The design assumes VDD and VSS bumps on a 35 um grid over the whole L, with the VSS bumps at (8.34 + 35i, 8.34 + 35j) um and the VDD bumps offset from them by half a pitch in both directions. That gives 131 VDD and 145 VSS bumps. Each rail's M8 and M9 straps repeat at a fifth of the bump pitch, centred at 8.34 + 7k um for VSS and 3.5 um further for VDD, so every bump lies at the middle of a strap crossing of its own rail. scripts/bump_sources.py places one feed point on M9 at each bump for the top's sign-off configuration, and fails when a bump is not on an M9 strap of its rail.

Sizing
~~~~~~

The top grid's share of the drop is 1.5 % of the 0.7 V supply (10.5 mV) per rail. Each lane draws the 38.1 mW of its own workload run, which is 54.4 mA over 161.1 by 149.0 um (2.27 uA/um2, or 1.59 W/mm2). One bump of each rail serves 1,225 um2, so a bump over a lane feeds about 2.8 mA. Each SRAM is taken at its Liberty power plus 3 mW, which is 5.28 mW for a top SRAM.

.. list-table:: Resistances
   :header-rows: 1
   :widths: 20 25 55

   * - Layer or cut
     - Resistance
     - Origin
   * - M6
     - 0.380 ohm/sq
     - platform RC, 11.86 ohm/um at the 0.032 um minimum width
   * - M7
     - 0.401 ohm/sq
     - platform RC, 12.53 ohm/um at 0.032 um
   * - M8, M9
     - 0.401 ohm/sq
     - the kit gives none, and the sign-off analysis takes the value of M7
   * - V6, V7
     - 8.2 ohm per cut
     - platform RC
   * - V8
     - 6.3 ohm per cut
     - platform RC

Along its straps, one rail of M8 or M9 has 0.401 x 7.0 / 2.0 = 1.40 ohm/sq. The lane's M6 pins (0.288 um at 5.4 um) give 7.1 ohm/sq and the M7 straps over the lanes 7.96 ohm/sq. With M8 and M9 at 35 um, as in run engine-r2, a rail's M8 and M9 straps met only at its own bumps, so its M9 straps carried no current and the north-south spread was left to M7.

.. list-table:: Via arrays
   :header-rows: 1
   :widths: 40 15 20 25

   * - Crossing
     - Cuts
     - Resistance (ohm)
     - One array per rail per
   * - M8 and M9, 2.0 by 2.0 um
     - 17 x 18
     - 0.021
     - 49 um2
   * - M7 and M8, 0.544 by 2.0 um
     - 7 x 26
     - 0.045
     - 75.6 um2 over a lane
   * - M7 and lane M6 pin, 0.544 by 0.288 um
     - 7 x 4
     - 0.29
     - 58.3 um2 over a lane

With the lane's current spread over its area, the drop is set by the mesh. Spreading from each bump costs about 2.8 mA x 1.40 ohm/sq / 2 pi x ln(35 / 2.0) = 1.8 mV, an M7 segment between M8 straps (7.0 um, 0.17 mA) 0.1 mV, an M6 pin between M7 straps (10.8 um, 0.13 mA) 0.24 mV, and the vias less than 0.1 mV. That is about 2.2 mV (0.3 %).

The top's sign-off analysis is harsher. It holds a lane as its abstract, ties the middle points of the lane's M6 pins together and draws the lane's whole current there, so 54.4 mA leave the grid along the lane's vertical centre line, 0.365 mA per um of lane height. This current reaches the line sideways, through M8 in parallel with the lane's M6 pins (1.17 ohm/sq together), from the bump columns of its rail on either side. For VDD in lane 1 these columns are 13.9 and 21.1 um away, which alone gives 0.365 mA/um x 1.17 ohm/sq x 8.4 um = 3.6 mV. The grid follows from this path. M8 is the only horizontal layer of the mesh, so it is dense, and one M7 pair stands on each lane's centre line, so that the current at the middle of each pin rises through its via stack without first running along the pin.

Drop
~~~~

Each figure below is the sign-off's static drop on the routed top of run engine-r2 with its supply wiring replaced by the grid in question, fed at all 131 VDD and 145 VSS bumps. The signal wiring of engine-r2 was kept, so new M7 straps can short to signal wires in those copies, which does not change the drop. The engine has not yet been rebuilt with this grid.

.. list-table:: Static drop of the top grid
   :header-rows: 1
   :widths: 40 15 15 30

   * - Grid
     - VDD
     - VSS
     - Worst points
   * - M8 and M9 at 35 um per rail, M7 rails 5.4 um apart (engine-r2)
     - 2.77 % (19.4 mV)
     - 2.57 % (18.0 mV)
     - ``u_lane1``, ``u_lane3``
   * - M8 and M9 at 7.0 um per rail, M7 rails 5.4 um apart
     - 1.59 % (11.1 mV)
     - 1.47 % (10.3 mV)
     - ``u_lane1``, ``u_lane2``
   * - M8 and M9 at 7.0 um per rail, M7 pairs centred on the lanes (this grid)
     - 0.82 % (5.74 mV)
     - 0.78 % (5.44 mV)
     - ``u_level_buffer/u_lvl1``, ``u_lane3``

With this grid the lanes read 3.9 to 5.7 mV on VDD and 3.5 to 5.4 mV on VSS, and the top's own cells at most 5.1 mV. The lane's own run adds 0.307 % on VDD and 0.291 % on VSS, so the totals are 1.13 % and 1.07 % against 2 %. In the middle row of the table, lane 1 on VSS reads only 4.0 mV, because one VSS strap of that pattern happens to cover the lane's centre line.

M7 is also the top's highest signal layer. The straps take the following share of it.

.. list-table:: M7 taken by the grid
   :header-rows: 1
   :widths: 35 40 25

   * - Region
     - Straps
     - Share of M7
   * - over a lane
     - 15 pairs at 10.8 um
     - 10.1 %
   * - each lane channel (8.016 um)
     - one strap of each rail
     - 13.6 %
   * - top channel and top region
     - one strap of each rail per 10.8 um
     - 10.1 %

The straps in the channels and the top region are those of engine-r2. In the channel between lanes 1 and 2 the VSS strap starts at y = 0.909 um, above the decision pins.

The grid keeps the deck's rules for wide metal and cuts. The M7 straps are 17 minimum widths wide (an odd multiple, under the 0.64 um maximum), the M8 and M9 straps stand at their 2.0 um maximum with a 1.5 um gap against the 1.0 um that wide edges need, and the V6 and V8 arrays use cut pitches of 0.078 and 0.114 um for the deck's 45 nm and 57 nm cut spacing.

Lane pipeline
-------------

The lane runs in this order.

1. Input register of every lane port.
2. Front end (``dq_lane_front``): scaling of the coefficient, the candidate levels of Q0 and Q1 and the distortion cost of each.
3. Rate precompute (``dq_lane_rate``): the rate table, written while the snapshot packet streams in, and for each position every context cost that any state can select, so that each candidate's rate is ready before the add-compare-select needs it. Front end and rate precompute share five stages.
4. Rate-context tracking (``dq_lane_context``): for each state the level store, the template sums for the next coefficient, the bin budget, the coded-subblock map and the zero-subblock terms.
5. Add-compare-select (``dq_lane_acs``): the one-cycle recurrence. The next coefficient's template sums are formed speculatively for every predecessor and candidate during the cycle, so the register-to-register loop is a context-selected rate, the compare tree and the select. Each pairwise compare is decided from the operands: the base, rate and level part of each candidate are reduced to carry-save form, and the difference of two candidates takes a single carry chain, so no carry-propagate add stands before the compare. A candidate whose base is saturated, or whose sum reaches all ones, compares as all ones, and two such candidates tie and are resolved by the candidate order. The registered cost comes from a separate adder beside the compare. The operand selects are registered per state together with the next position's flags, and the survivor select is formed again in each group of level-store bits (``dq_lane_store_copy``), so that its fan-out does not lengthen the loop. A position is taken only when the next one is already in the last front-end stage, or when it is the unit's last, so a gap in the coefficients holds the recurrence without adding latency.
6. Minimum over the end states and the cost output register.
7. Traceback (``dq_lane_trace``): at the end of a unit in the winning lane, the decisions are read back from the survivor memory, four coefficients per word and per cycle, and the levels are rebuilt from the coefficient buffer. Each word returned by the queue is registered before the walk, so that the SRAM access and the bank select take a cycle of their own, and the levels leave the lane one cycle after the word is read, still one word a cycle.

``CANDIDATE_LEVELS`` sets the number of nonzero candidate levels per quantizer (1 to 3). It moves the lane's size most and leaves the throughput unchanged. Its value is set from the first synthesis to the one whose lane comes nearest 26,000 cells, and the counts stand in the runs records.

Memories
--------

======================  ==============  =================================  ==========================================
Memory                  Instances       Word                               Use
======================  ==============  =================================  ==========================================
survivor queue          2 per lane      4 positions, 4 bits per state      written by the add-compare-select, read by traceback
coefficient queue       2 per lane      4 positions, 16 bits each          ``lo_0``, ``lo_1 - lo_0`` and sign, read by traceback
context store           2 at the top    4 context states                   8 snapshots of 64 words, read for a rebuild
level queue             2 at the top    4 levels                           winning levels in unit order, read out per unit
======================  ==============  =================================  ==========================================

Each pair is one queue of 512 words allocated by words, not by unit. A unit of N coefficients takes N/4 words. Its lane words are freed in unit order when its traceback ends, or after its decision when none follows. Its level words and its unit credit are freed when its last beat goes into the level FIFO, and an entry of the level FIFO is freed when the entropy side has accepted its beat (or skipped it after an entropy reset). A write has priority over a read of the same SRAM, because a unit writes one word in four cycles. The top admits a unit only when the lane queues and the level queue have room, counted in words and in units (at most 64), so small units follow large ones without waiting for a whole buffer. All lanes get the same allocation, since they run in lockstep.

Top units
---------

=====================  ==========================================================================================
Unit                   Function
=====================  ==========================================================================================
``dq_packet``          input register, header decode, configuration, snapshot writes, coefficient dispatch, word credits that drive ``in_ready``
``dq_rate_build``      turns each context's probability into bin costs as the snapshot streams in, and broadcasts the table to all lanes over ``rate_``
``dq_context_store``   the eight snapshots in two SRAMs, read back only for a rebuild
``dq_compare``         adds each candidate's discarded energy, compares the four costs, drives the decision port and starts traceback in the winner
``dq_level_buffer``    the winning-level queue of two SRAMs, read out for each unit from the last position's word down
``dq_level_fifo``      asynchronous FIFO from the core to the entropy domain with Gray pointers, and the level stream
``dq_lane_pipe``       registers on the lane buses in the top channel, equal in depth for every lane, so all lanes run in lockstep
``dq_reset``           the two reset synchronizers and the cross-domain reset handshake
=====================  ==========================================================================================

``rate_`` and the shared ``cfg_`` fields run once along the channel with a tap for each lane, and the traceback returns of lanes 2 and 3 are merged in the channel, since only one lane traces back at a time. Only the winning lane traces back. The decision path never waits on the level path, so back-pressure on the level stream stops new units at ``in_ready`` and never delays a decision.

Clock gating covers idle and disabled lanes, the rate-table words on their writes, the lane's last front-end stage and its add-compare-select state (both held while a gap in the coefficients leaves no next position), traceback, the rate builder, the level buffer and the level FIFO's entries.

Latency and throughput
----------------------

==============================================================  ===========
Register stage                                                  core cycles
==============================================================  ===========
input register                                                  1
header decode and dispatch register                             1
lane bus pipeline in the top channel (all lanes equal)          2
lane input register                                             1
front end and rate precompute                                   5
add-compare-select of the last coefficient                      1
minimum over end states                                         2
lane output register                                            1
cost return in the top channel                                  2
discarded energy added and saturated                            1
four-way compare and decision register                          1
total                                                           18 (limit 20)
==============================================================  ===========

The total is counted from the cycle in which the last coefficient beat is accepted to the cycle in which ``dec_valid`` is high. It is the same for every unit with a lane enabled, since the last coefficient never waits in the input register and a gap in the coefficients adds no latency.

A 16x16 unit with four candidates takes 256 coefficient beats and one configuration beat. A whole snapshot takes 52 beats, and a snapshot after a unit waits until that unit's last coefficient has passed the rate stage, about 8 cycles, so a snapshot every 24 units adds about 2.5 cycles per unit. The throughput target is 260 cycles per unit between configuration beats, stalls included. A configuration that names a slot other than the lanes' whole snapshot costs a rebuild of 52 reads from the context store and the builder's and channel's pipeline, about 60 cycles.

A 64x64 coding tree unit of 4:2:0 video has 6,144 coefficients, and 4K60 needs 122,400 of them per second, which is 6,536 core cycles each. Small units pay one configuration beat each, so a tree unit of 8x8 coding units (192 units) needs about 6,336 cycles.
