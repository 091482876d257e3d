Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. Rows 9 to 12 come from a second reading of the plan, and rows 13 to 21 from a review of the changed section Clock distribution of the specification, given with the statement of work alone. The state of each test (passing, failing or not yet run) is kept in the README and the runs records.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The configuration of unit k+1 reaches the rate lookup about 9 cycles after unit k's last beat, while a snapshot read back from a single-port SRAM and about 140 table writes take far longer. Units cost 262 to 357 cycles against 260, or are costed from a half-written table.
     - serious
     - The table holds bit costs only, for both components, and lambda enters through the per-unit distortion scale. The table is built while the snapshot streams in, snapshot beats wait until the previous unit has passed the rate stage, and a unit waits until its table is whole. A switch to another slot costs a stated rebuild.
     - bench runs ``workload`` (``FIGURE unit_cycles``, lambda and component changing with every unit) and ``slots`` (a snapshot that rewrites the slot named just before it, slot switches), levels checked against the reference model
   * - 2
     - A store of two rows and two columns bordering the coded region misses template taps: in an 8x8 unit the tap (4,4) of (3,3), and (7,4) of (6,3). Over the scan 5 taps per 8x8 unit, 33 per 16x16 and 161 per 32x32 fall outside it.
     - serious
     - The level store is kept by subblock: the current subblock, the row and column borders of the finished neighbours, and the corner value, at fixed places (Trellis and rate model, section Level store).
     - the reference model's tap self-check over every unit shape (``tests/test_model.py``), and the bench run ``shapes`` on 8x8, 16x16, 32x32 and 32x8 units
   * - 3
     - With one buffer per unit, the Cr 4x4 unit of an 8x8 coding unit waits about 20 cycles for the pair that Y8 used, so a tree unit of 8x8 coding units needs about 7,600 cycles against 6,536. A 32x32 unit followed by 4x4 units loses about 580 cycles, and a 4x4 stream runs at 0.81 coefficients per cycle.
     - serious
     - Each SRAM pair is one 512-word queue allocated by words. Writes have priority over traceback reads, the coefficient buffer is written at the add-compare-select stage, and the top admits units on word credits.
     - bench run ``mixed`` (``FIGURE ctu_cycles`` for the tree unit of 8x8 coding units, the intra tree unit of a 32x32 unit and 4x4 units, and a 4x4 stream, failing above 6,536)
   * - 4
     - A 96 by 90 um lane less four SRAMs holds 3,207 um2 of cells at 55 %, while double rate tables and 128-position stores alone take 2,869 um2 as scan flip-flops.
     - serious
     - One table bank per lane, the subblock store of row 2, and a lane outline set from the scan-inserted synthesis. That synthesis gave 2.7 times the planned cells, so the lane is 161.1 by 149.0 um and the box 668.6 by 334.3 um (specification, section Floorplan).
     - first synthesis of ``dq_lane`` with flip-flop count and cell area for each ``CANDIDATE_LEVELS`` value, and the floorplan check in CI
   * - 5
     - A 32x32 candidate with a DST-7/DCT-8 pair codes only its top-left 16x16, but the lane is told only the unit size. Chroma units need their own context sets and no field selects them.
     - moderate
     - The configuration carries the colour component and each candidate's coded region, and the lane port ``cfg_`` carries the coded width and height.
     - bench run ``shapes`` (32x32 and 32x16 units with MTS candidates, chroma units), checked against the reference model
   * - 6
     - A lane sized to 55 % of its synthesized area places at about 62 % once scan flip-flops and about 1,480 SRAM-input hold buffers are in, and sign-off's figure, which counts the SRAMs, reads about 74 %.
     - moderate
     - The measure is stated (cells over the core less the SRAM footprints, placed, before the clock tree), the lane is sized from the scan-inserted netlist with a hold-buffer allowance, and both figures are reported.
     - the floorplan check on the placed lane in CI, beside sign-off's placement figures
   * - 7
     - East of the inner corner the channel is the only path to lanes 2 and 3. At about 212 wires a lane and 37 level pins, 461 wires cross one cut against about 500 usable tracks in 12 um.
     - moderate
     - ``rate_`` and the shared ``cfg_`` fields run once with taps, the traceback returns of lanes 2 and 3 merge in the channel, and the channel is 18 um high.
     - global-route trial of ``dq_engine`` on its first floorplan, reading congestion at the cut
   * - 8
     - The SRAMs alone give 1.39 W/mm2 in a lane and the south leg reaches 1.6 to 1.85 W/mm2, so the one measurement on this kit scales to 1.5 to 3.1 % of drop against the 1.5 % top budget. The plan gave no straps and no feed.
     - moderate
     - An assumed 35 um bump grid with feed points on the M9 straps, listed in the integration notes, and strap widths set from the drop.
     - sign-off's IR check on ``dq_engine`` with the bump sources and each lane's own power run
   * - 9
     - The winning candidate can have a last position for which VVC cannot signal its transform: a DST-7 candidate with only a DC level, whose ``mts_idx`` is never sent, or an LFNST 4x4 region with a last position at 8, whose ``lfnst_idx`` is never sent. The decoder then applies another transform.
     - serious
     - Each candidate has a last-position rule in the configuration (any, past DC, 1 to 15, 1 to 7), and a path may start only where its rule allows. The all-zero result stays legal.
     - directed model checks in ``tests/test_review.py`` (a DST-7 ramp that would keep DC alone, an LFNST 8x8 unit that would start at 8) and the bench run ``review`` on the same units
   * - 10
     - Energy dropped by an MTS or LFNST zero-out is missing from the candidate cost: a 16x16 LFNST candidate pays nothing for a large DCT-2 coefficient at (12,0) that it discards, and wins.
     - serious
     - The transform engine reports each candidate's discarded energy, scaled as a cost, in the headers of the unit's first 8 coefficient beats, and the compare adds it before the four-way compare.
     - directed model check in ``tests/test_review.py`` (16x16 unit with a coefficient of 2000 at (12,0): the LFNST lane wins without its discard and loses with it), bench runs ``review`` and ``extremes`` (discards up to 2**24-1)
   * - 11
     - The trellis state cannot cost an all-zero 4x4 subblock. A 32x32 candidate with one isolated high-frequency level and 40 empty subblocks is charged 640 significance flags instead of 40 subblock flags, and 640 bins of the 1,792 budget, so the isolated level is dropped or the wrong candidate wins.
     - serious
     - Each state keeps the coded-subblock map for the flag's context, a nonzero bit and the zero levels' rate and bins within the subblock. A path entering a subblock pays the coded flag, and at the subblock's last position an all-zero path gets back its zero levels' rate and bins and pays the uncoded flag instead. A zero subblock that lost to another path within the subblock is not recovered (stated in Trellis and rate model, section Subblock flags).
     - directed model check in ``tests/test_review.py`` (32x32 unit with one level at (31,31) and 40 empty subblocks: each empty subblock costs its flag alone, the budget stays at 1,774 of 1,792, the level is kept), bench run ``review``
   * - 12
     - The ``core_clk`` pin on the notch edges near the inner corner faces the entropy coder's macro on one side and the L on the others, so the chip cannot route its clock to it. Block sign-off would pass and chip integration would find the pin unreachable.
     - serious
     - ``core_clk`` moves to the south edge at the foot of the channel between lanes 1 and 2, with its trunk on M7 to the root in the top channel, counted in the 595 ps insertion limit. The source of ``ent_clk`` on the notch edge is listed in the integration notes for the entropy coder's owner to confirm.
     - the floorplan check (pin sides) on the placed ``dq_engine``, and the flat insertion measurement after the top's clock tree
   * - 13
     - The lane and top trunks at RVT: 316 ps from the south pin to the farthest lane pin and 423 ps from the lane pin to a gated register behind the widest gate's copy with two leaf levels, 740 ps flat against 595 ps.
     - serious
     - The clock buffers are SLVT, and so are the lane's clock gates (ICGx5_ASAP7_75t_SL). The top's clock gates are ICGx2_ASAP7_75t_R (RVT). The lane tree has a fixed depth with no leaf levels: each gate is copied for every group of at most 16 of its registers in a grid cell and drives the group directly, and ungated registers hang from a buffer at the same depth.
     - lane tree trials at placement (run record Lane clock tree trials), the own flat clock check on the routed engine (insertion at SS)
   * - 14
     - The decision output budget of 680 ps leaves 530 ps from the clock edge at the port, so a decision register with SLVT clock-to-output can take about 450 ps of insertion, and under the 100 ps skew every register is then bound near 450 ps, tighter than 595 ps.
     - serious
     - The lane's share is cut to 260 ps and the top's to 200 ps at SS, so the flat insertion stays near 460 ps and the decision register shares the window of every other register.
     - sign-off output setup at SS on ``dec_*`` of the routed engine, the own flat clock check
   * - 15
     - Hanging the top's registers where the trunk arrival plus their leaf tree equals the lane registers' arrival needs about 250 ps of delay cells on each top branch, which the section neither shows nor budgets.
     - medium
     - With the lane's share at 260 ps the top's own branch needs about 200 ps after the hub, which its own buffered tree over the top region gives without delay cells. Any delay cell that remains is counted and reported.
     - the top's tree stage log (taps and their arrivals) and the own flat clock check (skew at SS)
   * - 16
     - With a 500 ps input delay counted from the clock edge at the port and the input registers clocked at 580 to 740 ps, every input path needs 111 to 271 ps of minimum delay for hold.
     - low
     - No change. The port budgets count from the mean clock arrival at the registers, so the insertion cancels, and the minimum input delay is 0 ps from that arrival.
     - sign-off input hold at SS and FF on the routed engine
   * - 17
     - An SRAM on a tap net gives 62 fF (68.9 ps slew at SS), two give 96.6 ps, and the SRAM clocks about 165 ps ahead of the gated registers of its cell.
     - serious
     - Each SRAM has a BUFx16f of its own at its clock pin, driven by a tap, at the depth of a gate.
     - lane tree trials at placement (slew at every SRAM clock pin at SS, TT and FF), the own clock check on the routed engine
   * - 18
     - Taps are not balanced against each other: a cell whose gate needs two leaf levels and one that needs one differ by 37 ps at SS, and an SRAM on a tap adds 11 ps, 48 ps of the lane's 60 ps before placement and OCV.
     - medium
     - Every cell has the same depth (tap, then gate or buffer, then registers), and a cell's loads are spread over taps of at most 10 loads each, so that no tap is loaded more than another.
     - lane tree trials at placement (skew at SS), the own clock check on the routed lane
   * - 19
     - The nets from a tap to its gates lie above the leaf level, so they must run on M5 and M6, while the section gives that rule to the trunk alone.
     - medium
     - Every clock net of the lane is routed with M5 and M6 as its layers, and the trunk nets also keep double spacing.
     - the own clock wire check on the routed lane and engine (segments below M5 or M6 longer than 2 um)
   * - 20
     - The lane and the top are matched at SS only, and at FF the lane's register arrives 19 ps after a top register through the wire of the lane side.
     - low
     - The skew and the hold between the top and the lanes are measured at every corner.
     - the own flat timing (hold at FF) and the own flat clock check at FF
   * - 21
     - The section does not say which port carries the shift clock, and a chain that crosses between ``ent_clk`` and ``core_clk`` registers would miss hold in shift by several hundred ps.
     - low
     - No change to the chains, which stay within one clock domain (Clocks and modes). Both clock ports carry the 10 ns shift clock.
     - the own scan shift simulation through all 20 chains on the routed engine

Further points of the review are taken into the specification without a row of their own. The latency table lists every register stage that is built, with the front end and rate precompute sharing five stages, and the total stays within the 20-cycle limit. The flat clock insertion is measured right after the first lane's clock tree, before the top's tree is designed, because the estimate of 530 to 570 ps leaves little of the 595 ps. The entropy chain holds only 100 to 200 flip-flops. The core reset alone clears the level FIFO's write side, so the bench's reset runs check that ``lvl_valid`` stays low and that no level unit is delivered without its end beat. The lane-3 chains end in a top register near the ``scan_out`` pins.
