Interfaces
==========

The engine has no register interface. Every setting travels in band on the input stream, so it takes effect in order with the data. This chapter gives every port, packet field and ordering rule of ``dq_engine``, and the ports of the lane partition ``dq_lane``.

Engine ports
------------

=================  ====  =====  ========  ==================================================
Port               Dir   Width  Clock     Use
=================  ====  =====  ========  ==================================================
``core_clk``       in    1                core clock, 800 MHz
``ent_clk``        in    1                entropy clock, 600 MHz, asynchronous to core_clk
``core_rst_n``     in    1                core domain reset, active low, asynchronous
``ent_rst_n``      in    1                entropy domain reset, active low, asynchronous
``in_valid``       in    1      core      input beat valid
``in_ready``       out   1      core      input beat accepted when both are high
``in_data``        in    80     core      input beat, see below
``dec_valid``      out   1      core      decision valid for one cycle
``dec_data``       out   40     core      decision, see below
``lvl_valid``      out   1      ent       level beat valid
``lvl_ready``      in    1      ent       level beat accepted when both are high
``lvl_data``       out   72     ent       level beat, see below
``scan_en``        in    1                scan shift enable, 0 in functional mode
``scan_in``        in    20     shift     scan chain inputs
``scan_out``       out   20     shift     scan chain outputs
=================  ====  =====  ========  ==================================================

``in_valid`` must stay high and ``in_data`` stable until the beat is accepted. ``in_ready`` may fall without a transfer. ``lvl_valid`` and ``lvl_data`` follow the same rule on the level stream. ``dec_valid`` has no back-pressure.

Input stream
------------

``in_data[63:0]`` is the payload and ``in_data[79:64]`` the header. ``in_data[79:78]`` gives the beat type. Beats pass a two-entry input register, so a beat that must wait is accepted and waits there with the beat after it, and ``in_ready`` then falls.

==========  ==================  ==============================================
type        beat                use
==========  ==================  ==============================================
0           coefficient         one scan position of the current unit
1           configuration       starts a unit and sets its parameters
2           snapshot            one word of a CABAC context snapshot
3           reserved            accepted and ignored
==========  ==================  ==============================================

Configuration beat
~~~~~~~~~~~~~~~~~~

===========  =============  =====================================================
Bits         Field          Meaning
===========  =============  =====================================================
79:78        type           1
77:70        ``tag``        unit tag, returned on the decision port
69:67        ``slot``       context snapshot used for the unit's rates
66           ``chroma``     0 luma, 1 chroma
65:64        ``log2w``      unit width, log2 minus 2 (4 to 32)
1:0          ``log2h``      unit height, log2 minus 2
17:2         ``scale``      quantizer scale ``Q``
22:18        ``shift``      quantizer shift ``S``
38:23        ``dscale``     distortion scale ``D``, derived from lambda
42:39        ``mask``       candidate enable, bit i for lane i
44+4i:43+4i  ``region``     coded region of candidate i
46+4i:45+4i  ``rule``       last-position rule of candidate i
63:59        reserved       ignored
===========  =============  =====================================================

The coded region of a candidate sets ``log2cw`` and ``log2ch`` of the trellis chapter.

======  ======================================  ======================================
region  ``log2cw``                              use
======  ======================================  ======================================
0       ``log2w``                               DCT-2, every position coded
1       ``min(log2w, 4)``, ``min(log2h, 4)``    MTS, zero-out beyond 16
2       2, 2                                    LFNST, output in the first subblock
3       ``min(log2w, 3)``, ``min(log2h, 3)``    top-left 8x8
======  ======================================  ======================================

The last-position rule (0 any, 1 past DC, 2 positions 1 to 15, 3 positions 1 to 7) is given in the trellis chapter. MTS candidates use rule 1, LFNST candidates rule 2, and LFNST on 4x4 and 8x8 units rule 3.

A configuration beat starts a unit of ``N = W * H`` coefficient beats. The next ``N`` beats accepted are the unit's coefficients in reverse scan order, whatever their type field, because the unit's length comes from its configuration alone. A configuration with an empty mask is a unit too: its beats are consumed, its decision has cost ``2**24 - 1``, lane 0 and the empty bit, and its level unit is one empty beat.

Coefficient beat
~~~~~~~~~~~~~~~~

=======  ============  ===============================================================
Bits     Field         Meaning
=======  ============  ===============================================================
79:78    type          0 (not checked inside a unit)
77:76    reserved      ignored
75:64    ``discard``   part of a candidate's discarded energy, in the first 8 beats
63:0     coefficients  lane i in bits 16i+15 to 16i, two's complement
=======  ============  ===============================================================

The transform engine reports, for every candidate, the energy that its transform or zero-out drops, already scaled as a cost in the units of the trellis. It is 24 bits per candidate and travels in the headers of the unit's first 8 coefficient beats: beat ``2i`` carries bits 11:0 and beat ``2i + 1`` bits 23:12 of candidate i. The compare adds it to the lane's cost before the four-way compare, so a candidate that wins by dropping energy pays for it. The transform engine sends 0 for every position outside a candidate's coded region, because the lane charges the distortion of level 0 there too and the energy would otherwise count twice.

Snapshot beat
~~~~~~~~~~~~~

=======  ============  ================================================================
Bits     Field         Meaning
=======  ============  ================================================================
79:78    type          2
77:75    ``slot``      snapshot slot, 0 to 7
74:69    ``word``      word within the snapshot, 0 to 63
68:64    reserved      ignored
63:0     contexts      four 16-bit context states, slot ``4 * word + i`` in bits 16i+15 to 16i
=======  ============  ================================================================

Bits 14:0 of a context state are the probability ``p`` of the trellis chapter, and bit 15 is ignored. Words 0 to 51 carry the 208 context slots of the rate table. Words 52 to 63 are stored and never used. Each snapshot beat is written to the context store at ``64 * slot + word`` and, for words 0 to 51, turned into one rate-table word that is broadcast to every lane at once. A snapshot is whole when its words 0 to 51 have arrived in one run, in increasing order and without a configuration or another slot's beat in between. The lanes then hold the rate table of that slot.

Ordering rules
~~~~~~~~~~~~~~

- Beats take effect in the order in which they are accepted.
- A snapshot beat that follows a unit waits in the input register until that unit's last coefficient has passed the rate stage of the lanes. A configuration change or a rate-table write therefore never meets a unit in flight.
- A configuration that names the slot whose whole snapshot the lanes hold starts at once. A configuration that names any other slot, or follows a snapshot that is not whole, first rebuilds the rate table from the context store (52 words) while it waits in the input register. The rebuild stall is given in the specification's latency table.
- A snapshot that rewrites the slot named by the configuration just before it does not change that unit: the unit's coefficients are all accepted before the snapshot beat. The next configuration that names that slot uses the new contents.
- Snapshot beats never wait on a rebuild, because the beats that follow a configuration are its unit's coefficients.
- A coefficient beat outside a unit is accepted and ignored, and so is a reserved beat.
- Units follow each other without a gap: the configuration beat of the next unit can be accepted in the cycle after the last coefficient beat of the previous one, and its first coefficient in the cycle after that, unless a credit, a snapshot or a rebuild holds it in the input register.
- A unit is admitted (its configuration beat leaves the input register) only when every lane's survivor and coefficient queues and the level queue have ``N/4`` free words and fewer than 64 units are held between admission and the end of their level readout. Snapshot beats are not held by a full queue.
- The context store is not cleared by reset. A configuration that names a slot never written gives costs from whatever the store holds.

Shared resources
~~~~~~~~~~~~~~~~

Where two requests can meet on one memory word or one resource, the outcome is fixed as follows.

========================================================  ============================================================
Requests                                                  Outcome
========================================================  ============================================================
snapshot beat to the slot that a rebuild reads            cannot happen: the beats after a configuration are its unit's coefficients
snapshot beat to the slot of the unit in flight           the unit keeps the table it started with, because the beat waits until the unit has passed the rate stage
configuration or rate-table write during a unit           cannot happen: both wait for the unit, as above
write and traceback read on one SRAM of a lane queue       the write goes first, and the read follows in the next free cycle
read and write of one SRAM word in one cycle               cannot happen: each SRAM takes one access per cycle, and a unit's words are all written before its traceback starts
write and readout on one SRAM of the level queue           the write goes first, and the readout waits a cycle
level FIFO full                                           the level queue's readout waits. Decisions and traceback go on until the level queue itself is full or holds 64 units, and then new units wait at ``in_ready``
level FIFO empty                                          ``lvl_valid`` is low
two lanes returning traceback words                       cannot happen: tracebacks run one at a time, in unit order
========================================================  ============================================================

Decision port
-------------

=======  =============  ============================================================
Bits     Field          Meaning
=======  =============  ============================================================
23:0     ``cost``       winning cost: lane cost plus discarded energy, saturating at 2**24-1
25:24    ``winner``     winning lane
26       ``empty``      the winner's levels are all zero
31:27    reserved       0
39:32    ``tag``        the unit's tag
=======  =============  ============================================================

The winner is the enabled lane with the lowest cost. Equal costs go to the lower lane number. The compare orders the saturated sums, so totals at 2**24-1 tie and go to the lower lane. Decisions come out in unit order, at most 20 core cycles after the unit's last coefficient beat is accepted.

Level stream
------------

Each unit of the decision port gives exactly one level unit, in the same order, unless a reset drops it (section Resets). A level unit is the winner's levels from the word that holds the last position down to word 0, one word of four scan positions per beat.

=======  =============  =================================================================
Bits     Field          Meaning
=======  =============  =================================================================
63:0     levels         level of scan position ``4w + i`` in bits 16i+15 to 16i, two's complement
64       ``start``      first beat of a unit
65       ``end``        last beat of a unit
67:66    ``count``      in a start beat, the last position modulo 4 (levels above it are 0), in an empty beat 0, else 3
68       ``empty``      the unit has no nonzero level (one beat, start and end set, levels 0)
69       ``abort``      the unit was cut by a core reset (one beat, end set, levels 0)
71:70    reserved       0
=======  =============  =================================================================

A level unit that the core reset cuts short is closed by an abort beat, so the entropy coder never sees a unit without its end beat.

Resets
------

Both resets are asynchronous at the ports and are synchronized in their own domains by three-stage synchronizers. Every flip-flop behind them has a synchronous reset. ``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and ``ent_rst_n`` for at least 8 ``ent_clk`` cycles, with both clocks running. The engine holds its own reset longer where a handshake needs it.

==============  ===========================================================================
Reset           Effect on traffic in flight
==============  ===========================================================================
core alone      Every unit inside the engine is lost, and no decision is given for it. Beats already in the level FIFO are offered in order until the entropy side takes the request of the clearing handshake, at most 5 ``core_clk`` plus 4 ``ent_clk`` cycles after the port falls, and the FIFO is then emptied. A level unit that was partly delivered is closed by an abort beat, and later beats come only from units configured after the reset. A snapshot beat accepted in the last 3 ``core_clk`` cycles before the port falls, or later, can be lost, so its slot must be written again after the reset. ``in_ready`` stays low until the lanes and the FIFO are out of reset. The context store keeps its contents, and the lanes' rate table is marked not whole.
entropy alone   ``lvl_valid`` is low during the reset. The level unit whose start beat was accepted without its end beat is dropped. Every other level unit is delivered whole and in order after the reset, each from its start beat. Decisions are not affected.
both            As for a core reset alone, but beats in the level FIFO are offered only while the entropy side is out of reset, and no abort beat follows.
==============  ===========================================================================

A transfer on a port is never accepted while the logic behind it is in reset. The logic enters reset when the synchronized reset reaches it, at most 4 cycles of its clock after the port falls, and ``in_ready`` and ``lvl_valid`` are low from that cycle. After a core reset ``in_ready`` rises again only when the lanes and the FIFO handshake are out of reset, at least 4 cycles after the synchronized core reset ends and at most 18 ``core_clk`` plus 13 ``ent_clk`` cycles after the later of the two ports rises.

During a core reset alone the entropy side is not in reset. A level beat that is on offer when the entropy side takes the request stays on offer until it is accepted, and no new beat but the abort beat follows until the FIFO handshake ends. The abort beat has ``end`` and ``abort`` set, ``count`` 3, and every other bit 0. It follows only when a start beat was accepted without its end beat. An entropy reset clears that record, so no abort beat follows an entropy reset alone, and a reset of both domains gives none.

During an entropy reset alone the core side goes on deciding units and reading level units into the FIFO, and the FIFO keeps its entries. A beat that was on offer and not accepted when the reset came is offered again after it. The entropy side then skips the beats ahead of the next start beat, which are the rest of the dropped level unit.

Lane ports
----------

Every lane port is registered on both sides of the boundary. All signals are on ``core_clk``.

=====================  ====  =====  =============================================================
Port                   Dir   Width  Use
=====================  ====  =====  =============================================================
``core_clk``           in    1      clock
``core_rst_n``         in    1      synchronous reset from the top, active low
``scan_en``            in    1      scan shift enable
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
``coef_valid``         in    1      a coefficient of the current unit
``coef_data``          in    16     coefficient, two's complement
``coef_start``         in    1      first coefficient of a unit (scan index N-1)
``coef_end``           in    1      last coefficient of a unit (scan index 0)
``cfg_valid``          in    1      loads the fields below for the next unit
``cfg_log2w``          in    2      unit width, log2 minus 2
``cfg_log2h``          in    2      unit height, log2 minus 2
``cfg_chroma``         in    1      colour component
``cfg_scale``          in    16     quantizer scale Q
``cfg_shift``          in    5      quantizer shift S
``cfg_dscale``         in    16     distortion scale D
``cfg_enable``         in    1      the lane takes part in this unit
``cfg_coded_log2w``    in    2      coded width, log2 minus 2
``cfg_coded_log2h``    in    2      coded height, log2 minus 2
``cfg_last_rule``      in    2      last-position rule
``cfg_base``           in    9      queue word of the unit's word 0
``rate_valid``         in    1      rate-table write
``rate_addr``          in    6      rate-table word, 0 to 51
``rate_data``          in    64     four slots: bits 16i+7:16i cost of bin 0, 16i+15:16i+8 cost of bin 1, of slot 4 * addr + i
``cost_valid``         out   1      end of a unit, one cycle
``cost_value``         out   24     the unit's cost
``cost_state``         out   3      end state, 4 for the all-zero result
``trace_start``        in    1      start traceback of a unit, one cycle
``trace_base``         in    9      queue word of the unit's word 0
``trace_words``        in    9      words of the unit, N/4
``trace_state``        in    2      end state to start from
``trace_valid``        out   1      a word of levels
``trace_levels``       out   64     levels of scan positions 4w to 4w+3, two's complement
``trace_end``          out   1      the word that holds the last position
``trace_last``         out   10     scan index of the last position, with trace_end
=====================  ====  =====  =============================================================

A unit's ``cfg_valid`` comes at least one cycle before its ``coef_start``, and the fields hold until the next ``cfg_valid``, which comes no earlier than the cycle after the unit's ``coef_end``. ``coef_start`` and ``coef_end`` count only with ``coef_valid``. ``trace_start`` comes only while traceback is idle, at least 2 cycles after the previous ``trace_end``, and the ``trace_start`` of a unit comes no earlier than the cycle after its ``cost_valid``. ``trace_base``, ``trace_words`` and ``trace_state`` are read with ``trace_start`` only.

``cost_valid`` comes exactly 10 cycles after the cycle in which ``coef_end`` is at the port. Coefficients of a unit can come with gaps, since the input stream can pause inside a unit, and the lane processes them in order without back-pressure and without adding to the latency of ``cost_valid``. Units come back to back: with ``coef_end`` in cycle t, the next unit's ``cfg_valid`` can come in cycle t+1 and its ``coef_start`` in cycle t+2, while the previous unit is still in the lane's pipeline, so every stage must use its own unit's configuration. The lane accepts such a stream without a stall, because a tree unit of 4x4 units leaves no spare cycle in the 6,536 that 4K60 allows. ``rate_valid`` never comes while a unit is between the lane's input and its rate stage. A disabled lane (``cfg_enable`` low) ignores the unit's coefficients and returns no cost.

The lane's two queues (survivor decisions and coefficient buffer) are each a pair of 256x64 SRAMs addressed as 512 words. Word ``w`` of a unit is at ``(base + w) mod 512``. The survivor word holds, for scan positions ``4w + i``, the decisions of the four states in bits ``16i + 4s + 3`` to ``16i + 4s``. The coefficient word holds, for scan position ``4w + i``, ``lo_0`` in bits 16i+13:16i, ``lo_1 - lo_0`` in bit 16i+14 and the sign in bit 16i+15. Words are written as the trellis finishes them, word ``N/4 - 1`` first, at most one word in four cycles, and a write takes precedence over a traceback read of the same SRAM. Traceback reads word 0 first and returns one word of levels per cycle when it is not held back by a write, ending with the word that holds the last position. The top frees a unit's words when its traceback ends. Tracebacks run one at a time in unit order, and a unit without traceback frees its words in unit order too, so that no new unit can overwrite the words of a unit still waiting for its traceback.
