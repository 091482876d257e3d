CI flow through global placement
================================

``make ci-flow`` takes the lane from RTL through synthesis, floorplan, power grid and global placement, stitches the scan chains, legalizes, and runs the flow checks and the floorplan check on the result. Global placement there is not timing driven, and no repair runs, which keeps the lane's path well inside the CI budget. The flow checks (``flow/checks.tcl``) stop the run on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, as shown in the record of the flow checks.

Run ci-1 was the first run end to end, on an empty build/lane with 4 threads. It took 6 minutes 3 seconds, of which synthesis took about 3.5. The flow checks passed, and the floorplan check failed on two items:

::

   FAIL utilization 48.5 % of the core less the srams, target 55 +- 2
   FAIL chain lengths 2312 to 2315 differ by one at most
   589 passed, 2 failed

The utilization item held a global placement before any repair to the target of the placed lane. The floorplan sizes the lane so that the netlist grown by 13 % fills 55 %, so 48.5 % is what the sizing intends at this stage. CI now passes that growth to the check (``GROWTH``), which holds the grown figure to 55 +- 2 % at global placement and the measured figure on a placed lane.

The chain item was a fault of the stitch. It cut the flip-flops into chains of the rounded-up quarter, so the last chain took the shortfall of three. The chains now take the quotient, and the first ones one more each, so their lengths differ by one at most.

The target density of global placement was raised from 0.62 to 0.68, because the placer found 0.62 below the minimum for the cells and raised it to 0.67 on its own (GPL-0302).

Run ci-2 repeated the target on an empty folder (``make ci-flow LANE=build/flow2-ci/lane``) on the lane RTL of the later placements:

::

   pass utilization 48.5 % of the core less the srams at global placement, 54.8 % with 13 % growth, target 55 +- 2
   note: utilization with the macros, as sign-off counts it, 54.6 %
   595 passed, 0 failed

===========================  ==============  ==============
Figure                       ci-1            ci-2
===========================  ==============  ==============
wall time, 4 threads         6 min 3 s       5 min 1 s
cells after synthesis        73,643          73,643
lane (um)                    161.1 x 149.0   161.1 x 149.0
floorplan check              2 failed        595 passed
===========================  ==============  ==============

Both runs shared the machine with other jobs (load 4 to 20), so the times are upper figures. The engine is not placed in CI. Its SDC is held to its limits by the early sign-off run on its synthesized netlist.
