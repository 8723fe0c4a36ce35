r14: the wire RC table recentred, and setup repaired on extraction
==================================================================

This run is ``make signoff NUM_CORES=12`` on a clean clone of commit 99efa24
with an empty build folder and the locked limits beside it, on a new machine.
Its flow reached the GDS and the ECO stage, and its sign-off run failed on one
setup endpoint by 0.5 ps. The ECO stage was then made to repair setup on the
extracted block (commit bc18a10), the clone was brought to that commit and
``make signoff NUM_CORES=12`` ran again in it: every stage up to the final
one was up to date by the digest of its inputs, so only the ECO stage and
what follows it ran again. All figures below come from that second
``make signoff`` unless a line says otherwise. The RTL is r13's.

Change
------

Wire RC table
  The unassigned signal wire takes the OpenRCX resistance of r13's signal
  nets of at least 40 um, 36.6 ohm/um in place of 55.7, and the M2 to M6
  capacitance factors are recentred on the mean error of r09, r10, r11 and
  r13 (``flow/tech/layer_rc.tcl``; Sokolovite-SCE flow set-up, Wire RC table).
  On r13's tree-stage database the new resistance brought the tree stage's
  spread from 40.2 to 27.5 ps.
ECO stage
  ``flow/eco/repair_extracted.tcl`` (was ``repair_slew.tcl``) also repairs
  setup on the extracted block: ``repair_timing -setup`` to 5 ps, resizing or
  buffering, nothing removed or cloned, hold repaired only if the change broke
  it, and only the nets of added or resized cells routed again (Sokolovite-SCE
  flow set-up, Stage margins).

Stages
------

.. code-block:: text

   flow: yosys took 209 s on 12 threads
   flow: floorplan took 114 s on 12 threads
   flow: global_place took 655 s on 12 threads
   flow: place took 300 s on 12 threads
   clock design: trunk of 2 root buffers over 104.0 um to (103.0, 74.0)
   clock design: 564 clock gates, each driving its registers directly
   [INFO RSZ-0032] Inserted 453 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max 10.44
   worst slack min 14.45
   flow: cts took 292 s on 12 threads
   estimate: slow, 67493 nets, 69298 fF of wire, 6022 fF (8.0%) of pin ties left out
   [INFO RSZ-0032] Inserted 155 hold buffers.
   worst slack max 8.05
   worst slack min 13.92
   flow: grt took 742 s on 12 threads
   [INFO DRT-0199]   Number of violations = 22736.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 2819 s on 12 threads
   flow: final took 315 s on 12 threads
   (first make signoff, commit 99efa24)
   eco: no slew or capacitance miss, the block is passed on unchanged
   FAIL  slack        38 of 39 items passed
     fail setup/func/SS: -0.000545 ns (at least 0), g_lane[0].u_lane.pick_position[0][0]$_SDFF_PP1_/QN
     to g_lane[0].u_lane.act_index[0][4]$_DFF_P_/D; 1 of 19532 endpoints miss
   (second make signoff, commit bc18a10)
   eco: extracted setup wns -0.5 ps, hold wns 7.8 ps, slew or capacitance miss no
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: after repair, before routing: setup wns 7.1 ps, hold wns 7.8 ps
   eco: 1 cells added or resized, 4 nets to route
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.
   flow: eco took 1985 s on 12 threads

Before the tree stage's repair the block read -895.3 ps of setup (r13:
-98.7 ps), on 257 endpoints at the enables of the copied clock gates of
``u_next_gate``; the stage's repair brought it to the margined +10.44 ps. The
worst slack lines of the tree stage and global route are margined (10 ps and
7 ps of setup, 15 ps of hold) on the flow's estimates.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +12.8 ps              +17.6 ps             71,469 cells with the scan
                                                              ties, 54.2%
clock tree         +9.5 ps               +13.4 ps at FF       66,208 cells, 456 hold
                                                              buffers
global route       +8.05 ps with the     +13.92 ps with the   no overflow, M2 33.6%,
                   margin (corrected     margin               M7 0.21%
                   estimate)
detailed route     n/r                   n/r                  22,736 to 0 in seven
                                                              passes, 2,819 s
final (OpenRCX)    -0.5 ps               +7.7 ps at SS,       66,463 cells, 9,025.3 um2,
                                         +7.8 ps at FF        54.6%
ECO (OpenRCX)      +6.7 ps               +7.1 ps at SS,       one buffer from LVT to
                                         +7.8 ps at FF        SLVT, four nets routed
                                                              again
=================  ====================  ===================  ==========================

The flow to GDS took 5,465 s of stages on 12 threads, and the ECO stage
1,985 s, most of it in detailed routing over the whole block. This machine
ran the stages 1.1 to 2.1 times slower than r13's.

.. image:: img/r14_final.png
   :width: 600

.. image:: img/r14_congestion.png
   :width: 600

.. image:: img/r14_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  gatesim      24 of 24 items passed, 1023 s
   PASS  clocks       16 of 16 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1517 s
   PASS  rtl          7 of 7 items passed, 2082 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock (2 of 2) and r13's recorded figures (18 of 18, within 2%) were
compared.

======================================  ================================  ================================
Figure                                  r13                               r14
======================================  ================================  ================================
setup at SS, func                       +7.9 ps                           +6.7 ps
hold, worst corner                      +7.5 ps at SS, +8.2 ps at FF      +7.4 ps at SS, +7.8 ps at FF
data-pin slew, worst                    278.1 ps at SS, none over         268.6 ps at SS, none over
clock-pin slew at TT                    31.7 ps, none over                33.4 ps, none over
port-register skew, core_clk at SS      20.0 ps (at most 50)              16.7 ps (at most 50)
IR drop VDD / VSS                       1.28% / 1.30% (9.1 mV)            1.28% / 1.33% (9.3 mV)
DRC, judged markers                     0                                 0
power on the workload                   105.7 mW                          105.6 mW
cells at synthesis (with macros)        64,205                            64,205
cells, area, utilization                66,742, 9,053.3 um2, 54.7%        66,463, 9,025.3 um2, 54.6%
mutants, coverage                       29 of 30, 99.6% / 99.2%           29 of 30, 99.6% / 99.2%
======================================  ================================  ================================

Worst endpoints
---------------

Five worst setup endpoints at SS and the worst hold endpoints at SS and FF
(functional mode, the sign-off's ``timing/func/*/setup.rpt`` and
``hold.rpt``):

==========  ==========================================================================================
Slack       Start and end
==========  ==========================================================================================
+6.7 ps     ``g_requant[1].u_requant.select_value[5]`` to ``partial_low[31]`` (setup)
+10.4 ps    ``_114703_`` to ``u_wgt_unpack.entry_data[0][31]`` (setup)
+10.5 ps    ``u_cfg.core_shift[0]`` to ``g_requant[1].u_requant.rounded[39]`` (setup)
+11.4 ps    ``u_sequencer.stride_two`` to ``u_sequencer.row_write_limit[5]`` (setup)
+12.2 ps    ``g_requant[0].u_requant.select_scale[5]`` to ``partial_low[29]`` (setup)
+7.4 ps     ``scan_in[6]`` to ``g_requant[1].u_requant.partial_high[2]`` (hold at SS)
+12.1 ps    ``scan_in[14]`` to ``u_fetch.g_wgt_value[0].capture[54]`` (hold at SS)
+7.8 ps     ``u_fetch.g_act_value[3].capture[52]`` to ``u_fetch.act_values_next[164]`` (hold at FF)
+9.0 ps     ``scan_in[6]`` to ``g_requant[1].u_requant.partial_high[2]`` (hold at FF)
+10.6 ps    ``u_wgt_unpack.wgt_write_values[61]`` to a weight value macro (hold at FF)
==========  ==========================================================================================

The requantizers' products remain the worst setup paths. The lane's
``act_index`` endpoint that missed before the ECO is no longer among the 20
worst setup paths of the ECO stage's report, the last of which reads
+18.8 ps. The worst hold endpoints are a scan input, whose budget counts from
the earliest register, and the fetch unit's capture registers.

Own checks
----------

From ``make signoff`` of this run (``make own-checks`` at commit bc18a10, on
the ``eco`` variant):

.. code-block:: text

   PASS slvt_share 7.2%
   PASS utilization 54.6%
   layer_rc: M2 extracted 0.1561 fF/um and 39.0 ohm/um over 180 nets, 2774 um; table 0.1569 fF/um and 46.2 ohm/um; sampling interval +-5.8%
   PASS layer_rc_M2 -0.5%
   PASS layer_rc_M3 -0.6%
   PASS layer_rc_M4 +0.8%
   layer_rc: M5 extracted 0.1553 fF/um and 23.8 ohm/um over 96 nets, 2625 um; table 0.1519 fF/um and 19.3 ohm/um; sampling interval +-6.7%
   PASS layer_rc_M5 +2.3%
   PASS layer_rc_M6 -2.1%
   FAIL layer_rc_M7 3 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS layer_rc_signal +0.4%
   PASS layer_rc_clock +0.7%
   PASS correlation_median 2.2%
   PASS correlation_p95 2.8%
   FAIL stage_margins_place max 63.9 ps, median 19.4 ps, 3 of 200 outside (60 ps)
   PASS stage_margins_cts max 28.6 ps, median 7.0 ps, 0 of 200 outside
   FAIL stage_margins_grt max 27.5 ps, median 9.7 ps, 4 of 200 outside (25 ps)
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   FAIL clock_tree cfg_clk SS outside 150 to 230 ps insertion or 60 ps skew
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew
   PASS clock_tree core_clk FF within 150 to 260 ps insertion and 75 ps skew
   PASS clock_tree cfg_clk FF within 85 to 150 ps insertion and 45 ps skew

The three misses of r13 that the table's change aimed at are gone: M2 reads
-0.5% and M5 +2.3% (-5.4% and +6.2% at r13), and the tree stage's spread is
28.6 ps (40.2 ps). M7 is still not measurable. Two items are new against r13:

* Placement: 3 of the 200 worst endpoints lie outside 60 ps, lane 3's
  ``pick_position[0][9]`` (from ``current_match[4]``, +63.9 ps) and lane 4's
  ``act_index[0][3]`` and ``[2]`` (from ``pick_position[0][0]``, +63.6 and
  +63.0 ps). The placement stage reads their slack 83.0 to 83.9 ps above
  sign-off. The ``act_index`` endpoints sit behind the pick position's
  32-load distribution of ``BUFx2`` buffers, the class whose estimate was
  already known to read optimistic at global route and which missed setup
  after routing in this run. The smaller unassigned-wire resistance speeds
  the placement estimate of long nets: on r13's database it moved the
  placement spread from 51.3 to 53.5 ps. The rest of the rise to 63.9 ps
  comes with r14's own placement of these lanes and was not traced further.
* Clock tree at the tree stage: the estimate puts ``u_cfg.cfg_rdata[15]``'s
  clock at 235.8 ps at SS, 5.8 ps over the 230 ps bound (r13: 220.1 ps).
  Extracted it reads 225.0 ps, within the bound. Traced after the run on
  the branch's early delays at SS (the setup capture path, 208.1 against
  198.8 ps), 7.5 ps of the difference lie on one stage, ``clkbuf_cfg_3_2``
  with its wire from ``clkbuf_cfg_4_0`` (48.1 ps estimated, 40.6 ps
  extracted), and 2.8 ps at the ``cfg_clk`` input.

Global route keeps 4 endpoints outside 25 ps (max 27.5 ps; 11 at r13), all at
the fetch unit's ``value_enable[4..6]`` and ``mask_enable[1]`` from
``act_mask_captured[12]``, whose slack the corrected estimate reads 32.5 to
34.5 ps above sign-off.

Clock insertion at SS: ``core_clk`` 303.9 to 374.4 ps (skew 70.4 ps) at the
tree stage and 290.0 to 344.6 ps (skew 54.6 ps) extracted; ``cfg_clk`` 180.1
to 235.8 ps and 176.8 to 225.0 ps. At FF: ``core_clk`` 185.5 to 241.3 ps (skew 55.8 ps) at
the tree stage and 176.3 to 216.5 ps (skew 40.2 ps) extracted; ``cfg_clk``
103.6 to 142.5 ps and 100.6 to 132.0 ps. Each pair gives the tree stage
first. Every figure but the tree stage's ``cfg_clk`` at SS lies inside the
targets of the specification, Insertion delay and skew.

``make signoff`` exited 2, on ``handoff`` and ``handoff-bad`` (below) and
``own-checks`` (the items above). Every other target passed:
``check-floorplan-final`` (every rule), ``check-floorplan-chain-bad``
(rejected), ``scan-shift`` (all 16 chains, 8,827 scan flip-flops, ``scan_en``
changed 9.8 ns before the next edge), ``scan-shift-bad`` (late ``scan_en``,
cut chain, crossed SI and wrong length rejected), ``own-checks-bad``
(six of six rejected), ``xcheck`` and ``xcheck-bad``.

Hand-off views
--------------

In ``make signoff`` the hand-off stopped in its first OpenROAD session: the chain
trace took the functional output ``cfg_rdata[0]`` for the end of chain 15,
because the QN of ``u_cfg.cfg_rdata[0]``, the chain's 32nd flip-flop, feeds a
slew buffer towards that port ahead of the wire buffer to the next SI
(``FLW-0941``), and ``handoff-bad`` then had no views to work on. The trace
now ends a chain only at a ``scan_out`` port (commit dfdd6f9), and
``make handoff`` and ``make handoff-bad`` ran again in the same clone at that
commit.

Hand-off views (``make handoff``, 2,485 s of OpenROAD sessions): the models lie within -0.1 to
+0.1 ps of the block at the constraints' conditions in both modes at SS, TT
and FF (1,854 functional and 1,848 shift checks a corner), and within -1.1 to
+1.3 ps (SS), -0.8 to +0.9 ps (TT) and -0.6 to +0.7 ps (FF) at 45 ps and
10 fF; the LEF's 517 pins, VDD and VSS with 24 shapes on M9 among them, agree
with the block, and the chain trace agrees with the stitching report on all
16 chains. ``make handoff-bad`` rejected the four bad abstracts and both bad
models (+260.2 ps with 364 checks outside, and +41.5 ps with 1,121). The
database's digest is d541bc533d67. The tables of Sokolovite-SCE integration
(clocks, port arcs, models against the block) were printed from these views
by ``flow/handoff/doc_tables.py``.

``make two-engines`` (4 threads, at commit a2418e5, whose hand-off inputs are
dfdd6f9's) timed two engines from these models and from their netlists: the
models read the links at most 3.8 ps optimistic (first engine's ``m_out``
into the slice, hold at FF; 1.9 ps with the release 1.3 models) and up to
18.5 ps pessimistic (the slice into the second engine's ``s_act``, hold at
SS). The 3.8 ps exceed the 2 ps that the block's own comparison allows; its
cause was not traced.

``signoff run signoff/sce.toml --record`` on this database from a clone of
commit bc18a10 gave SIGNOFF PASS (28 passed) and wrote ``runs/signoff.csv``.
``signoff run signoff/sce.toml --release`` on this database from a clone of
commit dfdd6f9 gave SIGNOFF PASS (29 passed, the lock and r13's recorded
figures compared, 2,238 s): release 1.4 is commit dfdd6f9.

Open after this run
-------------------

* Layer RC of M7 (3 nets), as before (``signoff/pending``).
* The placement stage's spread: 63.9 ps on 3 endpoints of the lanes' pick
  logic, new at this run.
* The tree stage's clock estimate for ``cfg_clk``: 235.8 ps at SS against
  230 ps, new at this run (225.0 ps extracted).
* The global-route stage's spread: 27.5 ps, 4 endpoints outside 25 ps.
* The pick-position distributions read optimistic at every stage before
  extraction; here one endpoint needed the ECO stage.
* Hold at +7.4 ps (SS, a scan input) and +7.8 ps (FF), less than the 10 ps a
  flat top may want.
* Two engines: the models read one link's hold 3.8 ps optimistic at FF,
  not traced.
