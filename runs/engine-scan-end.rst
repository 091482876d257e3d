Lane chain ends in functional mode
==================================

Run engine-x1 times engine-r3's routed database again with sign-off's slack check (``signoff run signoff/dq_engine.toml --only slack``) and the constraints of commit 1912bb5, which add a functional-mode setup exception on the SI pins of the flops that close the lane chains.

Cause and fix
-------------

Engine-r3's worst setup path at SS in func mode ran from lane 3's ``scan_out[0]`` pin through 31 repeaters to ``scan_end_12_reg/SI`` beside the scan_out port, at -0.065 ns. These 16 flops are added by the scan stitch at the engine's scan_out ports. Each takes the lane's scan_out on SI, a tie cell on D and scan_en on SE, so with scan_en held low in func mode it captures D and the path is never exercised. The path is the same kind as the scan ports, which were already timed in shift mode alone, and in shift mode (10 ns) it passes. The constraint comment gives the reason, the scan-port netlist check shows that every scan flop's SE follows scan_en, and the functional phase of the scan bench now asserts that the lane scan_out pins change while ``scan_out[15:0]`` never does.

Results
-------

============================  ============================  ============================
Item                          Before                        After
============================  ============================  ============================
setup, func, SS               -0.065 ns, chain end 12 SI    -0.061 ns, level free count
failing endpoints             27 of 9,162                   24 of 9,146
setup, other corners, modes   pass                          pass
hold, every corner and mode   pass                          pass (+0.002 ns at FF)
exceptions, sdc, constrained  pass                          pass, 13 exceptions
============================  ============================  ============================

The path before runs from ``u_lane3/scan_out[0]`` to ``scan_end_12_reg/SI``, and the path after from ``u_level_fifo/g_read_sync[2].u_sync/q_reg`` to ``u_packet/level_free[8]_reg``.

The functional bench phase (``tests/scan/run_scan.py engine --phase functional`` on engine-r3's netlists, 800 cycles) passed, with the lane scan_out pins changing at 8 core edges and ``scan_out[15:0]`` at none. On a copy of the netlist with ``scan_end_0_reg``'s SE tied high the same phase failed (``scan_out[15:0]`` changed at one edge).

The new worst path is functional: the level FIFO's synchronized read pointer, decoded from Gray code into the free count of the level buffer and then into the packet unit's ``level_free`` register, about 40 cells in all. It is open in signoff/pending.
