Lane clock gate drive
=====================

Runs lane-t8 to lane-t10 built the lane's clock tree again on the placement of lane-r3 (its ``4_place.odb``, built from the lane files of commit bb8b5d2) with flow/cts.tcl at 2 threads, and read the clock pins of every register and SRAM at SS with placement parasitics and the clock RC of M5. Each tree stage took about three minutes.

Cause
-----

On lane-r3, 9 register clock pins reached 61.1 ps at SS after routing, against 60 ps, the worst at ``u_result/third_cost1[6]_reg``. Each lies behind a gate copy (ICGx4) that drives 15 or 16 registers directly. Rebuilt on its own placement, the same tree gives 58.2 ps at that pin on placement parasitics, so routing added about 3 ps.

Trials
------

=========  ==================================  ======================  ====================  =========================  ====================
Run        Gate copies                         Worst clock pin (ps)    Pins over 50 ps       Register arrival (ps)      Enable slack (ps)
=========  ==================================  ======================  ====================  =========================  ====================
lane-t8    ICGx4, 16 registers (lane-r3)       58.2                    86 of 9,390           205.2 to 250.7             -527.2
lane-t9    ICGx4, 12 registers                 55.4                    24                    206.4 to 251.1             -748.3
lane-t10   ICGx5, 16 registers                 50.0                    0                     207.2 to 250.1             -511.3
=========  ==================================  ======================  ====================  =========================  ====================

The enable slack is the clock-gating check on the ``u_pipe_gate`` copies before the enables are buffered, which the next stage repairs. Smaller groups (lane-t9) gain little and add a third more copies to every enable net, which is what made that check worse. The stronger copy (lane-t10) keeps the copies and their enables as they are and takes the worst pin 8 ps under lane-t8, so the lane's gate cell is now ICGx5 (commit cb943f9).

Not run
-------

None of the trials went past the tree stage, so the routed slew, the repaired enable paths and the lane's setup with ICGx5 are first seen in the next build of the lane.
