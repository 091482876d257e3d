Lane post-route ECO, routed clean
=================================

Run lane-e3 ran flow/eco.tcl on a copy of lane-r5's routed database at 4 threads, with the settings of the Makefile (``ECO_REPAIR_TNS=0``, ``ECO_REPAIR_ITERATIONS=10``, sizing, threshold swap and pin swap). Final ran on its ``5_3_eco.odb`` through a copy of flow/final.tcl that reads that database, and sign-off ran the slack, electrical and clocks checks only.

Cause of the earlier failures
-----------------------------

A routed wire is stored in pieces split at the detailed router's worker edges. Read back from the database, a piece that starts on a worker edge and on a pin's M2 bar is taken as a connection to that pin in the worker beyond the edge, and when that worker holds none of the pin's access points, the router stops with DRT-1231. On lane-r4, ``u_context/net4788`` had such a piece at x = 83.790 um, a worker edge, on the SE pin of ``u_context/column_border_q[771]_reg``, whose access point lies at 83.781 um. The scan flops' SE, SI and D pins have M2 bars and are the usual victims, whether or not the ECO touched them.

The retry of lane-e2 then held 934 violations through every iteration. A second ``detailed_route`` in one session starts from the router's own copy of the stopped call, whose markers no worker searches any more, so the count never moved. ``drt::check_drc`` over a 10 by 10 um box where the report listed 51 markers found none, and found 2 minimum-area faults there once a buffer was moved by 216 nm.

Fix
---

After the incremental global route, the stage runs ``pin_access`` on the ECO placement and then lists routed nets with a wire end on M1 or M2 that lies on a gcell line and on one of their pins, away from the pin's access point. Those nets lose their wires and are routed again from their guides, and ``detailed_route`` runs with ``-no_pin_access``. The retry stays as a fallback and calls ``pin_access`` before each new attempt, which rebuilds the router from the database. The list flagged 46 nets on lane-r4's routed database, ``u_context/net4788`` among them, in 16 s.

Results
-------

Figures at SS. The stage's own figures are OpenROAD's, and the last column is sign-off's on the final database made from the ECO.

=====================  =====================  ======================  ==========================
Figure                 lane-r5 sign-off       ECO end                 sign-off on the ECO
=====================  =====================  ======================  ==========================
setup WNS              -0.024 ns, 566 ends    -0.001 ns, 1 end        -0.0006 ns, 1 of 19,704
hold WNS               +0.008 ns              +0.008 ns               +0.0078 ns
slew pins over 90 ps   0                      0                       electrical passes
SLVT share             23.2 % of 87,189       23.6 % of 87,236        not read
clocks                 passes                 not read                passes
=====================  =====================  ======================  ==========================

Setup repair resized 351 cells (5 larger, 346 to a faster threshold), and electrical repair added 47 buffers on 31 nets. Detailed placement moved 399 cells by at most 2.3 um. 967 nets were routed again (921 whose pins changed or moved and 46 from the list), and the detailed route went from 2,381 violations to 0 in four iterations and 11 minutes, after 5.5 minutes of pin access. A control run without the list stopped in its second iteration with DRT-1231 at ``u_rate/cost_table[411]_reg/SE``, a listed pin, then routed clean from the rebuilt router in 12 minutes.

What is open
------------

The last path, ``u_scan/diagonal3[4]_reg`` to ``u_rate/flag_sum4[158]_reg``, misses by 0.6 ps. GDS, the deck, LVS and the other checks were not run on the ECO database, and the stage was not run on the top. Electrical repair adds buffers on Steiner estimates although the extracted routes show no slew pin. Routing violations left at the end only warn (FLW-69). The stage is still outside the chain to the final database, since the clean build lane-r6 met timing without it.
