r13: the error crossing as a toggle, on Booth multipliers
==========================================================

This run is ``make signoff NUM_CORES=12`` on a clean clone of commit 781184d
with an empty build folder and the locked limits beside it: the flow from
synthesis to GDS, the slew ECO stage, ``signoff run signoff/sce.toml``, the
hand-off views and every project check with its bad inputs, all from that one
commit. It differs from r11 (823cf19) in the RTL of the core errors' crossing
and in the synthesis of multipliers. Earlier runs used 8 threads; this one
used 12, so its stages do not repeat r11's figures to the cell.

Change
------

Core errors
  Each error kind crosses from the core as a toggle, which the core flips when
  the kind first appears in a job; the control side sets the STATUS bit on any
  change of the synchronized toggle (``rtl/sce_cfg.sv``; Sokolovite-SCE
  specification, Crossings). Before, a per-job level cleared at the start was
  seen on its rising edge, and a job that raised the same kind as the job
  before within about 12 ``core_clk`` cycles of its start lost the report when
  ``cfg_clk`` was slower than about 12 ns.
Bench
  Run ``+test=next_job_errors +cfg_period_ns=20``: pairs of jobs of the case
  ``next_error`` with the second job's beats waiting at the ports and its
  STATUS bits cleared between the jobs, for WGT_OVERFLOW, ACT_FRAME and
  WGT_FRAME at 20 ns, and for all four kinds, ACC_SATURATED on the
  ``saturation`` case, with ``cfg_clk`` at 6 us around the second start. On
  the RTL before the change the run fails in every pair (20 errors, 7 second
  jobs without their error); on this RTL it passes. ``make next-error-bad``
  repeats that comparison in CI. The runs ``weight_overflow`` and
  ``saturation`` run as one, ``+test=errors``, to keep the bench at twelve
  runs.
Synthesis
  ``SYNTH_ARGS = -noabc -booth`` (``flow/config.mk``): multipliers are built as
  radix-4 Booth partial products summed by an adder tree before ABC.

Trial before the run
--------------------

The same ``make signoff NUM_CORES=12`` on commit 494f613 (the RTL change,
synthesis as at r11) was stopped after the tree stage:

.. code-block:: text

   flow: yosys took 127 s on 12 threads
   flow: place took 215 s on 12 threads
   placement: setup wns -41.0 ps, tns -1689.0 ps
     -41.0 ps  g_requant[0].u_requant.select_value[0] -> g_requant[0].u_requant.partial_low[31]
   tree stage: 735 endpoints repaired, 1,369 cells resized, 92 buffers
   [INFO RSZ-0032] Inserted 1038 hold buffers.
   worst slack max -43.92

The failing paths were the requantizers' products, 35 cells of logic with
almost no wire. The synthesized netlists, timed at SS without wires or clock
tree (``load_design 1_synth.odb``, ``report_worst_slack -max``):

=================================================  ==========  ========  ==========
Netlist                                            Worst       Cells     Area um2
                                                   slack
=================================================  ==========  ========  ==========
RTL before the change, r11's settings              +107.8 ps   65,094    20,663
RTL after the change, r11's settings               -3.9 ps     64,329    20,586
RTL after the change, ``-booth``                   +136.8 ps   64,205    20,522
=================================================  ==========  ========  ==========

Cells include the 17 macros. ABC restructures the array multipliers
differently as the netlist around them changes, and the change in the control
logic cost the products 112 ps; with the Booth pass the adder tree is fixed
before ABC, and the netlist's worst path became an output port's.

Stages
------

.. code-block:: text

   flow: yosys took 128 s on 12 threads
   flow: floorplan took 58 s on 12 threads
   flow: global_place took 344 s on 12 threads
   flow: place took 275 s on 12 threads
   clock design: trunk of 2 root buffers over 103.1 um to (102.0, 73.0)
   clock design: 577 clock gates, each driving its registers directly
   [INFO RSZ-0032] Inserted 662 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack max 7.62
   worst slack min 11.80
   flow: cts took 158 s on 12 threads
   estimate: slow, 67532 nets, 69609 fF of wire, 6159 fF (8.1%) of pin ties left out
   [INFO RSZ-0032] Inserted 186 hold buffers.
   worst slack max 7.23
   worst slack min 14.62
   flow: grt took 355 s on 12 threads
   [INFO DRT-0199]   Number of violations = 22617.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 1491 s on 12 threads
   flow: final took 260 s on 12 threads
   eco: no slew or capacitance miss, the block is passed on unchanged
   flow: eco took 260 s on 12 threads

The worst slack lines of the tree stage and global route are margined (10 ps
and 7 ps of setup, 15 ps of hold) on the flow's estimates.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +21.5 ps              +20.5 ps             71,867 cells with the scan
                                                              ties
clock tree         +4.8 ps               +11.1 ps at FF       66,506 cells, 665 hold
                                                              buffers
global route       +7.23 ps with the     +14.62 ps with the   no overflow, M7 0.24%
                   margin (corrected     margin
                   estimate)
detailed route     n/r                   n/r                  22,617 to 0 in seven
                                                              passes, 1,491 s
final (OpenRCX)    +7.9 ps               +7.6 ps at SS,       66,742 cells, 9,053.3 um2,
                                         +8.2 ps at FF        54.7%, SLVT 7.3%
=================  ====================  ===================  ==========================

The flow to GDS took 3,340 s of stages on 12 threads.

.. image:: img/r13_final.png
   :width: 600

.. image:: img/r13_congestion.png
   :width: 600

.. image:: img/r13_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 109 s
   PASS  slack        39 of 39 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  clocks       16 of 16 items passed, 569 s
   PASS  ir           2 of 2 items passed, 573 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock (2 of 2) and r11's recorded figures (18 of 18, within 2%) were
compared.

======================================  ================================  ================================
Figure                                  r11                               r13
======================================  ================================  ================================
setup at SS, func                       +10.2 ps                          +7.9 ps
hold, worst corner                      +8.5 ps at SS, +8.0 ps at FF      +7.5 ps at SS, +8.2 ps at FF
data-pin slew, worst                    287.4 ps at SS, none over         278.1 ps at SS, none over
clock-pin slew at TT                    34.7 ps, none over                31.7 ps, none over
port-register skew, core_clk at SS      24.7 ps (at most 50)              20.0 ps (at most 50)
IR drop VDD / VSS                       1.24% / 1.32% (9.2 mV)            1.28% / 1.30% (9.1 mV)
DRC, judged markers                     0                                 0
power on the workload                   105.7 mW                          105.7 mW
cells at synthesis (with macros)        65,094                            64,205
cells, area, utilization                68,010, 9,222.2 um2, 55.1%        66,742, 9,053.3 um2, 54.7%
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
+7.9 ps     ``g_requant[0].u_requant.select_scale[10]`` to ``partial_high[31]`` (setup)
+9.3 ps     ``g_lane[7].u_lane.product[0][16]`` to ``g_lane[7].u_lane.saturated`` (setup)
+9.7 ps     ``g_lane[7].u_lane.weight_byte[0][13]`` to ``g_lane[7].u_lane.product[0][30]`` (setup)
+10.0 ps    ``u_cfg.core_shift[0]`` to ``g_requant[1].u_requant.result_value[4]`` (setup)
+10.5 ps    ``u_cfg.core_shift[0]`` to ``g_requant[0].u_requant.result_value[1]`` (setup)
+7.5 ps     ``scan_in[14]`` to ``u_out_pack.beat_tail[27]`` (SI, hold at SS)
+12.5 ps    ``scan_in[2]`` to ``u_act_unpack.act_write_values[91]`` (hold at SS)
+8.2 ps     ``g_lane[7].u_lane.product[0][3]`` to ``g_lane[2].u_lane.act_index[0][4]`` (SI, a scan link, hold at FF)
+9.1 ps     ``u_fetch.g_wgt_value[3].capture[50]`` to ``u_wgt_unpack.entry_data[0][69]`` (hold at FF)
+9.9 ps     ``g_requant[1].u_requant.select_valid`` to ``partial_low[31]`` (hold at FF)
==========  ==========================================================================================

The requantizers' products remain the worst setup paths, now with the lane
multipliers' Booth trees beside them. The worst hold endpoints are of the
same kinds as at r11: a scan input whose budget counts from the earliest
register, and scan links between branches of the tree.

Own checks
----------

From ``make signoff`` of this run (``make own-checks`` at commit 781184d, on
the ``eco`` variant):

.. code-block:: text

   PASS slvt_share 7.3%
   PASS utilization 54.7%
   FAIL layer_rc_M2 -5.4% (5%)
   PASS layer_rc_M3 +0.7%
   PASS layer_rc_M4 +0.6%
   FAIL layer_rc_M5 +6.2% (5%)
   PASS layer_rc_M6 -1.3%
   FAIL layer_rc_M7 3 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS layer_rc_signal +0.5%
   PASS layer_rc_clock -0.6%
   PASS correlation_median 2.9%
   PASS correlation_p95 4.1%
   PASS stage_margins_place max 51.3 ps, median 24.2 ps, 0 of 200 outside
   FAIL stage_margins_cts max 40.2 ps, median 9.6 ps, 1 of 200 outside (40 ps)
   FAIL stage_margins_grt max 26.9 ps, median 13.7 ps, 11 of 200 outside (25 ps)
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew

Three misses are new against r11: M2 and M5 of the layer table, and one
endpoint of the tree stage. The layer figures come from 166 nets (2,346 um)
on M2 and 88 nets (2,776 um) on M5 that run 90% on their layer; at r11 the
same table read M2 -2.1% and M5 +2.1% on r11's nets. The table was not
changed for this run, so the new netlist's wire mix moved the figures; their
cause was not traced in this run. The tree stage's miss is 0.2 ps over its
40 ps limit on one of the 200 worst endpoints, with the margin of 10 ps; the
global route has 11 endpoints outside 25 ps (2 at r11).

``make signoff`` took 6,892 s on 12 threads and exited 2, on ``own-checks``
alone (the five items above). Every other target passed: the hand-off (517
LEF pins agree, models within the bounds), ``handoff-bad`` (four bad
abstracts and two bad models rejected), ``check-floorplan-final`` (every
rule), ``check-floorplan-chain-bad`` (rejected), ``scan-shift`` (all 16
chains, 8,827 scan flip-flops, ``scan_en`` changed 9.8 ns before the next
edge), ``scan-shift-bad`` (late ``scan_en``, cut chain, crossed SI and wrong
length rejected), ``own-checks-bad`` (six of six rejected), ``xcheck`` and
``xcheck-bad``.

Clock insertion at SS: ``core_clk`` 294.3 to 373.9 ps (skew 79.6 ps) at the
tree stage and 273.7 to 343.0 ps (skew 69.3 ps) extracted; ``cfg_clk`` 180.8
to 220.1 ps and 178.9 to 216.0 ps. At FF: ``core_clk`` 184.7 to 239.5 ps (skew
54.8 ps) at the tree stage and 168.6 to 215.3 ps (skew 46.6 ps) extracted;
``cfg_clk`` 104.1 to 132.0 ps and 102.0 to 126.4 ps. Every figure lies inside
the targets of the specification, Insertion delay and skew.

Hand-off views (``make handoff`` within ``make signoff``, not released): the
models lie within -0.2 to +0.2 ps of the block at the constraints' conditions
in both modes at SS, TT and FF (1,854 functional and 1,848 shift checks a
corner), and within -1.2 to +1.3 ps at 45 ps and 10 fF; the LEF's 517 pins,
VDD and VSS with 24 shapes on M9 among them, agree with the block. Every bad
abstract and bad model was rejected.

``signoff run signoff/sce.toml --record`` on this database from a clone of
commit fa6ea03 (its configuration and flow inputs those of 781184d) gave
SIGNOFF PASS (28 passed) and wrote ``runs/signoff.csv``.

Open after this run
-------------------

* Layer RC of M2 (-5.4%) and M5 (+6.2%), new at this run, and M7 (3 nets)
  as before (``signoff/pending``).
* The tree-stage spread: 40.2 ps on one endpoint, new at this run.
* The global-route stage spread: 26.9 ps, 11 endpoints outside 25 ps.
* Hold at +7.5 ps (SS, a scan input) and +8.2 ps (FF, a scan link), less than
  the 10 ps a flat top may want.
* The hand-off views of this run are not released; release 1.3 holds the
  views of the RTL before the error crossing's change.
