r11: closing pass with the corrected global-route estimate
==========================================================

This run is ``make signoff`` on a clean clone of commit 823cf19 with an empty
build folder, at the default 8 threads: the flow from synthesis to GDS, the
slew ECO stage, ``signoff run signoff/sce.toml``, the hand-off views and every
project check (SLVT share, utilization, layer RC M2 to M7, correlation, the
three stage margins, clock insertion and skew at both corners and both views,
the floorplan and scan rules with the broken-chain input, the scan shift
simulation with its bad inputs, the four-state reset simulation and its bad
RTL, and the own checks' bad inputs), all from that one commit. It differs
from r10 (2883ee3) in the repair at global route and its margins, and in the
own checks and documents merged since.

Change
------

Global-route estimate
  The repair at global route runs on the tool's estimate less the pin side of
  each pin's tie to its gcell centre (``flow/route/estimate.tcl``): the
  estimate is written as SPEF, whose writer leaves the pin nodes'
  capacitance out, and read back, a file a corner. ``SKIP_INCREMENTAL_REPAIR``
  leaves out the stock repair, and ``flow/route/post_grt.tcl`` repeats its
  steps on the corrected estimate. The project's timing checks of global-routed
  databases use the same procedure (``scripts/own_timing_setup.tcl``).
Margins at global route
  Setup 7 ps (10 ps to r10), hold 15 ps (unchanged), as
  ``SCE_GRT_SETUP_SLACK_MARGIN`` and ``SCE_GRT_HOLD_SLACK_MARGIN`` in
  ``flow/backend.mk``. The tree stage keeps 10 ps and 15 ps. The derivations
  are in Sokolovite-SCE flow set-up, Stage margins.

Trials before the run
---------------------

Each was judged on r10's databases against r10's OpenRCX extraction, on the
200 worst setup endpoints at SS (global-route slack less extracted slack).

=====================================================  =========  =====  ========  ========  ====================================
Trial                                                  Mean       Std.   Smallest  Largest   Result
                                                                  dev.
=====================================================  =========  =====  ========  ========  ====================================
r10's global-route netlist routed again (control)      -15.3 ps   5.6    -28.2     +9.9      reproduces the flow's estimate
                                                                                             (-15.0 ps mean)
``global_route -use_cugr``                             +31.8 ps   17.4   -4.6      +67.3     2,711 nets with overflow; not kept
0.285 um gcell grid defined in the database            n/a        n/a    n/a       n/a       the router replaced it with its
                                                                                             0.57 um grid; not possible
estimate without the pin-side tie halves               -3.8 ps    5.4    -16.5     +24.6     kept
``-critical_nets_percentage 10`` (for M7)              -15.3 ps   5.6    -28.2     +9.9      M7 635 um of guides, no net of 5 um
                                                                                             with 90% on M7
adjustment 0.5 on M2 to M4, 0 on M5 to M7 (for M7)     -15.6 ps   6.1    -29.3     +10.4     M7 964 um, no such net
=====================================================  =========  =====  ========  ========  ====================================

The stage-margin check on r10's own databases with the corrected estimate and
a 7 ps margin gives the global route 23.4 ps at most, 0 of 200 outside 25 ps
(37.8 ps and 101 outside with the old estimate and 10 ps).

Trials through the flow, from r10's placement (which this run reproduces):

* t1: the tree stage and global route of this run's flow, with a hold margin
  of 18 ps at global route. The tree stage matched r10's (566 hold buffers).
  At global route the corrected estimate put 3,872 endpoints under 18 ps of
  hold, and repair added 3,652 hold buffers (+1.7% area) in 31 minutes of
  repair. Not kept.
* t1b: the same with the hold margin of 15 ps, as this run has it. Global
  route: electrical repair 49 buffers on 26 nets and 18 resized cells, setup
  repair on 62 endpoints under 7 ps (24 resized cells, 5 buffers, one pin
  swap), hold repair on 175 endpoints (168 hold buffers, +0.1% area), and at
  the end +7.95 ps of setup and +15.01 ps of hold on the corrected estimate.
  The stage took 917 s on 8 threads, against about 10 minutes at r10.
* t2: a fanout bound of 16 instead of 32 (``flow/sdc/sce_flow_limits.sdc``),
  for the ``act_index`` endpoint that the estimate reads fast. Placement
  repair buffered 1,024 nets with 2,023 more buffers, and the tree stage's
  hold repair found 2,379 endpoints and added 1,919 hold buffers (566 at
  r10). Stopped there; not kept.

Stages
------

.. code-block:: text

   flow: yosys took 300 s on 8 threads
   flow: global_place took 696 s on 8 threads
   flow: place took 500 s on 8 threads
   clock design: trunk of 2 root buffers over 103.8 um to (103.0, 73.0)
   clock design: 583 clock gates, each driving its registers directly
   [INFO RSZ-0032] Inserted 566 hold buffers.
   flow: cts took 352 s on 8 threads
   estimate: fast, 68816 nets, 69994 fF of wire, 6217 fF (8.2%) of pin ties left out
   estimate: slow, 68816 nets, 69994 fF of wire, 6217 fF (8.2%) of pin ties left out
   [INFO RSZ-0094] Found 62 endpoints with setup violations.
   [INFO RSZ-0046] Found 175 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.
   worst slack max 7.95
   worst slack min 15.01
   flow: grt took 905 s on 8 threads
   [INFO DRT-0199]   Number of violations = 21856.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 4043 s on 8 threads
   flow: final took 450 s on 8 threads
   eco: no slew or capacitance miss, the block is passed on unchanged
   flow: eco took 546 s on 8 threads

The placement is r10's (``3_place.odb`` has the same digest, a3c1d69a7266),
since nothing before the tree changed, and the tree stage repeats r10's. The
global route is the trial t1b's to the cell.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +12.0 ps              +17.1 ps             73,000 cells with the scan
                                                              ties
clock tree         +9.6 ps               +12.0 ps at FF       67,788 cells, 566 hold
                                                              buffers
global route       +7.95 ps (corrected   +15.0 ps (corrected  no overflow, M2 34.0%, M7
                   estimate); -4.2 ps    estimate); +15.1 ps  0.18%, 68,010 cells
                   in the stage report   at FF in the report
detailed route     n/r                   n/r                  21,856 to 0 in seven
                                                              passes, 3,950 s
final (OpenRCX)    +10.2 ps              +7.2 ps at SS,       68,010 cells, 9,222.2 um2,
                                         +8.0 ps at FF        55.1%, SLVT 7.3%
=================  ====================  ===================  ==========================

The stage report of the global route (``flow/report/report.tcl``) still times
with the tool's estimate, the whole pin tie included, and so reads -4.2 ps
where the repair's corrected estimate read +7.95 ps; the report was not
changed for this run.

.. image:: img/r11_final.png
   :width: 600

.. image:: img/r11_congestion.png
   :width: 600

.. image:: img/r11_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 837 s
   PASS  ir           2 of 2 items passed, 2039 s
   PASS  clocks       16 of 16 items passed, 2105 s
   PASS  drc          3 of 3 items passed, 2199 s
   PASS  mutants      2 of 2 items passed, 2209 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run's own ``signoff run`` compared r10's recorded figures (record, 18 of
18) but not the locked limits, which were not beside that clone (lock not
applicable). ``signoff run signoff/sce.toml --only lock`` on the same clone
afterwards passed (2 of 2), and the release run compared both. ``signoff run
signoff/sce.toml --record`` on the same database gave SIGNOFF PASS (27
passed) and wrote ``runs/signoff.csv``.

======================================  ================================  ================================
Figure                                  r10                               r11
======================================  ================================  ================================
setup at SS, func                       +20.4 ps                          +10.2 ps
hold, worst corner                      +5.5 ps at SS, +7.8 ps at FF      +8.5 ps at SS, +8.0 ps at FF
data-pin slew, worst                    291 ps at SS, none over           287.4 ps at SS, none over
clock-pin slew at TT                    35.4 ps, none over                34.7 ps, none over
port-register skew, core_clk at SS      24.7 ps (at most 50)              24.7 ps (at most 50)
IR drop VDD / VSS                       1.24% / 1.32% (9.2 mV)            1.24% / 1.32% (9.2 mV)
DRC, judged markers                     0                                 0
power on the workload                   105.7 mW                          105.7 mW
cells, area, utilization                67,974, 9,220.3 um2, 55.1%        68,010, 9,222.2 um2, 55.1%
mutants, coverage                       29 of 30, 99.6% / 99.2%           29 of 30, 99.6% / 99.2%
======================================  ================================  ================================

Worst endpoints
---------------

Five worst setup endpoints at SS (functional mode, the sign-off's
``timing/func/SS/setup.rpt``); the logic depth counts the cells after the
launch register:

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Slack
     - Start and end
     - Depth
     - What limits it
     - Next to try
   * - +10.2 ps
     - ``g_requant[0].u_requant.select_value[10]`` to ``partial_high[30]``
     - 25
     - the requantizer's multiply ``select_value * scale_high`` (22 to 66 ps
       a cell), behind two placement repeaters (96 ps) that carry the
       selected value to the multiplier
     - place the select registers beside the multiplier, or split the
       product over a further register stage
   * - +11.4 ps
     - ``g_requant[1].u_requant.select_scale[9]`` to ``partial_high[30]``
     - 22
     - the same multiply in the second requantizer; the launch register is an
       ``SDFHx2`` of RVT (110 ps to QN)
     - an SLVT launch register, then as above
   * - +11.5 ps
     - ``g_lane[5].u_lane.acc[1]`` to ``g_lane[5].u_lane.hold_value[8]``
     - 23
     - the accumulator's clip (``hold_value <= clipped``) after its add, with
       a repeater (55 ps) on the way
     - faster cells on the clip's slowest arcs at the ECO stage, or the clip
       computed a cycle earlier from the accumulator's sign and overflow
   * - +11.8 ps
     - ``g_lane[5].u_lane.acc[1]`` to ``g_lane[5].u_lane.hold_value[10]``
     - 23
     - the same path to the next bit
     - as above
   * - +12.2 ps
     - ``u_act_unpack.write_pointer`` to ``u_act_unpack.act_write_values[34]``
     - 12
     - the fanout of the write pointer: two ``BUFx2`` fanout buffers (110 and
       94 ps) and the launch register (117 ps)
     - copies of the write pointer register, each for a quarter of the
       values

Five worst hold endpoints (SS and FF, ``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Slack
     - Start and end
     - Depth
     - What limits it
     - Next to try
   * - +8.0 ps FF, +23.9 ps SS
     - ``u_cfg.snapshot_stalls[8]`` to ``g_lane[4].u_lane.current_prefix[41]``
       (SI, a scan link)
     - 1
     - launch and capture on different branches of the tree; the global
       route's estimate read the launch 12.9 ps later than sign-off (r10)
     - stitch chains within a clock leaf, or a hold buffer on this link
   * - +8.5 ps SS
     - ``scan_in[14]`` to ``u_out_pack.beat_tail[0]`` (SI)
     - 2
     - the input's budget counts from the earliest register (273 ps) while
       this register is clocked at 323 ps; the port buffer and its long net
       (36 ps each) give the rest
     - a hold buffer on the scan input's net; the global route reads it at
       15.3 ps and leaves it
   * - +10.9 ps FF
     - ``u_out_pack.word_data[57]`` to the output value macro's ``wd_in[57]``
     - 3
     - the macro's hold time, already met with one ``HB4xp67`` (36 ps)
     - none needed; a second delay cell if the macro's view changes
   * - +11.3 ps FF
     - ``u_out_pack.word_data[61]`` to ``wd_in[61]``
     - 3
     - as above
     - as above
   * - +11.4 ps FF
     - ``s_act_tdata[25]`` to ``u_act_unpack.entry_data[0][25]``
     - 3
     - the input's minimum delay of 0 against the port register's clock
     - none needed at the block; the chip's own minimum delay adds to it

Own checks
----------

From ``make signoff`` of this run (``make own-checks`` at commit 823cf19, on
the ``eco`` variant):

.. code-block:: text

   PASS slvt_share 7.3%
   PASS utilization 55.1%
   PASS layer_rc_M2 -2.1%
   PASS layer_rc_M3 +0.5%
   PASS layer_rc_M4 +1.3%
   PASS layer_rc_M5 +2.1%
   PASS layer_rc_M6 +2.2%
   FAIL layer_rc_M7 1 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS layer_rc_signal +0.5%
   PASS layer_rc_clock -0.5%
   PASS correlation_median 3.0%
   PASS correlation_p95 3.9%
   PASS stage_margins_place max 34.8 ps, median 14.7 ps, 0 of 200 outside
   PASS stage_margins_cts max 28.4 ps, median 11.9 ps, 0 of 200 outside
   FAIL stage_margins_grt max 25.9 ps, median 11.2 ps, 2 of 200 outside (25 ps)
   PASS clock_tree core_clk SS within 250 to 410 ps insertion and 100 ps skew
   PASS clock_tree cfg_clk SS within 150 to 230 ps insertion and 60 ps skew

``make signoff`` took 14,274 s and exited 2, on ``own-checks`` alone (M7 and
the global-route spread above). Every other target passed: the hand-off
(517 LEF pins agree), ``check-floorplan-final`` (every rule),
``check-floorplan-chain-bad`` ("chain 13 breaks after 348 flip-flops",
rejected), ``scan-shift`` (all 16 chains, 8,823 scan flip-flops, ``scan_en``
changed 9.8 ns before the next edge), ``scan-shift-bad`` (late ``scan_en``,
cut chain, crossed SI and wrong length rejected), ``own-checks-bad`` (six of
six rejected), ``xcheck`` and ``xcheck-bad``. The same own checks, run from
the same checkout on this database into a folder of their own while the
sign-off step ran, gave the same figures.

Clock insertion at SS: ``core_clk`` 313.5 to 381.9 ps (skew 68.5 ps) at the
tree stage and 289.8 to 341.1 ps (skew 51.3 ps) extracted; ``cfg_clk`` 186.3
to 220.8 ps and 174.6 to 194.4 ps. At FF: ``core_clk`` 191.3 to 248.2 ps (skew 56.9 ps) at the tree stage and 176.6 to 216.4 ps (skew 39.9 ps) extracted; ``cfg_clk`` 110.2 to 136.8 ps and 101.1 to 113.5 ps. Every figure lies inside the targets of the specification, Insertion delay and skew.

Open after this run
-------------------

* M7 of the layer table: one net, three attempts, none measures it
  (``signoff/pending``).
* The global-route stage spread: 25.9 ps on two endpoints of lane 3's hold
  register, 0.9 ps over the limit, with the margin derived on r10's data
  (Sokolovite-SCE flow set-up, Stage margins).
* The ``act_index`` class of endpoints, which the corrected estimate reads up
  to 24.6 ps optimistic (r10); not among the 200 worst at r11.
* The global-route stage report times with the uncorrected estimate.
* Hold at +8.0 ps (FF) and +8.5 ps (SS), less than the 10 ps a flat top may
  want; the scan-input and cross-branch links above are the ones to fix.
