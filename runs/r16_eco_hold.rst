r16: the ECO stage on sign-off's constraints, with hold repair
===============================================================

This run is ``make flow-eco NUM_CORES=12`` at commit 8f1253f in r15's clone,
then ``signoff run signoff/sce.toml`` and ``make own-checks`` side by side.
Every stage up to the final one was up to date by the digest of its inputs,
so the routed block before the ECO stage is r15's (``runs/r15_margins_cfg_tree.rst``);
only the ECO stage ran again. The locked limits were beside it.

Change
------

``flow/eco/repair_extracted.tcl`` reads the functional constraints afresh on
the extracted block, as the flow's reports and sign-off read them, in place
of the flow's written ``6_final.sdc``, and repairs hold to 5 ps wherever it
reads less, not only where its own setup repair broke it. At r15 the written
constraints kept the tree stage's register as the port budgets' reference
and read the scan input ``scan_in[9]`` into ``g_lane[1].u_lane.act_byte[0][9]``'s
SI at +6.7 ps, where sign-off read +1.5 ps at SS (Sokolovite-SCE flow
set-up, Stage margins).

ECO stage
---------

.. code-block:: text

   eco: extracted setup wns -12.1 ps, hold wns 0.9 ps, slew or capacitance miss no
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 7 up, 0 up match, 0 down, 8 VT
   g_lane[1].u_lane.act_byte[0][9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  349.66  350.57    0.91 (MET)
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after repair, before routing: setup wns 5.9 ps, hold wns 7.6 ps
   eco: 13 cells added or resized, 42 nets to route
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 0.
   flow: eco took 2257 s on 12 threads

The stage now reads hold as sign-off does (+0.9 ps at SS on the SI, where it
read +6.7 ps at r15), repairs setup as at r15 and adds one hold buffer. The
flow's report of the result: setup +5.2 ps, hold +11.2 ps at SS and +7.6 ps
at FF, 66,259 cells, 9,008.7 um2, 54.6%. The layout differs from r15's by
that buffer and the 42 nets routed again; r15's pictures show it.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 439 s
   PASS  lvs          7 of 7 items passed, 595 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 989 s
   PASS  clocks       16 of 16 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  rtl          7 of 7 items passed, 1811 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock (2 of 2) and r14's recorded figures (18 of 18) were compared. Setup
is +5.2 ps at SS, as at r15 (``g_requant[1].u_requant.partial_low[31]``, then
the fetch unit's ``value_enable[4]`` at +5.5 ps). Hold is +11.2 ps at SS
(``scan_in[6]`` into ``g_requant[1].u_requant.partial_high[1]``'s SI; r15:
+1.5 ps on ``scan_in[9]``), +12.7 ps at TT and +8.3 ps at FF
(``s_act_tdata[11]`` into ``u_act_unpack.entry_data[0][11]``; r15: +8.1 ps on
``scan_in[9]``). Data-pin slew (278.7 ps at SS), clock-pin slew (33.5 ps at
TT), port skew (19.8 ps), IR drop (1.28% / 1.33%), power (105.7 mW), DRC (no
judged marker), cells (66,259, 9,008.7 um2) and the bench, coverage and
mutant figures are r15's.

Own checks
----------

``make own-checks`` on this run's ``eco`` variant:

.. code-block:: text

   PASS slvt_share 7.5%
   PASS utilization 54.6%
   PASS layer_rc_M2 +1.4%
   PASS layer_rc_M3 +0.1%
   PASS layer_rc_M4 +0.6%
   PASS layer_rc_M5 -1.1%
   FAIL layer_rc_M6 -6.5% (5%)
   FAIL layer_rc_M7 3 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS layer_rc_signal +0.2%
   PASS layer_rc_clock -0.2%
   PASS correlation_median 2.3%
   PASS correlation_p95 3.0%
   PASS stage_margins_place max 40.5 ps, median 12.1 ps, 0 of 200 outside
   PASS stage_margins_cts max 24.4 ps, median 5.7 ps, 0 of 200 outside
   PASS stage_margins_grt max 20.2 ps, median 10.3 ps, 0 of 200 outside
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew

The figures are r15's within 0.2 ps, the layer RC ones unchanged: M6 (-6.5%)
and M7 (3 nets) fail, as at r15 (``signoff/pending``, layer_rc).

Hand-off and release
--------------------

``make handoff`` and ``signoff run --release`` were not run on this
database, so it holds no views and is not a release; release 1.4 (r14,
commit dfdd6f9) keeps the hand-off. ``runs/signoff.csv`` keeps r14's
figures.

Open after this run
-------------------

* Layer RC of M6 (-6.5%) and of M7 (3 nets), as at r15.
* Setup +5.2 ps at SS, 1.5 ps less than release 1.4's; the fetch unit's
  enables from ``act_mask_captured`` read optimistic before extraction and
  need the ECO stage.
* The tree stage stopped 3.3 ps short of its 10 ps setup margin (r15).
