Top rebuilt with the flow fixes, run engine-r2
==============================================

Run engine-r2 rebuilt the top from its floorplan on the views of the lane's run lane-r2, by ``make engine-final`` on 8 threads at commit 6cf4996. It carries three fixes found on engine-r1: the tree stage keeps buffers that drive a port, the end registers of the lane chains are named ``scan_end_N_reg``, and the final stage writes the database ahead of extraction. The decision pin row now takes every second M7 track (0.128 um pitch), so that it spans 5.5 um of the 8.016 um channel between lanes 1 and 2. Times are at SS with the specification's derates and 40 ps of setup uncertainty.

Routing
-------

Global routing found no overflow on any layer (``GRT-0096``, total overflow 0, against 37 gcells at the decision row on engine-r1). Detailed routing reached no violation after seven iterations (10,104, 1,492, 835, 16, 1, 1, 0) in 32 minutes on 8 threads, where engine-r1 ran all 64 and ended with 7.

=========  ====================  ========  ========  =========  ========  =====  ==========
Run        Stage                 WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Instances
=========  ====================  ========  ========  =========  ========  =====  ==========
engine-r1  global route          -0.962    -101.4    -0.092     37        n/a    45,947
engine-r2  global route          -0.946    -105.2    -0.087     0         n/a    45,254
engine-r1  routed, extracted     -0.853    -82.6     -0.091     37        7      273,585
engine-r2  routed, extracted     -0.827    -85.2     -0.094     0         0      273,229
=========  ====================  ========  ========  =========  ========  =====  ==========

The flow's own figures in its mode include the path from ``scan_en`` into the entropy domain, which sign-off's modes do not time.

Sign-off
--------

``signoff run signoff/dq_engine.toml --record`` ran every check, the DRC deck included (on 456 of 2,278 windows), and wrote the top's 17 figures to runs/signoff.csv. Gate simulation, equivalence, structure, routing, LVS, power, parasitics and the constrained endpoints now pass, so the nine pending rows of those faults are gone. Still open:

::

   fail setup/func/SS: -0.48849 ns (at least 0), scan_in[12] to u_lane3/scan_in[0]
   fail output_setup/func/SS: -0.71639 ns (at least 0), u_compare/pending_discard[173]_reg/QN to scan_out[16]
   fail hold/func/SS: -0.085166 ns (at least 0), ... to u_level_fifo/g_read_sync[0].u_sync/stage[0]_reg/SI
   fail drop/VDD: 2.7697 % (at most 1.5), 19.4 mV at u_lane1 (249.72, 74.337)
   fail rule/M4.W.3: 276 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/M5.AUX.3: 6 of 'M5 may not bend' at (249.70, 149.04) in dq_engine ...
   fail outputs: 1 of 115 outputs differ from the RTL: dec_data[26]

The deck markers are the top's own port pins, 0.048 um wide on M4 and M5 and 0.064 um on M7, two minimum widths each, which the deck rejects (M4.W.3, M5.W.3, M7.W.3). The floorplan script now draws them at one or three minimum widths; that change is committed and the top has not been rebuilt with it. The six M5.AUX.3 markers lie at the lanes' clock pins on the lane's north edge, where the top's wire joins the full 0.048 um pin of the layout through the abstract's trimmed pin. The lane's clock pin has the same even width, so the lane's floorplan needs the same change.

The drop at the top is 2.77 % on VDD, with the worst point inside lane 1. Each bump is one feed point on an M9 strap, and each lane draws its own run's 38.1 mW.

Own checks
----------

The flat timing ran for the first time on the routed top, with every lane instance linked to the lane's netlist and SPEF, one session a corner and mode (four to nine minutes each, run one at a time):

======  =========================  =========================
Corner  Setup WNS, func (ps)       Hold WNS, func and shift
======  =========================  =========================
SS      -819.7                     -85.2
TT      -413.4                     -87.8
FF      -190.1                     -93.5
======  =========================  =========================

The flat clock check reads the insertion from the ``core_clk`` port at 923.3 ps at SS (limit 595), with skew 250.6 ps (limit 100) from the lanes' rate-table registers to the top's unit queue, and 190 pins over the 60 ps slew limit, the worst 143.3 ps at the lane 0 root buffer's input. The clock wire check finds 58 trunk segments below M6 longer than 2 um, the worst 96.7 um on M4. The SLVT share is 22.3 % in the lane, 14.2 % at the top and 21.6 % over the engine, and the channel check passes. The scan shift simulation passes on all 20 chains of engine-r2 (41,119 scan flops, every clock gate and scan flop on scan_en), in 23 minutes.

Cause of the clock misses
-------------------------

The tree builder reaches the lane clock pins at about 470 to 500 ps, through the port buffer and about 300 ps of repeaters to a root at the sinks' centroid. It then reads the lane's clock-tree path from the lane's view and delays the top's registers to match them, to 830 to 970 ps. The lane clock pins also take 121 to 143 ps of slew from the top's net into them. A trunk built by script from the port, with one tap for each lane pin and for each group of top sinks, is the next step. In the lane, the port's BUFx2 driver gives the root buffer 141 to 145 ps of slew, delay-buffer chains of 11 to 19 BUFx12f cells put the ungated registers, the word gates and the SRAMs last, and the two coefficient SRAMs share one 67 fF net with 142 ps of slew. These were read on a rebuild of the lane's tree (skew 129.0 ps at SS, 351.8 to 480.8 ps), and no change has yet been tried.
