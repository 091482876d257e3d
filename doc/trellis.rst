Trellis and rate model
======================

This chapter defines what one lane computes for one candidate of a transform unit. The reference model in model/ and the RTL implement it bit for bit. All quantities are unsigned integers unless a sign is stated, and every saturation is written out.

Unit geometry
-------------

A unit is W by H coefficients with W and H each 4, 8, 16 or 32 (``log2w`` and ``log2h`` from 2 to 5). It is divided into 4x4 subblocks, ``Ws = W/4`` by ``Hs = H/4`` of them. The scan is the diagonal scan of VVC at both levels. Inside a subblock the 16 positions are visited diagonal by diagonal (``d = x + y`` from 0 to 6), and on each diagonal from the bottom-left end upward (``x`` rising, ``y`` falling). The subblocks are visited in the same diagonal order over the ``Ws`` by ``Hs`` grid. Scan index ``n`` runs from 0 (the DC position) to ``N - 1`` with ``N = W * H``. Coefficients arrive in reverse scan order, from ``n = N - 1`` down to 0, and the trellis processes them in that order. "The next position" always means ``n - 1``.

Each candidate has a coded region of ``CW`` by ``CH`` (``log2cw``, ``log2ch``) at the top-left corner of the unit, taken from the configuration (see the interface chapter). A position is inside the coded region when ``x < CW`` and ``y < CH``. Outside it the level is forced to zero and costs no rate. A subblock is inside the coded region when its top-left position is.

Front end
---------

For a coefficient ``c`` (16-bit two's complement) the magnitude is ``a = |c|`` (so -32768 gives 32768) and the sign is ``c < 0``. With the unit's scale ``Q`` (16 bits), shift ``S`` (5 bits) and distortion scale ``D`` (16 bits):

- ``t = min((a * Q) >> S, 2**18 - 1)``. ``t`` is the magnitude in units of the quantizer step with four fractional bits.
- For quantizer ``q`` (0 or 1) the lowest nonzero candidate is ``lo_q = max(1, (t + 16*q + 16*(2 - C)) >> 5)``, where ``C`` is the parameter ``CANDIDATE_LEVELS`` (1 to 3). The sum inside is taken as a signed value and a negative sum gives ``lo_q = 1``. The candidates of quantizer ``q`` are level 0 and ``lo_q`` to ``lo_q + C - 1``, with candidate index ``j = 0`` for level 0 and ``j = 1 .. C`` for ``lo_q + j - 1``. ``lo_1 - lo_0`` is always 0 or 1.
- Because ``t`` is below ``2**18``, ``lo_0`` and ``lo_1`` are at most 8192 and fit in 14 bits.
- The reconstruction of level ``k > 0`` of quantizer ``q`` is ``r = (2*k - q) * 16`` in the units of ``t``, and 0 for level 0.
- The distortion cost of a candidate is ``J = min(((t - r)**2 * D) >> 16, 2**18 - 1)``, computed exactly before the saturation.

Quantizer Q0 serves states 0 and 1, and Q1 serves states 2 and 3. The state after a level ``k`` in state ``s`` is ``next(s, k & 1)`` from this table, which is the one of VVC.

======  =============  ============
state   even level     odd level
======  =============  ============
0       0              2
1       2              0
2       1              3
3       3              1
======  =============  ============

Read backwards, each state has two predecessors. The one with the lower number is predecessor A and the other is predecessor B.

======  =======================  =======================
state   predecessor A (parity)   predecessor B (parity)
======  =======================  =======================
0       0 (even)                 1 (odd)
1       2 (even)                 3 (odd)
2       0 (odd)                  1 (even)
3       2 (odd)                  3 (even)
======  =======================  =======================

Rate table
----------

The rate table holds two costs for each of 208 context slots: the cost of coding bin value 0 and of bin value 1, in units of 1/16 bit, 8 bits each. The slots are numbered as follows.

========  ======  ===========================================
slots     count   contexts
========  ======  ===========================================
0-35      36      luma significance (``SIG_L``)
36-59     24      chroma significance (``SIG_C``)
60-80     21      luma greater-than-1 (``GT1_L``)
81-101    21      luma parity (``PAR_L``)
102-122   21      luma greater-than-3 (``GT3_L``)
123-133   11      chroma greater-than-1 (``GT1_C``)
134-144   11      chroma parity (``PAR_C``)
145-155   11      chroma greater-than-3 (``GT3_C``)
156-157   2       luma subblock coded flag (``SBF_L``)
158-159   2       chroma subblock coded flag (``SBF_C``)
160-179   20      luma last x prefix (``LX_L``)
180-199   20      luma last y prefix (``LY_L``)
200-202   3       chroma last x prefix (``LX_C``)
203-205   3       chroma last y prefix (``LY_C``)
206-207   2       unused
========  ======  ===========================================

Below, ``c0[i]`` and ``c1[i]`` are the costs of bin 0 and bin 1 of slot ``i``, and a name such as ``SIG_L`` stands for the first slot of its group.

A context snapshot gives each slot a 15-bit probability ``p`` that the bin is 1 (in units of 1/32768). The builder turns it into costs with ``c1 = cost(p)`` and ``c0 = cost(32768 - p)``, where for a value ``v`` from 0 to 32768:

- ``cost(0) = 255``;
- otherwise, with ``m = msb(v)`` the index of the highest set bit and ``f`` the five bits of ``v`` below it (``f = ((v << 5) >> m) & 31``), ``cost(v) = min(255, 16 * (15 - m) - T[f])``;
- ``T[f] = round(16 * log2(1 + f/32))`` for ``f`` from 0 to 31, rounding halves up. The table is 0, 1, 1, 2, 3, 3, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13, 13, 14, 14, 15, 15, 15, 16.

Template
--------

Each trellis path keeps, for positions already processed, a stored value ``s = k`` for a level magnitude ``k`` up to 15, and ``s = 14 + (k & 1)`` above 15, so that the parity survives. The template of position ``(x, y)`` is the five positions ``(x+1, y)``, ``(x+2, y)``, ``(x, y+1)``, ``(x, y+2)`` and ``(x+1, y+1)``. A template position outside the unit, or not yet reached on the path, contributes 0. From the five stored values of the path:

- ``sum1 = sum(s if s < 4 else 4 + (s & 1))``;
- ``nsig`` = the number of nonzero ``s``;
- ``sumall = sum(s)``;
- ``sig_index = min((sum1 + 1) >> 1, 3)``;
- ``gt_index = min(sum1 - nsig, 4)``;
- ``rice = RICE[min(max(sumall - 20, 0), 31)]`` for context-coded levels, and ``rice0 = RICE[min(sumall, 31)]`` for bypass-coded levels, where ``RICE[v]`` is 0 for ``v`` of 0 to 6, 1 for 7 to 13, 2 for 14 to 27 and 3 for 28 to 31.

The context slots of position ``(x, y)`` with ``d = x + y`` on a path in state ``s`` are:

- luma significance ``SIG_L + 12 * max(0, s - 1) + sig_index + (8 if d < 2 else 4 if d < 5 else 0)``;
- chroma significance ``SIG_C + 8 * max(0, s - 1) + sig_index + (4 if d < 2 else 0)``;
- luma level flags ``G = 1 + gt_index + (15 if d == 0 else 10 if d < 3 else 5 if d < 10 else 0)``, used as ``GT1_L + G``, ``PAR_L + G`` and ``GT3_L + G``;
- chroma level flags ``G = 1 + gt_index + (5 if d == 0 else 0)``, used as ``GT1_C + G``, ``PAR_C + G`` and ``GT3_C + G``.

Level rate
----------

The Golomb-Rice length of a value ``v`` with parameter ``r`` is ``gr(v, r) = (v >> r) + 1 + r`` when ``v >> r`` is below 5, and otherwise ``5 + 2 * msb((v >> r) - 4) + r``.

Each path holds a remaining budget of context-coded bins. A level is context coded when the budget before it is at least 4, and bypass coded otherwise.

A context-coded level ``k`` at a position that is not the path's last position costs, in 1/16 bit, with the significance slot ``g`` and the level-flag slots of ``G``:

- ``k = 0``: ``c0[g]``;
- ``k = 1``: ``c1[g] + c0[GT1 + G]``;
- ``k`` of 2 or 3: ``c1[g] + c1[GT1 + G] + cpar + c0[GT3 + G]``;
- ``k >= 4``: ``c1[g] + c1[GT1 + G] + cpar + c1[GT3 + G] + 16 * gr((k - 4) >> 1, rice)``;

where ``cpar`` is ``c0[PAR + G]`` for even ``k - 2`` and ``c1[PAR + G]`` for odd. It uses ``1 + (1 if k >= 1) + (2 if k >= 2)`` bins of the budget. A bypass-coded level costs ``16 * gr(k, rice0)`` and uses no bins.

Last position
-------------

A path starts at its last position, the first nonzero level in coding order. The start is in state 0, so its level comes from Q0. Its cost of coding the last position ``(x, y)`` is ``prefix_x(gx) + prefix_y(gy) + 16 * (suffix(gx) + suffix(gy))`` with ``gx = GROUP[x]`` and ``gy = GROUP[y]``, where:

- ``GROUP`` for 0 to 31 is 0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, then eight 8s and eight 9s;
- ``suffix(g) = (g >> 1) - 1`` for ``g > 3`` and 0 otherwise;
- ``prefix_x(g) = sum(c1[X + (i >> shift)] for i < g) + (c0[X + (g >> shift)] if g < 2 * log2cw - 1 else 0)``;
- for luma, ``X = LX_L + 3 * (log2cw - 2) + ((log2cw - 1) >> 2)`` and ``shift = (log2cw + 1) >> 2``;
- for chroma, ``X = LX_C`` and ``shift = min(2, (1 << log2cw) >> 3)``;
- ``prefix_y`` is the same with ``LY_L`` or ``LY_C`` and ``log2ch``.

The level at the last position is context coded with ``G = 0`` (context 0 of each of the component's level-flag groups, whatever its diagonal) and ``rice = 0``, and has no significance bin, so level ``k`` costs the last-position cost plus the level-flag and remainder terms above. The budget of a new path is ``(7 << (log2cw + log2ch)) >> 2`` less the bins of that level (1, or 3 for ``k >= 2``).

A path may start at scan index ``n`` only inside the coded region and where the candidate's last-position rule allows it:

=====  ===========================
rule   start positions allowed
=====  ===========================
0      any
1      ``n >= 1``
2      ``1 <= n <= 15``
3      ``1 <= n <= 7``
=====  ===========================

Rules 1 to 3 exist because VVC signals ``mts_idx`` only when the last position is past DC, and ``lfnst_idx`` only under the same condition with the LFNST output region. The all-zero result is always legal.

Subblock flags
--------------

Every subblock other than subblock (0, 0), inside the coded region, has a coded flag unless the path starts in it (then the flag is inferred). Its context is ``SBF + min(1, coded(sx+1, sy) + coded(sx, sy+1))`` with ``SBF`` of ``SBF_L`` or ``SBF_C``, where ``coded`` is 1 for a subblock in which the path has a nonzero level and 0 elsewhere, outside the unit too.

A path that enters such a subblock (the candidate at the subblock's first position in processing order, local scan index 15, from a predecessor that has already started) pays ``c1[SBF + ctx]`` on top of that level's rate. Within the subblock each path keeps ``zero_rate``, the rate charged to its zero levels there, and ``zero_bins``, the bins those levels used, while it has no nonzero level in the subblock. At the subblock's last position (local scan index 0), a candidate that leaves the path with no nonzero level in the subblock instead has the rate ``-zero_rate_before - c1[SBF + ctx] + c0[SBF + ctx]``, where ``zero_rate_before`` is the predecessor's ``zero_rate`` (the level 0 at this position is not charged either), and the path's budget becomes the predecessor's budget plus ``zero_bins_before`` (the level 0 at this position uses no bins). This makes the all-zero subblock cost its flag alone. The trellis keeps one path per state and does not keep the all-zero subblock as a separate alternative, so a zero subblock that lost to another path earlier in the subblock is not recovered.

Add-compare-select
------------------

Costs are 24-bit and saturate at ``MAX = 2**24 - 1``. Adding to ``MAX`` gives ``MAX``, and any other sum ``base + J + R`` is taken exactly, as one sum, and then limited to ``MAX``, also where ``R`` is negative. Each state holds a valid bit and a cost. The path that has not started yet, the all-zero path, has cost ``Z``, the saturating sum of ``J`` of level 0 over the positions already processed. At the start of a unit every state is invalid and ``Z = 0``.

At position ``n`` the candidates for next state ``m`` are taken in this order, which is also the order that breaks ties (the first of equal costs wins):

1. predecessor A, if valid, with each candidate index ``j`` of its quantizer whose level has the parity in the table, lowest ``j`` first;
2. predecessor B in the same way;
3. for ``m`` of 0 and 2 only, if a path may start here, the Q0 candidates ``j >= 1`` whose level is even (``m = 0``) or odd (``m = 2``), lowest ``j`` first.

A candidate from a predecessor costs ``cost + J + R``, with ``R`` the level rate of the predecessor's path (including the subblock terms). A start candidate costs ``Z + J + R``, with ``Z`` before this position. Outside the coded region only level 0 exists, with ``R = 0``. The lowest cost wins and makes state ``m`` valid. If no candidate exists, state ``m`` becomes invalid. ``Z`` then adds ``J`` of level 0.

The decision written for state ``m`` is 4 bits: bits 3 and 2 are 0 for predecessor A, 1 for B and 2 for a start, and bits 1 and 0 are the candidate index ``j``. An invalid state writes 0.

After position 0, the end state is chosen from ``Z`` (end state 4, the all-zero result) and the valid states in the order 0 to 3, each replacing the choice only if its cost is strictly lower. The lane returns that cost and end state.

Traceback
---------

Traceback starts at position 0 in the end state and walks upward. At position ``n`` in state ``m`` it reads the decision of ``m``: a predecessor source gives the predecessor state ``p``, the level is candidate ``j`` of quantizer ``p >> 1``, and the walk goes on at ``n + 1`` in state ``p``. A start source gives the level from Q0 and ends the walk, and every later position is zero. The magnitude of candidate ``j`` is rebuilt as ``lo_0 + q * (lo_1 - lo_0) + j - 1`` for ``j > 0``, and the coefficient's sign is applied. End state 4 gives an all-zero unit without a walk.

Level store
-----------

The template needs the stored values of positions that later positions can still reach. A path keeps them in four fixed arrays, which are copied with the path on every decision:

- the current subblock, 16 values, cleared when the path enters a new subblock;
- the row border, for each subblock column ``sx``, local rows 0 and 1 of the most recently finished subblock in that column (8 values per column);
- the column border, for each subblock row ``sy``, local columns 0 and 1 of the most recently finished subblock in that row (8 values per row);
- the corner, for each subblock diagonal difference ``sx - sy``, the local (0, 0) value of the most recently finished subblock with that difference.

In reverse diagonal order the most recent finished subblock in column ``sx`` is the one below, the most recent in row ``sy`` is the one to the right, and the most recent with the same difference is the one below and to the right, because no other subblock of that difference lies between them. So every template tap of every position is found in these arrays: a tap in the current subblock from the current array, a tap one or two rows below the subblock from the row border, one or two columns to the right from the column border, and the tap ``(x+1, y+1)`` of local (3, 3) from the corner. The arrays hold 16 + 64 + 64 + 15 = 159 values for a 32x32 unit, against the 110 that a store allocated by coded subblock would need. The fixed layout costs about 200 more flip-flops per state and needs no address logic in the one-cycle loop. The reference model checks for every unit shape that each tap read from the arrays equals the tap read from the full level map.

Departures from VVC
-------------------

The rate model estimates the bits of VVC residual coding and differs from it where the exact rule would lengthen the one-cycle loop or the level store. Each departure changes the estimated rate only, and every result stays a legal set of levels.

- The escape of the Golomb-Rice length is ``5 + 2 * msb((v >> r) - 4) + r``, one bit shorter than VVC's for the same value, so a value just past the escape costs the same as the one before it.
- The last-position contexts take their offset and shift from the coded size, where VVC takes them from the transform size and uses the coded size only for the longest prefix.
- The Rice parameters are taken from ``sumall`` of the stored values, which are clipped above 15, where VVC sums the full levels, so large neighbours give a smaller parameter here.
- A bypass-coded level 0 costs ``16 * (1 + rice0)``, without VVC's mapping of the zero position.
- The significance flag inferred at the last position of a coded subblock whose other levels are zero is still charged.
- The rules for the last position apply per transform unit. VVC decides whether ``lfnst_idx`` is sent from the whole coding unit, so rule 2 can forbid a luma start at DC that the chroma would have allowed. The engine then loses a choice but never gives an illegal result.
