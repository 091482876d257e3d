Mutants at both levels
======================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in control logic at each level, and counts one as caught when a bench run fails or hangs. Both levels share the engine's testbench, since the lane is tested where it stands. The first runs on the lane RTL of commit 3d36696, with the generated cases of that commit, missed the bar of 26 of 30 at both levels.

==============================  ===========  ===========
Mutants, default draw           3d36696      9817dfe
==============================  ===========  ===========
engine, all modules (bar 26)    22 of 30     28 of 30
engine, control (bar 14)        18 of 20     19 of 20
lane, all modules (bar 26)      23 of 30     27 of 30
lane, control (bar 14)          14 of 20     14 of 20
==============================  ===========  ===========

Each survivor was run alone with its mutant switched on, and the input that exposes it was worked out from its RTL line. The shapes and extremes scenarios then gained units that reach them: one coefficient per unit for every last-position group of every coded size, luma and chroma, in each lane; a unit coded only at DC followed at once by a unit of another coded height; units with half their subblocks empty in 8x32, 16x32 and 32x32 shapes; a snapshot with contexts at probability 32767; dense units with magnitudes spread on a log scale; small dense units that run out of bins; and, in each lane, a 32x32 unit whose winning path holds 1,024 to 1,027 bins right after an even level from the state of the lane's number. Most of these units enable one lane only, so that its cost reaches the decision port. No other scenario changed, and the bench figures stayed as they were. Bench simulation time for all runs went from 4.0 to 7.6 seconds.

Survivors left
--------------

None of these can be exposed by a legal input, so none has a test.

- Engine, ``lvl_data`` reset value bit 10: it shows only while ``lvl_valid`` is low, and the interface gives no value for ``lvl_data`` then.
- Engine, the level FIFO's clear raised in the handshake's release state instead of its clear state: the hold is on in both states and no write comes between, so both pointers end at zero either way.
- Engine, lane 3's word-end flag stuck at 1: the extra survivor-memory writes of partial words go to the same address and are overwritten by the whole word. Only traceback timing changes, and no port bounds it.
- Lane, the greater-than-1 read for level 1 and the compare ``level >= 2``: both act on the even-level slot, whose level is always 2 or more.
- Lane, a constant bit of the bypass length: it is selected only for levels of 16,400 or more, and levels stop at 8,193 with two candidate levels.
- Lane control mutants 95, 97, 98, 104, 106 and 107: each changes only a register that is cleared or loaded again before it is read, in every stimulus that the engine can give its lanes (the result's valid after reset, configuration registers that change only with ``cfg_valid``, the unit width loaded at every first coefficient, a rate write during reset, and the last rate word written again with its own value).

The lane's control count stands exactly at the bar. A bench of the lane alone, listed as an extra bench, could drive the lane's ports in ways the top never does (a rate write during reset, a changing ``rate_data`` while ``rate_valid`` is low) and catch 104 and 106. It has not been written.

Default draw on 8f04821
-----------------------

The sign-off mutant runs on commit 8f04821 caught 27 of 30 and 19 of 20 at the engine, and 27 of 30 and 14 of 20 at the lane. The engine's survivors were the ``lvl_data`` reset bit and the level FIFO's clear state listed above, and two new ones:

- Engine, lane 3, bit 14 of ``b & c`` stuck at 0 in the second carry-save stage of the compare (``rtl/dq_lane_acs.sv:83``), where state 0 weighs level 0 against the even level of predecessor 0. The record names it after ``u_context.g_copy[0].g_border[0].u_column.win``, the net that carries the state's win vector into the level store. The lost carry lowers the difference by 32,768, so the compare can change only where the even level costs 0 to 32,767 more than level 0 and bit 14 of the stage's inputs reads 0, 1 and 1. Both candidates take the predecessor's cost as base, except at the last position of a subblock with no nonzero level, where level 0 takes the empty-subblock cost, lower by at most 4,080 (Trellis and rate model, Subblock flags). The even level of Q0 lies within 64 of ``t``, so its level part is at most 5,356, both rate parts are below 512, and level 0 can only win with a distortion below 16,384. A 0 on the first input at bit 14 then needs the two bases to straddle a multiple of 16,384, which sets bit 13 of the lower base and clears it in the higher one. The third input then needs bit 13 of level 0's distortion clear, and the first stage gives no carry into bit 14. No input reaches the case, in any lane or at any higher bit of this term. An SMT check (z3, bit vectors) of the two stages with these operand bounds finds no counterexample; it finds one only when the bases are 8,192 apart and the level part is near 8,191, which the RTL cannot produce.
- Engine control, ``u_packet.rebuild_word[5]`` stuck at 0 in its hold path (``rtl/dq_packet.sv:357``): the word counter is loaded with 0 at every rebuild start and read only while ``rebuilding`` is high and one cycle after, so the value that it holds between rebuilds is never read.

The word-end flag of the earlier draw was not drawn this time.

Low carries of the compare
--------------------------

Bits 11 to 13 of the same ``b & c`` term can change a compare when two candidate costs lie a few thousand apart, which happens with small coefficients (``t`` below 64) at the top distortion scale. No scenario held such units, so a fault there would have survived if drawn. The scenario ``small_levels`` adds eight one-lane units in each lane (4x4 and 8x8, luma and chroma) at distortion scale 65,535 and unity quantizer scale, with magnitudes from 1 to 63 on a log scale. It adds 1,675 core cycles (1 % of the bench) and 0.07 s of simulation, and no bench figure changed. An RTL copy outside the repository forced each of bits 11 to 13 of the term to 0 in each of the 18 compares of each lane, every case was run through the bench, and a copy of the reference model with the compare written bit for bit predicted the new run's result in all 216.

====  ==================================  ======================================
Bit   State 0, entries 0 and 1, lanes     Compares caught of 18, lanes 0 to 3
      caught (before, after)              (before, after)
====  ==================================  ======================================
11    0, 4                                13 13 14 9, 16 15 16 12
12    0, 0                                13 9 14 10, 13 11 14 10
13    0, 0                                11 8 9 10, 11 8 9 10
====  ==================================  ======================================

With bit 11 of that compare forced to 0 in lane 0, ``small_levels`` fails (decision 0, tag 0: got 0000000f50, expected 0000000e07), and it passes on the unchanged RTL. The default draw gives the same counts as before at both levels. 71 of the 216 cases stay uncaught. At bits 12 and 13 of state 0, entries 0 and 1, and of state 2, entries 1 and 2, an SMT check of the compare alone shows no change while both candidates share the predecessor cost, and only the subblock-restore case is left open, which no random unit reached. The same pair under Q1 (state 1, entries 0 and 1, and state 3, entries 1 and 2) was caught at no bit, although the SMT check finds bit-11 operands for it, and none of 1,200 random small-coefficient units in the model changed an output there. The gate-level simulation was not run with the new scenario outside sign-off. The bench now holds 12 runs, the most that sign-off takes, so a further scenario must join an existing run.

Default draw on 8455a4a
-----------------------

The mended level FIFO and level-flag contexts change the RTL that the draw reads. ``signoff run --only lock,design,bench,coverage,mutants`` on 8455a4a caught 27 of 30 and 19 of 20 at the engine, and 27 of 30 and 14 of 20 at the lane. The lane's survivors are those listed above. At the engine the ``lvl_data`` reset bit, the level FIFO's clear in the release state and bit 14 of the compare's ``b & c`` term survive as before, and there is one new control survivor:

- Engine control, ``offer_stored`` set to 1 in the branch that offers a held start beat after an entropy reset (``rtl/dq_level_fifo.sv``, the branch that clears ``held`` when ``present``). ``held`` is set only by a load that pops an entry, and the same load sets ``offer_stored``. The one branch that clears ``offer_stored`` and leaves ``held`` set is a hold with ``lvl_ready`` high, and a hold can meet a held beat only in the clearing handshake after a core reset, whose clear resets both before the hold ends. ``offer_stored`` is therefore already 1 whenever the branch runs, and no input can expose the mutant.
