First placement of the lane
===========================

Run lane-p1 took the lane of lane-first-synthesis.rst (CANDIDATE_LEVELS 2) through the floorplan, the grid and timing-driven global placement with ``make lane-place``. Timing repair was stopped after it started on 11,860 failing endpoints:

::

   [INFO GPL-0106] Timing-driven: worst slack -2.8796185e-09
   [INFO RSZ-0094] Found 11860 endpoints with setup violations.
          0* | ... | -2867.854 |   -86072.7 | -11595465.0 |  11860 | u_queue/coef_words\[62\]_reg/SE

The worst endpoints were the SE pins of the scan flops. The flow constraints leave ``scan_en`` free, so that shift paths get hold repair, and so timed the enable's fanout of 9,136 scan flops and the clock gates within one core period after a 625 ps input delay, with no fanout limit to make the repair build a tree. The enable only changes with the tester's 10 ns shift clock. The flow mode of both SDC files now gives paths from ``scan_en`` eight core cycles for setup (seven for hold), and the design rules set a fanout limit of 32. The sign-off modes are unchanged, since ``func`` and ``shift`` hold ``scan_en`` by case analysis.

Timed again with the new constraints on the same global placement (run lane-p1r), the worst slack is -336 ps, and the path is the add-compare-select loop from ``u_acs/ctx_coded_q[0]_reg`` through ``u_acs`` into ``u_context``, 37 cells deep, mostly SLVT already.

=======================  ============  =============
Figure                   lane-p1       lane-p1r
=======================  ============  =============
WNS at global placement  -2.880 ns     -0.336 ns
worst endpoint           scan flop SE  ACS loop
=======================  ============  =============

The floorplan check (``make floorplan-check``) on this placement read 61.4 % utilization by the measure of the specification, against the 55 % the lane was sized for, because timing-driven placement adds buffers. The floorplan now sizes the lane with 13 % growth from the scan netlist to the placed lane (``PLACE_GROWTH``). Sign-off's figure, with the SRAMs, was 66.6 %.

.. image:: dq_lane_global.png

Run lane-p2 sized the lane with that allowance (159.0 um by 146.9 um) and reached legal placement with -342 ps of worst slack and 3,022 failing endpoints before setup repair, again on the ACS and context paths (``u_context/column_border``).

Not finished yet: setup repair of lane-p2 and its utilization reading, and the abstract of the lane, so the engine has not been placed on a real lane abstract.
