Lane placement on the later lane RTL
====================================

The lane RTL changed twice while the lane was being placed. Run lane-p4 took the first of these versions, in which the level-store copies were folded back into ``dq_lane_context`` (73,115 cells, 9,319 um2, lane 160.7 by 148.5 um). It reached legal placement at -246.1 ps, worse than lane-p3, and setup repair stopped moving:

::

       0* | ... | -246.051 |   -61002.7 |  -529582.2 |   3101 | u_context/current_q\[14\]_reg/D
     510* | ... | -161.137 |   -37388.7 |  -385252.7 |   3101 | u_context/column_border_q\[172\]_reg/D
     520* | ... | -161.137 |   -37388.7 |  -385252.7 |   3101 | u_context/column_border_q\[172\]_reg/D

The worst slack had stood at -161.1 ps for more than 50 moves, so the run was stopped there. The second version restored the separate store copies, and its netlist is identical, byte for byte, to the one that run lane-p3 placed (73,643 cells, 9,355 um2). Run lane-p5 placed it again with the repaired electrical step of ``flow/place.tcl`` and ``flow/repair.tcl``, and it is the lane whose abstract the engine uses.

Electrical repair with placement parasitics inserted 374 buffers on 185 nets before setup repair, which left the legal placement slower than in lane-p3 (-192.7 ps against -158.9 ps). Setup repair on 8 threads then took the worst slack to -57.6 ps, and the electrical repair after it added 25 buffers on 12 nets:

::

   [INFO RSZ-0051] Resized 928 instances: 445 up, 0 up match, 0 down, 483 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0034] Found 12 slew violations.
   tns max -92046.648
   worst slack max -55.160

The worst paths are again the add-compare-select loop, from ``u_acs/select_q[21]_reg`` into the border copies of the level store (``u_context/column_border_q[149]_reg``, -55.2 ps), so the loop is still the limit, by 55 ps at placement with ideal clocks.

==============================  ==============  ==============  ==============
Figure                          lane-p3         lane-p4         lane-p5
==============================  ==============  ==============  ==============
cells after synthesis           73,643          73,115          73,643
lane (um)                       161.1 x 149.0   160.7 x 148.5   161.1 x 149.0
setup WNS at legal (ns)         -0.159          -0.246          -0.193
setup WNS placed (ns)           -0.051          stopped         -0.055
setup TNS placed (ns)           -88.1           stopped         -92.0
failing endpoints placed        2,904           3,101 at stop   2,923
hold WNS, ideal clocks (ns)     -0.009          not read        -0.009
utilization, own measure (%)    53.9            not read        54.0
utilization, sign-off's (%)     59.3            not read        59.4
SLVT share of cells (%)         22.5            not read        22.3
pins over 90 ps slew            566             not read        438
==============================  ==============  ==============  ==============

The placed lane meets the target for this stage (-0.063 ns). The floorplan check passes with 595 items, and the early sign-off run passes on the CI database of the same netlist.

Still failing: 438 pins remain over the 90 ps slew limit in a session of the SS corner alone, the worst at 397 ps in the level-store copies (``u_context/g_copy[*].g_border[*]``). No timing path runs through any of them (``find_timing_paths -through`` finds none for each of the 438), and the worst is a constant net. A bit of ``choice_stored`` that is always 0 leaves ``u_acs`` through the buffer that synthesis inserts at the module boundary (BUFx2_ASAP7_75t_R, fed by a TIELOx1_ASAP7_75t_R) and fans out to 18 loads up to 80 um apart, about 44 fF:

::

   NET u_acs/_12126_ <- u_acs/_24384_/L (TIELOx1_ASAP7_75t_R) fanout 31
   u_acs/_24418_/Y ^ 346.39:380.05 v 254.94:277.90
   No paths found.

The placed slack therefore stands, and repair_design leaves constant nets alone. The constant cannot be propagated because synthesis keeps the hierarchy. The fix for the next run is to remove the buffers that tie cells drive and then split the tie fanout (repair_tie_fanout) before placement, and the lane RTL should drop the constant bits of ``choice_stored``, since the gates that they feed serve no function.
