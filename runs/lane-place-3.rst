Lane placement with setup repair
================================

Run lane-p3 placed the lane RTL that takes coefficient gaps inside a unit, with its first shortening of the add-compare-select loop, and ran setup repair to the end for the first time. The placement stage was split for it: ``flow/place.tcl`` stops at the legal placement after port buffering and electrical repair (``4_2_legal.odb``), and ``flow/repair.tcl`` runs setup repair from there into ``4_place.odb``, so that repair can be run again without placing again. Repair ran on 8 threads (``make lane-place REPAIR_THREADS=8``) and took about 6 minutes, after about 16 minutes of synthesis and timing-driven placement.

The netlist had 73,643 cells, 9,257 flip-flops and 9,355 um2 of cells, so the floorplan sized the lane at 161.1 by 149.0 um. Before repair the worst path was the loop from ``u_acs/select_q`` through the add-compare-select into the level-store copies of ``u_context``:

::

   u_acs/select_q[12]_reg/QN ... u_context/g_copy[2].g_border[4].u_column/_100_/Y
   u_context/column_border_q[668]_reg/D (SDFHx1_ASAP7_75t_R)   -158.9   slack (VIOLATED)

Repair went first for the worst path, reached -63 ps within about 650 moves, and then spent the rest on the total:

::

          0* | ... | -158.906 |   -26860.7 |  -347689.9 |   3079 | u_context/column_border_q\[668\]_reg/D
       final | ... |  -55.095 |    -5868.3 |   -92300.0 |   2904 | u_acs/state_cost\[54\]_reg/D
   [INFO RSZ-0051] Resized 997 instances: 342 up, 0 up match, 0 down, 655 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

After legalization and mirroring the worst slack is -51.4 ps, from ``u_acs/select_q[13]_reg`` to ``u_acs/state_cost[54]_reg``, 36 cells deep and mostly SLVT already. The next paths (-47 ps) run from the same select registers into the border copies of the level store. The add-compare-select loop is therefore still the limit, by 51 ps at placement with ideal clocks.

==============================  ==============  ==============  ==============
Figure                          lane-p2         lane-p3 legal   lane-p3 placed
==============================  ==============  ==============  ==============
lane (um)                       159.0 x 146.9   161.1 x 149.0   161.1 x 149.0
setup WNS (ns)                  -0.342          -0.159          -0.051
setup TNS (ns)                  -849.5          -347.7          -88.1
failing endpoints               3,022           3,079           2,904
hold WNS, ideal clocks (ns)     not read        not read        -0.009
utilization, own measure (%)    not read        not read        53.9
utilization, sign-off's (%)     not read        not read        59.3
SLVT share of cells (%)         not read        not read        22.5
==============================  ==============  ==============  ==============

The placed figures meet the target for this stage (-0.063 ns), and the floorplan check passes on the placed lane with 595 items. Its utilization lies within 55 +- 2 %, so the 13 % growth allowance of the floorplan held. The four scan chains hold 2,314 or 2,315 flip-flops each.

A later check of the design rules on this database (``report_check_types -max_slew`` with placement parasitics) found 566 pins over the 90 ps limit, the worst at 397 ps on the select fanout into the border copies:

::

   u_context/g_copy[1].g_border[5].u_column/_185_/C1   90.0  397.4 -307.4 (VIOLATED)

Electrical repair in ``flow/place.tcl`` had run without placement parasitics and so saw no wire load. It now estimates them first, and ``flow/repair.tcl`` repairs slew and capacitance again after setup repair. Run lane-p5 repeats this run with that flow. The worst of the 566 pins later turned out to lie on constant nets that carry no timing path, as the record of run lane-p5 explains.

Not checked here: hold repair, which follows the clock tree, and the total negative slack, which stays large because about 2,900 store and cost registers end the same loop.
