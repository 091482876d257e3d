Lane post-route ECO, first run
==============================

Run lane-e1 ran flow/eco.tcl on a copy of lane-r3's routed database (``5_2_route.odb``) at 4 threads, with ``ECO_REPAIR_TNS=0``, ``ECO_REPAIR_ITERATIONS=10`` and the sequence sizeup, vt_swap and swap. The figures are OpenROAD's own, on the extracted routes of lane-r3, at SS.

Results
-------

==========================  ===========================  ==============================  ==========================
Figure                      lane-r3 (stage start)        after setup repair              after electrical repair
==========================  ===========================  ==============================  ==========================
setup WNS                   -0.120 ns                    -0.106 ns                       -0.114 ns
setup TNS                   -231.5 ns, 3,128 endpoints   -225.9 ns, 3,127 endpoints      not reported
slew pins over 90 ps        144                          not reported                    121
hold WNS                    +0.006 ns                    not reported                    +0.006 ns
SLVT share                  22.5 % of 88,213 cells       22.7 %                          not reported
==========================  ===========================  ==============================  ==========================

Setup repair resized 199 cells (10 larger, 189 to a faster threshold), and electrical repair added 105 buffers on 66 nets and resized 4 cells. Detailed placement moved 308 cells by at most 3 um, and 746 nets lost their wires for rerouting. The stage's first figures equal lane-r3's sign-off figures, so the session reads the same timing.

The extraction runs in a session of its own, because extraction rewrites the wires that it reads: a DEF written after it held none of the router's 140,623 patch shapes. Electrical repair estimates buffered nets from their Steiner trees, since repair on the global routes read back from the routed database stopped with RSZ-0074. The buffers it added cost 8 ps of setup, and 121 slew pins remained against the 70 nets it reported. Neither was explained in this run.

With ``-repair_tns 100``, ``repair_timing`` ran past its iteration bound and through its later phases at two or three iterations a minute. It reached -0.090 ns after about 40 minutes and gained under 1 ps over its last 50 iterations. Sizing and threshold swap do not close the add-compare-select loop, whose worst path (``u_acs/select_q`` to ``u_context/column_border_q``) holds about 1,230 ps of logic with most cells already SLVT.

What failed
-----------

The detailed route took 10.6 minutes for its first iteration (1,861 violations) and 8.9 for its second (151). In the third it stopped with DRT-1231 at ``u_acs/select_q[21]_reg/SE``, the scan enable of a flop that setup repair may have resized. The stage's retry removed that net's wire and started the route again, and the run was stopped there. No ``5_3_eco.odb`` was written, and final, GDS and sign-off were not run on an ECO database. The stage is therefore in the Makefile as ``make lane-eco`` and ``make engine-eco`` but not in the chain to the final database. The next attempt should keep the scan flops out of sizing (they are freed for it in this run) and then route again. Nothing was run on the engine.
