r07: second full pass, with the M7 grid, separate SRAM clock leaves and the review RTL
======================================================================================

This run takes the RTL of the review cases (CONTROL.FLUSH and the
synchronized core-reset flag) from synthesis to GDS with the new grid, layer
table and clock leaves, all as in commit cbf053b, by ``make flow-final
NUM_CORES=8`` on an empty build folder, and then runs the full sign-off on
the result. It answers three open items of r05 (static IR drop, the grid's DRC
rules and the clock-pin slew at TT) and the own checks' layer table.

Changes
-------

The grid adds M7 straps (0.544 um at a 10.8 um pair pitch) over the whole core
and joins each layer only to the one above it, M6 to M7 with a 78 nm cut
pitch. The M5 to M8 stacked vias of r05, whose 1.5 um M6 landings broke M6.W.2
and whose V7 cuts broke V7.M7.EN.1, are gone. The keep-out gets a temporary M7
blockage as well as M6 while the grid is built.

``flow/tech/layer_rc.tcl`` scales the platform's M2 to M6 capacitance to r05's
extraction (factors 0.871, 0.967, 0.923, 0.862 and 0.860) and the flow loads
it from the floorplan on (``LAYER_PARASITICS_FILE``). Detailed placement loads
the platform's table after its first hook, so ``flow/place/connect.tcl`` loads
the project's table again.

The clock-tree stage (``flow/cts/clock_leaves.tcl``, called from the post-tree
hook ahead of repair) puts each SRAM clock pin on a copy of its leaf buffer on
the same parent net, and splits each leaf whose sinks span more than 40 um
between its buffer and a copy that takes the farther half. It added 58 buffers
(17 for the SRAMs and 41 splits, most of them cfg_clk leaves and lane index
clocks):

.. code-block:: text

   clock tree: 17 macro clock pins held off the tree
   [INFO CTS-0036]  inserted 50 delay buffers
   clock leaves: clknet_4_14_0_cfg_clk split, 4 of 8 sinks moved, 124.5 um of pins
   clock leaves: 58 clock buffers added
   worst slack max -88.07
   worst slack min -73.44
   [INFO RSZ-0032] Inserted 693 hold buffers.
   worst slack max 10.35
   worst slack min 8.72

The RTL adds nine flip-flops, and synthesis gives 65,077 cells against 64,364
at r05. With the floorplan's utilization of 0.54 the core grows to 243.324 x
163.080 um (53.7% at the floorplan). The control chain is 139 flip-flops long
and the 15 core chains 578 or 579.

Global route
------------

No overflow. The busiest layer is M2 at 33% (34% at r05), and M7 now carries
0.3% of its capacity beside the new straps.

.. image:: img/r07_congestion.png
   :width: 600

Detailed route
--------------

The router started from 21,566 violations and finished clean after six
iterations in 105 minutes on 8 threads (17 to 23 GB). The fill, the final
extraction and the GDS took another five and a half minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21566.
   [INFO DRT-0199]   Number of violations = 2789.
   [INFO DRT-0199]   Number of violations = 1769.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 6291 s on 8 threads

Figures
-------

Timing by the project's stage report (``flow/report/report.tcl``), in the
functional mode as sign-off reads it, at SS for setup. The routed column is
after OpenRCX extraction.

=========================  ============  ===========  ============  ===========  ===========
Figure                     placed        clock tree   global route  routed       r05 routed
=========================  ============  ===========  ============  ===========  ===========
setup WNS at SS            +20.7 ps      +10.4 ps     +9.4 ps       +11.6 ps     +28.2 ps
setup TNS                  0.0 ps        0.0 ps       0.0 ps        0.0 ps       0.0 ps
hold WNS (worst corner)    17.6 ps       +8.7 ps FF   +10.3 ps FF   +3.9 ps FF   +7.0 ps FF
standard cells             72,124        70,788       71,181        71,181       70,462
cell area                  8,984.0 um2   9,595.9 um2  9,639.0 um2   9,639.0 um2  9,562.7 um2
utilization                54.5%         56.0%        56.1%         56.1%        56.8%
SLVT share                 6.5%          7.4%         7.7%          7.7%         8.0%
=========================  ============  ===========  ============  ===========  ===========

The placed count includes about 8,850 scan-input tie cells, which the
stitching removes. The worst routed setup paths run from the captured
activation mask into the fetch's launch decision (+11.6 ps) and through the
requantizer's partial products (+19.2 ps). Repair stops at the 10 ps margin in
both runs, and global route read +9.8 ps at r05 and +9.4 ps here. Extraction
then gained 18.4 ps at r05 but gains 2.2 ps here, because the fitted layer
table no longer hides that pessimism in the estimate. The worst hold
is +3.9 ps at FF, on a scan input (``u_fetch.act_values_next[54]``) whose
chain neighbour sits on another branch of the tree.

.. image:: img/r07_final.png
   :width: 600

Sign-off
--------

``signoff run signoff/sce.toml --record`` on the routed database, GDS and
netlists took 24 minutes. The verdict was SIGNOFF FAIL, with 24 checks passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 274 s
           fail slew/func/SS: 59 pins over; worst hold18166/Y 0.3736 ns (at most 0.32), u_cfg.cfg_ack$_SDFF_PN0_/SI 0.3504 ns (at most 0.32)
           fail slew/func/TT: 48 pins over; worst _096527_/A 0.3435 ns (at most 0.32), ...
           fail slew/func/FF: 62 pins over; worst _096527_/A 0.3592 ns (at most 0.32), ...
   OPEN  clocks       14 of 16 items passed, 862 s
           fail slew/func/TT: 73.867 ps (at most 60), u_cfg.scale[14]$_SDFFE_PP0P_/CLK; 6 of 8829 pins over [open: ...]
   FAIL  ir           2 of 3 items passed, 1003 s
           fail pending/drop/VDD: nothing fails under the pending row sce:ir:drop/VDD: remove the row
   FAIL  drc          3 of 5 items passed, 1196 s
           fail pending/rule/M6.W.2: nothing fails under the pending row sce:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row sce:drc:rule/V7.M7.EN.1: remove the row
   PASS  slack        39 of 39 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  power        4 of 4 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 1435 s
   SIGNOFF FAIL sce (not signed off): 24 passed; failed: ir, drc, electrical; open: clocks

The drop and DRC rules that r05 broke now pass, and their checks failed only on
the stale pending rows, which are removed. The drop analysis reads 1.24% on VDD
(8.7 mV worst, 1.4 mV average) and 9.3 mV on VSS, against 8.35% on VDD at r05.
The deck ran on 85 of the die's 425 windows and found no marker outside the
rules that stock blocks break.

The clock-pin slew at TT fell from 72 pins to 6 (73.9 ps worst, on
``u_cfg.scale[14]``), which are not yet traced to their leaves.

The slew failures are new. The pins over the limit are the loads of two repair
nets, ``net16388`` (106 loads) and ``net16227`` (94 loads), and the outputs of
two hold buffers (``hold18166`` and ``hold18161``, HB4xp67) that drive long
wires. Repair before routing held them under 320 ps on its estimate. Whether the
fitted layer table, which lowers the estimated wire capacitance, caused the
difference was not checked. ``flow/eco/repair_slew.tcl`` (``make flow-eco``) runs
repair_design again on the routed block with its extracted parasitics, which
found 15 nets and resized 8 cells and inserted 17 buffers, then reroutes the 34
nets whose pins changed. Its detailed route went over the whole die again (991
violations after the first pass, 699 in the third, against 21,566 for the full
route) and was stopped after 62 minutes in that third pass to land this
record, so no result of it exists yet.

The project's own checks on the same database:

.. code-block:: text

   PASS slvt_share 7.7%
   PASS utilization 56.1%
   PASS layer_rc_M2 +3.7%   PASS layer_rc_M3 -1.6%   PASS layer_rc_M4 +0.6%
   PASS layer_rc_M5 +4.4%   PASS layer_rc_M6 +0.1%   PASS layer_rc_clock +2.3%
   FAIL layer_rc_M7 0 nets (at least 20 nets of 5.0 um with 90% on the layer)
   FAIL layer_rc_signal -5.7% (5%)
   PASS correlation_median 4.3%
   PASS correlation_p95 5.4%
   FAIL stage_margins_place max 176.4 ps, median 18.0 ps, 8 of 200 outside (60 ps)
   FAIL stage_margins_cts max 73.0 ps, median 25.4 ps, 24 of 200 outside (40 ps)
   FAIL stage_margins_grt max 42.2 ps, median 23.7 ps, 92 of 200 outside (25 ps)
   SCAN SHIFT PASS (16 chains, 8,823 flip-flops)
   floorplan and scan rules: all PASS; the chain rule rejects a broken chain

The signal line compares the unassigned-wire value, which stayed at the
platform's, with every signal net.

``make own-checks-bad`` first let two of its bad inputs through (the M3 table
10% high and the table 1.5 times the platform's). The design settings now
export ``LAYER_PARASITICS_FILE``, and that replaced the bad tables, which the
script passed in the same variable. The bad tables now come in
``SCE_OWN_LAYER_RC``, which the timing and layer scripts read first, and all
its bad inputs are rejected again. The hand-off views were written from this
database (``make flow-handoff``).

Not run: a DRC run of the whole die, and the sign-off on the result of
``make flow-eco``.
