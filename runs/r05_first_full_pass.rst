r05: first full pass to GDS
===========================

This run takes the r04 placement (commit 378e403, RTL as in f3609e6) through
the new clock-tree, routing and final stages of commit 63a959d (the clock-tree stage) and ad9d3b7 (the rest), with
``make flow-final NUM_CORES=8``, and then runs the full sign-off on the result.

Scan chains and clock tree
--------------------------

The clock-tree stage stitches the chains first. The log of
``4_1_cts.log``:

.. code-block:: text

   scan stitch: chain 0 on core_clk, 579 flip-flops
   ...
   scan stitch: chain 14 on core_clk, 578 flip-flops
   scan stitch: chain 15 on cfg_clk, 136 flip-flops
   clock tree: 17 macro clock pins held off the tree
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 44 delay buffers
   clock tree: u_fetch.g_act_value\[0\].u_act_value.u_macro on clknet_leaf_..., 5.1 um from its driver

The first attempt stopped in the post-tree hook on a dummy load of the tree
builder, whose output has no net. The second reached repair with 255 setup
misses down to -194 ps, all at clock-gate enable pins driven from
``scan_en``. The flow leaves ``scan_en`` switching so that the shift paths
get hold repair, and so timed it at 1 GHz from a 400 ps input delay, while the
clock gates sit early on the tree. Since ``scan_en`` switches only in shift,
at 10 ns, a flow-only file (``flow/sdc/sce_flow_scan.sdc``) gives its paths ten
core cycles for setup and nine for hold. Sign-off never reads it.

With that, the tree stage started repair at -73.5 ps setup (a clock-gate
enable fed by ``m_out_tready``, then the requantizer and the fetch's launch
decision) and -80.8 ps hold (6,750 endpoints, nearly all SI pins of the new
chains, where a chain steps between gated and free branches).

.. code-block:: text

   worst slack max -73.45
   worst slack min -80.80
   [INFO RSZ-0046] Found 6750 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   worst slack max 10.11
   worst slack min 9.57

The tree builder puts the 109 clock gates on a first-level tree of their own
and delays the register tree by four ``BUFx16f`` to match the depth below the
gates, so the registers see about 430 ps of insertion at SS and the gates
about 185 ps.

Global route
------------

The global router met no overflow with the floorplan's flat 0.25 adjustment
on M2 to M7. The busiest layer is M2 at 34% of its derated capacity, so the
adjustments were left as they are. The congestion picture shows the channels
between the macros and the rows under the activation macros as the warmest
areas.

.. code-block:: text

   M2              666219        227558           34.16%             0 /  0 /  0
   M3              882139        249214           28.25%             0 /  0 /  0
   Total          4427104        712749           16.10%             0 /  0 /  0

.. image:: img/r05_congestion.png
   :width: 600

Detailed route
--------------

The router started from 22,195 violations, most of them end-of-line
keep-outs and shorts on M2, and finished clean after four iterations in
103 minutes on 8 threads (21 to 24 GB). The fill, the final extraction and the
GDS took another six minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22195.
   [INFO DRT-0199]   Number of violations = 2562.
   [INFO DRT-0199]   Number of violations = 1606.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 6160 s on 8 threads

Figures
-------

Timing by the project's stage report (``flow/report/report.tcl``), in the
functional mode as sign-off reads it, at SS for setup:

=========================  ============  ===========  ============  ===========
Figure                     placed (r04)  clock tree   global route  routed
=========================  ============  ===========  ============  ===========
setup WNS at SS            +27.9 ps      +10.1 ps     +9.8 ps       +28.2 ps
setup TNS                  0.0 ps        0.0 ps       0.0 ps        0.0 ps
hold WNS (worst corner)    17.5 ps       +9.6 ps FF   +10.6 ps FF   +7.0 ps FF
standard cells             71,295        70,188       70,462        70,462
cell area                  8,905.7 um2   9,529.8 um2  9,562.7 um2   9,562.7 um2
utilization                55.1%         56.7%        56.8%         56.8%
SLVT share                 7.2%          7.8%         8.0%          8.0%
=========================  ============  ===========  ============  ===========

The placed count includes about 8,800 scan-input tie cells, which the
stitching removes. The worst routed paths are a weight mask macro's read into
the fetch's match counters (+28.2 ps) and the requantizer's partial products
(+31.4 ps). The worst hold is +7.0 ps at FF.

.. image:: img/r05_final.png
   :width: 600

Sign-off
--------

``signoff run signoff/sce.toml --record`` on the routed database, GDS and
netlists took 28 minutes. The verdict was SIGNOFF FAIL, with 24 checks passed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 100 s
           fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
   FAIL  clocks       14 of 16 items passed, 1155 s
           fail slew/func/TT: 106.55 ps (at most 60), u_cfg.cfg_ack$_SDFF_PN0_/CLK; 72 of 8820 pins over
           fail slew/shift/TT: 106.55 ps (at most 60), u_cfg.cfg_ack$_SDFF_PN0_/CLK; 72 of 8820 pins over
   FAIL  ir           1 of 2 items passed, 1356 s
           fail drop/VDD: 8.3467 % (at most 3), 58.4 mV at u_out_pack.u_out_mask.u_macro (66.442, 23.328)
   FAIL  drc          3 of 5 items passed, 1481 s
           fail rule/M6.W.2: 116 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
           fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   PASS  slack        39 of 39 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  power        4 of 4 items passed, 1044 s
   PASS  gatesim      22 of 22 items passed, 1074 s
   PASS  rtl          7 of 7 items passed, 1674 s
   SIGNOFF FAIL sce (not signed off): 24 passed; failed: structure, ir, drc, clocks

The unread inputs are the upper half of ``cfg_wdata``, which no register field
uses, and bytes 12 to 15 of the weight stream, which carry values a weight
chunk never keeps. They are now listed under ``[[allow]]`` with that reason.

The slow clock pins sit on six leaf nets that each carry one or two SRAM clock
pins (25 fF each) besides their registers, and on cfg_clk leaves that span 50
to 97 um. ``flow/eco/clock_slew.tcl`` gives every SRAM a clock buffer of its
own, beside its leaf buffer on the same parent net, and splits each leaf net
longer than 40 um between its driver and a copy of it. Its result is r06.

The drop is 45 to 58 mV in the rows between the south macros and 10 to 15 mV
in the rest of the core (105.7 mW in all). The grid reaches the M5 straps from
the M8 mesh only through stacked vias, and those stacks also cause both DRC
rules: their M6 landing is 1.5 um tall against a 640 nm maximum. A trial of the
grid alone on the floorplan showed that holding the stack to 8 rows clears
M6.W.2, but that adds resistance to a grid that already drops too much, so the
grid is to be rebuilt with M7 straps. Both stand in ``signoff/pending``.

The project's own checks on the same database:

.. code-block:: text

   PASS slvt_share 8.0%
   PASS utilization 56.8%
   layer_rc M2 -12.9%  M3 -3.3%  M4 -7.7%  M5 -13.8%  M6 -14.0%  M7 not measurable (FAIL)
   correlation median 6.1% (FAIL, 5%), 95th percentile 7.0% (PASS, 10%)
   stage_margins placement 113.8 ps, clock tree 68.5 ps, global route 58.0 ps (FAIL, 60/40/25 ps)
   SCAN SHIFT PASS (16 chains, 8,814 flip-flops)
   floorplan and scan rules: all PASS

Not run: the hand-off views, and a DRC run of the whole die (the deck samples 85
of 425 windows).
