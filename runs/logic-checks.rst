Logic and crossing checks
=========================

The engine has two asynchronous clocks, ``core_clk`` and ``ent_clk``, and two asynchronous reset ports. Every signal that passes between them goes through ``dq_reset`` or ``dq_level_fifo``, and the crossing entries for them are kept in ``signoff/dq_engine.logic.toml``. The lane runs on ``core_clk`` alone and receives ``core_rst_n`` already synchronized, so ``signoff/dq_lane.logic.toml`` holds no entry. The crossings check finds none in the lane, on the synthesized netlist or on the placed one.

Both files are included by the level configurations. The checks read the layout database, so the synthesized netlists were linked and written to a database before the runs (``link_design`` and ``write_db`` in OpenROAD, with the lane abstract at the engine). The placed databases are ``build/lane/4_place.odb`` and ``build/engine/4_place.odb``. No level is routed yet.

Crossings of the engine
-----------------------

============================  ==================================================  ==============  =========  ==========
Crossing                      From                                                Scheme          Crossings  Result
============================  ==================================================  ==============  =========  ==========
reset ports, func             ``core_rst_n``, ``ent_rst_n``                       reset           2          pass
reset ports, shift            ``core_rst_n``, ``ent_rst_n``                       reset           2          pass
FIFO clear request            ``u_reset.state``                                   synchroniser    3          fails
entropy request, acknowledge  ``u_reset.ent_request``, ``u_reset.ent_ack``        synchroniser    2          pass
write pointer                 ``u_level_fifo.write_gray``, ``write_bin[3]``       synchroniser    4          pass
read pointer                  ``u_level_fifo.read_gray``, ``read_bin[3]``         synchroniser    4          pass
FIFO entries                  ``u_level_fifo.g_entry[*].data``                    qualified       576        pass
============================  ==================================================  ==============  =========  ==========

Synthesis merges the top bit of each Gray pointer with the top bit of its binary count, so the entries name ``write_bin[3]`` and ``read_bin[3]`` too. The write pointer's synchronizer is cleared by ``ent_fifo_hold`` and the read pointer's by ``core_fifo_clear``. Both are decoded from handshake registers, which the entries list under ``gated_by``. Shift mode has an entry of its own for the reset ports. On the synthesized netlist it takes the same two crossings, and on the placed netlist sign-off leaves shift mode out ("mode shift only shifts scan chains, and was not searched"), so the entry passes with none.

FIFO clear request
------------------

The clear request to the entropy side is decoded from the three state bits of the core sequencer (``assign fifo_request`` in ``dq_reset``) and goes straight into ``u_request_sync``. The step from REQUEST to CLEAR changes two state bits, so the request can glitch low while it must stay high. The check fails on both netlists:

::

   fail synchroniser/u_reset.state[*]_reg: logic ahead of u_reset.u_request_sync.stage[0]_reg joins
        u_reset.state[0]_reg, u_reset.state[1]_reg, u_reset.state[2]_reg and can glitch

This is a fault of the RTL. A register for the request, loaded with ``(state == REQUEST) || (state == CLEAR)`` and reset to 1, removes it. With that change synthesized in a scratch copy, and the entry naming ``u_reset.fifo_request_reg``, the crossings check passes all 11 items, and the bench still passes on the RTL. The change delays the request and its release by one core cycle, well inside the handshake's bound of about 8 cycles of each clock. It is in the RTL from commit 2203121, with the entry naming the register, and the crossings figures above are from before it. The full sign-off runs in the runs table judge the routed netlists.

Structure
---------

=========  ===========  ======================================================  ===================
Level      Netlist      Failures                                                Cause
=========  ===========  ======================================================  ===================
dq_lane    synthesized  ``scan_out[3:0]`` constant, ``scan_in[3:0]`` unread     chains not stitched
dq_lane    placed       none
dq_engine  synthesized  ``scan_out[19:0]`` constant, ``scan_in[19:16]`` unread  chains not stitched
dq_engine  placed       ``scan_out[19:0]`` constant, ``scan_in[19:16]`` unread  chains not stitched
=========  ===========  ======================================================  ===================

Decision bits 31 to 27 are reserved and read 0, and are listed as constant outputs. The scan ports need no entry. The lane's chains are stitched at placement and its placed netlist passes, while the engine's own chains and the ends of the lane chains are not stitched yet. Structure at the engine can be judged only once they are. The power pins of the lane instances read as undriven in a netlist linked without a global connection, so the global connection is made before the synthesized engine is written.

Equivalence and simulation
--------------------------

These checks were tried with the placed database standing in for the final one. Sign-off takes the final netlist only from a database (a netlist written from the placed lane is refused with "database file is not an OpenDB Database"), so the trial configurations point ``files.odb`` at the placed databases and keep ``files.synth`` at the synthesized netlists. Times are for 4 cores on a shared machine.

=========  =======  ======  ==============================================================================
Level      Check    Time    Result
=========  =======  ======  ==============================================================================
dq_lane    equiv    36 s    pass, compared with ``scan_en`` at 0
dq_lane    rtl      262 s   pass, 2 of 28,833 points (``u_rate.budget[1:0]``) rest on random cycles
dq_lane    gatesim  221 s   fails every run from all four starts at core cycle 2
dq_engine  equiv    18 s    pass, compared with ``scan_en`` at 0
dq_engine  rtl      116 s   fails, ``dec_data[26]`` and 302 registers
dq_engine  gatesim  114 s   fails every run from three of the four starts at core cycle 1
=========  =======  ======  ==============================================================================

Gate-level simulation starts from random register values, and the testbench judges ``dec_valid`` and the level stream from the first cycle, before the core reset has passed its synchronizer:

::

   BENCH FAIL: unexpected decision e50419287f (workload, core cycle 2, 1.875 ns)

With the two checks in ``core_sample`` and ``ent_sample`` skipped until the first reset has lasted ``SYNC_EDGES`` edges, in a scratch copy of the project, gatesim passes all 22 items at both levels, in 312 s for the lane and 125 s for the engine. The testbench must be changed in the same way before gatesim can pass.

The engine netlist is what synthesis writes from the present RTL, since a new synthesis gives the same file. The rtl comparison fails on register pairing. Synthesis merges registers of ``dq_compare`` that take the same next state (``queue_push`` with ``dec_valid``, ``queue_winner`` with decision bits 25 and 24, and ``queue_empty`` with decision bit 26), and the comparison reports the RTL's copies as having no partner and the netlist's ``dec_data[26]`` as different. A ``[[retimed]]`` entry for the three registers changed nothing. In a scratch copy in which those three outputs are driven from the decision register, the output difference is gone, but 277 registers still differ:

::

   fail registers: 277 of 3400 registers' next states differ from the RTL: u_compare.busy,
        u_compare.trace_base[0], u_compare.trace_base[1], u_compare.trace_base[2], ...
   note: 694 registers of the RTL have no partner: u_unit_queue.info_field[63][8], ...

All of them lie on the traceback path of the unit queue, and 640 of the unpaired registers are the queue's ``info_field`` array, which the netlist names by bit (``info_field[100]``) and the RTL by entry and bit. The gate-level runs above check every decision bit and level beat and pass on the same netlist, so the cause is taken to be the pairing. 

The cause is in synthesis. Yosys read the RTL with ``--no-implicit-memories``, under which each unpacked array (``info_field``, ``size_field``) is flattened into one vector, so the bits lost their entry index. Without that option the arrays are inferred as memories and mapped back to flip-flops word by word, and each bit keeps its RTL name. The 40 bits of ``u_rate_build.split_fraction``, which addresses the ``log_table`` case lookup, were merged into the table's read port and came back with numbered names; ``synth -nordff`` keeps them as registers. The 277 differing registers all read the unpaired ones. With both changes (flow/synth.tcl), the engine's rtl check on a newly synthesized netlist passes: no register differs, none is unpaired, and 4,112 of 4,136 points are proved, with 24 (bits 69 to 71 of ``u_level_fifo.g_entry[*].data``) left to 20,000 random cycles. The engine loses 1,072 cells (23,751 to 22,679) with the same 4,075 flip-flops, gatesim passes 22 of 22 and equiv passes on it. In the lane, ``-nordff`` drops 4 flip-flops (``lx1`` and ``ly1`` in ``u_scan``, copies of ``local1``), and the lane's rtl check on its new netlist passes 7 of 7. The routed databases up to the release build were synthesized before this change.

Open items
----------

- The FIFO clear request is combinational into its synchronizer (RTL change, then the entry names ``u_reset.fifo_request_reg``).
- The testbench judges outputs before reset has acted, so gatesim fails at both levels.
- The engine's scan chains are not stitched, so structure fails there on the scan ports. Chain 19 must hold the entropy flip-flops, and no chain may end on a synchronizer's first stage. Neither can be judged before the engine is stitched.
- The rtl check at the engine fails on every routed database built before the synthesis change above, and passes on a synthesized netlist after it. It is judged again on the next build.
- Every check here ran on placed or synthesized netlists. The final netlists, with the clock tree and hold buffers, have not been checked.
