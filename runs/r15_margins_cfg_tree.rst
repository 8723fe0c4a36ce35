r15: placement margin recentred, and a faster cfg_clk tree
===========================================================

This run is ``make signoff NUM_CORES=12`` at commit d1cc362 in the clone
that ran r14, with its build folder: synthesis, the floorplan and global
placement were up to date by the digest of their inputs (r14's, made at 12
threads as well), and every stage from placement on ran again. The locked
limits were beside it. The RTL is r13's and r14's.

Change
------

Placement margin
  Placement's setup repair works to 40 ps in place of 20 ps
  (``flow/place/repair.tcl``). On r14's 200 worst sign-off endpoints the
  placement estimate read +37.1 ps above sign-off on average and +38.4 ps at
  the median, up to +83.9 ps on lane 3's ``pick_position[0][9]``, of which
  52.9 ps were in the clock (an ungated launching register against a
  capturing one behind a gate copy, and the derates on the unshared branches)
  and 14.7 ps in the launching register's clock-to-output delay, which the
  ideal clock times with no clock-pin slew (Sokolovite-SCE flow set-up,
  Stage margins). ``make own-checks`` takes the margin from that file.
``cfg_clk`` tree
  The levels above the first are ``BUFx16f`` in place of ``BUFx12``
  (``flow/cts/clock_design.tcl``). On r14's tree-stage database the swap
  brought the latest ``cfg_clk`` register from 235.8 to 219.9 ps at SS on the
  tree stage's estimate, and the earliest from 180.1 to 165.9 ps
  (Sokolovite-SCE specification, Clock distribution).

Stages
------

.. code-block:: text

   flow: yosys, floorplan and global_place up to date (r14's)
   [INFO RSZ-0099] Repairing 2184 out of 2184 (100.00%) violating endpoints...
   [INFO RSZ-0051] Resized 435 instances: 89 up, 0 up match, 0 down, 346 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   flow: place took 211 s on 12 threads
   clock design: cfg_clk level 0, 23 buffers
   clock design: cfg_clk level 4, 1 buffers
   worst slack max -899.56
   [INFO RSZ-0032] Inserted 274 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max 6.72
   worst slack min 14.02
   flow: cts took 257 s on 12 threads
   [INFO RSZ-0032] Inserted 127 hold buffers.
   worst slack max 7.08
   worst slack min 13.83
   flow: grt took 649 s on 12 threads
   [INFO DRT-0199]   Number of violations = 22792.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 2700 s on 12 threads
   flow: final took 434 s on 12 threads
   eco: extracted setup wns -12.1 ps, hold wns 6.7 ps, slew or capacitance miss no
   [INFO RSZ-0051] Resized 15 instances: 7 up, 0 up match, 0 down, 8 VT
   eco: after repair, before routing: setup wns 5.9 ps, hold wns 6.7 ps
   eco: 12 cells added or resized, 40 nets to route
   [INFO DRT-0199]   Number of violations = 243.
   [INFO DRT-0199]   Number of violations = 0.
   flow: eco took 2232 s on 12 threads

The worst slack lines of the tree stage and global route are margined (10 ps
and 7 ps of setup, 15 ps of hold) on the flow's estimates; the tree stage
stopped 3.3 ps short of its setup margin (r14: met). Before its repair the
tree stage read -899.6 ps on the enables of ``u_next_gate``'s copies, as at
r14.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +34.5 ps (r14:        +17.5 ps             71,466 cells with the scan
                   +12.8 ps)                                  ties, 54.2%
clock tree         +6.7 ps               +12.7 ps at FF       66,040 cells, 278 hold
                                                              buffers (r14: 456)
global route       +7.08 ps with the     +13.83 ps with the   no overflow, M2 33.75%,
                   margin (corrected     margin               M7 0.19%
                   estimate)
detailed route     n/r                   n/r                  22,792 to 0 in seven
                                                              passes, 2,700 s
final (OpenRCX)    -12.1 ps              +0.9 ps at SS        66,258 cells, 9,008.3 um2,
                                                              54.6%
ECO (OpenRCX)      +5.2 ps               +1.1 ps at SS        12 cells resized (15
                                                              resizes, 8 of them to a
                                                              faster flavour), 40 nets
                                                              routed again
=================  ====================  ===================  ==========================

The final block's four misses were the fetch unit's ``value_enable[4..6]``
and ``mask_enable[1]`` from ``act_mask_captured[15]`` (-12.1 to -4.9 ps), the
class whose slack the global-route estimate reads high; the ECO stage
repaired them. The flow's reports, which read the functional constraints as
sign-off reads them, give hold +0.9 ps at SS after the final stage and
+1.1 ps after the ECO stage, both on ``scan_in[9]`` into
``g_lane[1].u_lane.act_byte[0][9]``'s SI. The ECO stage reads the flow's
written constraints (``6_final.sdc``) instead and read +6.7 ps, so it did not
see that endpoint. The port budgets count from the register at the mean
clock arrival, and the written constraints keep the one that the tree stage
chose (``g_lane[0].u_lane.current_values[32]``), while the constraints read
on the extracted block choose again
(``g_lane[6].u_lane.next_chunk_values[56]``, whose clock arrives at 285.5 ps
early at SS): the scan inputs' hold budgets differ by that change of
reference.

.. image:: img/r15_final.png
   :width: 600

.. image:: img/r15_congestion.png
   :width: 600

.. image:: img/r15_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 927 s
   PASS  power        4 of 4 items passed, 965 s
   PASS  drc          3 of 3 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  rtl          7 of 7 items passed, 1593 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock (2 of 2) and r14's recorded figures (18 of 18) were compared.

======================================  ================================  ================================
Figure                                  r14                               r15
======================================  ================================  ================================
setup at SS, func                       +6.7 ps                           +5.2 ps
hold, worst corner                      +7.4 ps at SS, +7.8 ps at FF      +1.5 ps at SS, +8.1 ps at FF
data-pin slew, worst                    268.6 ps at SS, none over         278.7 ps at SS, none over
clock-pin slew at TT                    33.4 ps, none over                33.5 ps, none over
port-register skew, core_clk at SS      16.7 ps (at most 50)              19.8 ps (at most 50)
IR drop VDD / VSS                       1.28% / 1.33% (9.3 mV)            1.28% / 1.33% (9.3 mV)
DRC, judged markers                     0                                 0
power on the workload                   105.6 mW                          105.7 mW
cells at synthesis (with macros)        64,205                            64,205
cells, area, utilization                66,463, 9,025.3 um2, 54.6%        66,258, 9,008.6 um2, 54.6%
mutants, coverage                       29 of 30, 99.6% / 99.2%           29 of 30, 99.6% / 99.2%
======================================  ================================  ================================

Setup's worst endpoint is again the second requantizer's ``partial_low[31]``
(from ``select_value[5]``), followed by ``result_value[3]`` from
``u_cfg.core_shift[0]`` (+5.8 ps) and the fetch unit's ``value_enable[4]``
(+6.5 ps, after the ECO stage). Hold's worst endpoint at every corner and in
both modes is ``scan_in[9]`` into ``g_lane[1].u_lane.act_byte[0][9]``'s SI:
+1.5 ps at SS, +6.2 ps at TT, +8.1 ps at FF. The input's budget counts from
the earliest register, and the capturing register sits behind the lane's
``u_gather_gate`` copy (40.7 ps through the gate at SS); the port buffer's
wire to the SI takes 25.5 ps. The thinner hold is the reason this run was
not made a release (Release, below).

Own checks
----------

``scripts/own_checks.sh all`` on the ``eco`` variant of this run, with the
margins that ``make own-checks`` passes (40, 10 and 7 ps), run beside the
sign-off (952 s):

.. code-block:: text

   PASS slvt_share 7.5%
   PASS utilization 54.6%
   PASS layer_rc_M2 +1.4%
   PASS layer_rc_M3 +0.1%
   PASS layer_rc_M4 +0.6%
   PASS layer_rc_M5 -1.1%
   layer_rc: M6 extracted 0.1430 fF/um and 16.0 ohm/um over 256 nets, 11365 um; table 0.1529 fF/um and 11.9 ohm/um; sampling interval +-3.9%
   FAIL layer_rc_M6 -6.5% (5%)
   FAIL layer_rc_M7 3 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS layer_rc_signal +0.2%
   PASS layer_rc_clock -0.2%
   PASS correlation_median 2.3%
   PASS correlation_p95 3.0%
   PASS stage_margins_place max 40.5 ps, median 12.3 ps, 0 of 200 outside
   PASS stage_margins_cts max 24.4 ps, median 5.7 ps, 0 of 200 outside
   PASS stage_margins_grt max 20.1 ps, median 10.3 ps, 0 of 200 outside
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew

The two items that were new at r14 pass: placement's spread is 40.5 ps (63.9
at r14), with its largest at lane 4's ``act_index[0][2]``, and the tree
stage puts the latest ``cfg_clk`` register at 218.7 ps at SS (235.8 ps at
r14). The global route's spread, open since r10, passes as well (20.1 ps,
none outside 25 ps; 27.5 ps and 4 outside at r14).

One item is new: M6 reads -6.5%, the extracted 0.1430 fF/um over 256 nets
against the table's 0.1529 fF/um, with a sampling interval of 3.9%. The
factor is r14's. Taken to it, M6's readings since r09 are -0.4, +1.4, +1.3,
-2.2, -2.1 and -6.5% (r09, r10, r11, r13, r14, r15); a factor recentred on
their mean (-1.4%) would still read r15 at -5.1%, so the table was not
changed and no run was made for it (``signoff/pending``, layer_rc). M7 is
still not measurable (3 nets).

Stage spreads in full (stage slack less sign-off slack, 200 worst sign-off
endpoints): placement -16.4 to +40.5 ps beyond its 40 ps margin (raw median
+47.1 ps, mean +49.7 ps: the harder repair at placement raised the
placement estimate more than sign-off), tree stage -24.4 to +23.7 ps beyond
10 ps, global route -20.1 to +3.9 ps beyond 7 ps.

Clock insertion at SS: ``core_clk`` 324.2 to 376.1 ps (skew 51.9 ps) at the
tree stage and 306.9 to 353.0 ps (skew 46.0 ps) extracted; ``cfg_clk`` 165.4
to 218.7 ps and 161.2 to 199.0 ps (skew 37.8 ps). At FF: ``core_clk`` 198.3
to 242.8 ps (skew 44.5 ps) and 188.0 to 221.6 ps (skew 33.6 ps); ``cfg_clk``
97.4 to 136.4 ps and 93.8 to 119.7 ps (skew 25.9 ps). Each pair gives the
tree stage first; all lie inside the targets of the specification,
Insertion delay and skew.

Other targets and hand-off views
--------------------------------

In the same ``make signoff``: ``check-floorplan-final`` passed every rule
(outline, keep-out, pin edges and bit order, macro orientation and grid,
channels, 8,827 scan flip-flops swapped, scan chains, routing layers),
``check-floorplan-chain-bad`` rejected its broken chain, ``scan-shift``
passed all 16 chains (15 ``core_clk`` chains of 579 or 580 flip-flops and
one ``cfg_clk`` chain of 139, ``scan_en`` changed 9.8 ns before the next
edge), and ``scan-shift-bad`` rejected the late ``scan_en``, the cut chains
and the wrong length.

``make handoff`` (1,918 s, most of it in twelve OpenROAD sessions) built the
views of this database (sha256 8aa09c5e47ff): the models lie within -0.2 to
+0.2 ps of the block at the constraints' conditions in both modes at SS, TT
and FF (1,854 functional and 1,848 shift checks a corner), and within -1.1
to +1.3 ps (SS), -0.8 to +0.9 ps (TT) and -0.6 to +0.7 ps (FF) at 45 ps and
10 fF; the LEF's 517 pins, VDD and VSS with 24 shapes on M9 among them,
agree with the block. ``make handoff-bad`` rejected the four bad abstracts
and both bad models (+274.3 ps with 364 checks outside, and +40.8 ps with
1,121). These views are not released (below); ``make two-engines`` was not
run on them.

Release
-------

This run is not a release. Its sign-off passes, and its own checks are
closer to their limits than r14's, but its hold margin at SS is +1.5 ps on
``scan_in[9]`` against +7.4 ps in release 1.4 (r14), and its setup margin
+5.2 ps against +6.7 ps, so release 1.4 (commit dfdd6f9) keeps the hand-off.
``runs/signoff.csv`` keeps r14's figures, against which this run's sign-off
compared (18 of 18).

Open after this run
-------------------

* Layer RC of M7 (3 nets), as before, and of M6 (-6.5%), new at this run
  (``signoff/pending``).
* The scan inputs' hold: +1.5 ps at SS. The ECO stage reads the flow's
  written constraints, whose port-budget reference is the tree stage's, and
  did not see the endpoint.
* The fetch unit's enables from ``act_mask_captured`` and the pick-position
  distributions read optimistic before extraction; here the enables missed
  setup by up to 12.1 ps until the ECO stage resized 12 cells.
* The tree stage stopped 3.3 ps short of its 10 ps setup margin.
