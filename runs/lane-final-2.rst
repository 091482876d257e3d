Lane final stage again, run lane-r2
===================================

Run lane-r2 is the routed lane of run lane-r1 taken through the final stage again (extraction, netlist, DEF, database, GDS and the three timing views), with the database and DEF now written ahead of extraction. The routing, cells and timing are those of lane-r1.

Cause
-----

Sign-off's notes on the routing check say that ``extract_parasitics`` drops the detailed router's patches. The final stage wrote its database and DEF after extraction, so the small M2 to M5 patches that the router adds for minimum area and via enclosure were missing from both. That explains the three classes of marker found on lane-r1 that the router did not report: minimum area and corner spacing in sign-off's rule check (about 31,000), V1 enclosure and M2/M3 spacing in the deck, and the 13 short M2 wires missing from the GDS, which were patch-sized paths.

Checks
------

Before the final stage ran again, the lane's placement and tree stages were rerun with the committed scripts, since the tree stage now keeps port buffers on constant nets (a fault found at the top) and the placement hash now holds only the lane's own scan script. Both rebuilt databases were byte-identical to lane-r1's, so the tree stage's change does not touch the lane and the later stages stand.

Sign-off
--------

``signoff run signoff/dq_lane.toml --record`` on lane-r2 ended SIGNOFF OPEN, with 24 checks passed and slack, clocks and electrical open on their pending rows. The record check wrote the run's 16 figures to runs/signoff.csv.

::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   OPEN  clocks       9 of 10 items passed
   OPEN  slack        28 of 36 items passed
   OPEN  electrical   13 of 19 items passed

=====================================  =========  =========
Figure                                 lane-r1    lane-r2
=====================================  =========  =========
sign-off rule check markers            31,409     0
deck markers judged (51 windows)       18,334     0
database wires missing from the GDS    13         0
setup WNS at SS (ns)                   -0.136     -0.136
hold WNS at SS (ns)                    -0.079     -0.079
=====================================  =========  =========

The deck still reports 16,559 markers in 15 rules that stock blocks break too, which sign-off does not judge. It ran on 51 of the lane's 255 windows, as on lane-r1.
