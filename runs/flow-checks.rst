Flow checks seen to fail
========================

The checks that ``make ci-flow`` makes after global placement (``flow/checks.tcl``), the floorplan check (``scripts/check_floorplan.py``) and the top grid stage's rail feed check (``flow/rail_feeds.tcl``) were each run once on a bad input.

===============================  ==================================================================================================  ====================================================================================================
Check                            Bad input                                                                                           Result
===============================  ==================================================================================================  ====================================================================================================
constraint that matches nothing  first engine SDC, scan ports named by ``-regexp``                                                   ``FAIL constraint matches nothing: [WARNING STA-0366] port 'scan_out\[([0-9]|1[0-8])\]' not found.``
unconstrained endpoint           same SDC, resets without an input delay                                                             ``FAIL There are 18 unconstrained endpoints.`` (the lane scan inputs and both reset synchronizers)
unconnected supply               timing-driven placement without a later global_connect                                              ``FAIL supply pin place11302/VDD is not on a POWER net``, for every buffer that placement added
illegal macro                    a copy of the lane grid with one SRAM moved onto another                                            ``FAIL macros u_coefficient1/u_ram and u_survivor0/u_ram overlap``
floorplan check, lane            lane-p1 placement with ``core_clk`` moved to (1.0, 0.2)                                             ``FAIL core_clk at x 1.02 um, the middle is 75.82``, exit 1
floorplan check, engine          engine-p1 placement with ``core_clk`` moved to the south notch edge, 5 um east of the inner corner  ``FAIL pin core_clk on the south edge at the channel between lanes 1 and 2 (339.3, 167.0)``, exit 1
rail feeds (grid stage)          engine-r11's grid (``3_pdn.odb`` of the clean build of a579cf9)                                     ``FAIL VSS rail at y 166.860 um: 9.534 um from its nearest via stack at x 342.306 um (at most 5.400)``, exit 1
===============================  ==================================================================================================  ====================================================================================================

Each fault was then fixed where it was real: the engine SDC names scan ports bit by bit, the resets have a zero input delay that only starts their bound, and ``flow/place.tcl`` runs global_connect after every step that adds cells. The SRAM overlap and the moved pins were made on copies under build/flow-checks and build/flow2-checks for the test only.

The supply check runs check_power_grid with ``-floorplanning`` on a global placement, whose cells are off the rails, and in full on a legal placement. The ci target therefore legalizes before its checks.
