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
