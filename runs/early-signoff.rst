Early sign-off of both levels
=============================

The early run of sign-off reads each level's SDC in both modes and at both corners, with ideal clocks and no parasitics, and judges the constraints, the exceptions and the taps. Its best verdict is SIGNOFF PARTIAL. The lane is judged on the database that CI places (``build/lane/4_1_global.odb``), the engine on its synthesized netlist.

Engine netlist
--------------

The first early run of the engine stopped before any check could read its constraints:

::

   ERROR sdc          0 of 1 items passed, 12 s
           error run: openroad exited with 1: [ERROR STA-0171] /work/main/build/engine/1_synth.v line 23413, syntax error

Line 23413 is the lane instance ``dq_lane #(.CANDIDATES(...), .NONZERO(...), .PAIRS(...)) u_lane0``. Synthesis already removed ``CANDIDATE_LEVELS`` from the black box, but slang also hands over the localparams that it derives from it, and OpenSTA cannot read a parameter override on a cell. Synthesis now lists every parameter of each black box instance and removes them all, so the netlist names the lane as the abstract does.

Mode of the SDC
---------------

Both SDC files choose their mode from a variable that only the mode files set (``func`` and ``shift``), and fall back to the flow's mode, in which ``scan_en`` is free and its fanout has an eight-cycle multicycle path. Sign-off reads the main SDC file for both modes and names the mode in ``SIGNOFF_MODE``, so both of its modes were timed as the flow's mode. The early run of the lane passed all the same, because that mode meets every rule that the early run judges, but it timed shift mode at 1.25 ns and left both modes with the multicycle paths:

::

   note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/dq_lane.sdc:25, constraints/dq_lane.sdc:26
   figures: timed_endpoints=56498 exceptions=2 excepted_endpoints=37244 multicycles=15

The SDC files now take ``SIGNOFF_MODE`` where sign-off sets it, so ``func`` holds ``scan_en`` at 0 and ``shift`` holds it at 1 with both clocks at 10 ns. The flow's mode is unchanged.

=====================  ====================  ==============
Figure (lane)          flow mode for both    by SIGNOFF_MODE
=====================  ====================  ==============
timed endpoints        56,498                37,876
excepted endpoints     37,244                0
multicycle paths       15                    0
verdict                SIGNOFF PARTIAL       SIGNOFF PARTIAL
=====================  ====================  ==============
