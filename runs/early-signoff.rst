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

Runs on the placed lane
-----------------------

On the CI database of run lane-p5 (``make ci-flow``, then ``signoff run signoff/dq_lane.toml --early build/lane/4_1_global.odb --out build/flow2-early-lane``) the lane passes:

::

   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 52 s
   PASS  sdc          22 of 22 items passed, 52 s
   figures: timed_endpoints=37876 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL dq_lane (not signed off)

The engine passed on its netlist (``--early build/engine/1_synth.v --out build/flow2-early-engine``) while the lane had no Liberty view, with the note that paths into the lanes were not judged. Once the lane abstract is built, the same run fails before any check:

::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

Sign-off times every corner of the kit, the typical one too, and the lane's entry in the engine's sign-off configuration gives only the slow and fast views. ``make lane-abstract`` now writes ``dq_lane_TT.lib`` as well. With ``typical = "build/lane/dq_lane_TT.lib"`` added to that entry, in a scratch copy of the project, the early run of the engine passes and judges the paths into the lanes:

::

   PASS  exceptions   3 of 3 items passed, 21 s
   PASS  constrained  19 of 19 items passed, 21 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, ent_rst_n
   PASS  sdc          23 of 23 items passed, 21 s
   figures: timed_endpoints=10332 exceptions=10 excepted_endpoints=340 max_delays_ns=2.916
   SIGNOFF PARTIAL dq_engine (not signed off)

The sign-off configuration itself is not changed here, so the early run of the engine fails in a build folder that holds the lane abstract until the entry is added. CI builds no abstract and is not affected.

Placed engine
-------------

With the lane's typical view named in the engine's configuration, the early run on the placed engine (``signoff run signoff/dq_engine.toml --early build/engine/4_place.odb``, run engine-p3 at commit 8970924) gave SIGNOFF PARTIAL: placement (taps) 2 of 2, constrained 19 of 19, exceptions 3 of 3 and sdc 23 of 23 items passed, with 18,416 endpoints timed. The resets are bounded by their set_max_delay alone, as the run notes.
