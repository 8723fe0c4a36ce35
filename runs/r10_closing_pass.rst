r10: closing pass with the clock wire fitted to the long clock nets
===================================================================

This run is ``make signoff`` on a clean clone of commit 2883ee3 with an empty
build folder, at the default 8 threads: the flow from synthesis to GDS, the
slew ECO stage, the sign-off, the hand-off views and the project's own
checks. It differs from r09 (f21f505) in one flow input, the clock wire's
resistance in ``flow/tech/layer_rc.tcl``, and in the tests and documents
merged since. Its own ``signoff run signoff/sce.toml`` gave SIGNOFF PASS with
r09's recorded figures compared, and ``signoff run signoff/sce.toml --record``
on the same database then wrote ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed,
record not applicable).

The project's own checks were run again on the same database from a clone of
commit 03ed8b1, which differs from 2883ee3 in the clock targets, the reports
``make clock-stages`` and ``make estimate-bias``, and documents. The targets
were derived at 997abf8 from r09's extracted trees, at 00:06, while this run
was still placing; its tree stage finished at 00:20 and its extraction after
01:31.

Change
------

Clock wire estimate
  ``set_wire_rc -clock`` takes the OpenRCX resistance of r09's clock nets of
  at least 40 um (28.4 ohm/um, 78 nets: the two clock inputs, the trunk, the
  builder's levels above the leaves and the ``cfg_clk`` legs) and the mean
  OpenRCX capacitance of all its clock nets (0.1517 fF/um). r09 used the mean
  of all clock nets for both (51.2 ohm/um, 0.1478 fF/um, fitted on r07), and
  that resistance is the short leaf nets' with their vias (82 ohm/um under 10
  um). The tree stage read r09's ``core_clk`` insertion 59 ps above extraction
  at SS (376.4 against 317.3 ps on the mean), and the clock-tree check's
  targets, derived from that estimate, lay above the extracted tree.

Trials before the run
---------------------

Timed on r09's tree with other clock wire values (``own_clock_tree.tcl`` on
r09's ``4_cts.odb``, mean ``core_clk`` insertion; extraction gave 317.3 ps at
SS and 194.1 ps at FF):

=========================================  ==========  ==========
Clock wire (ohm/um, fF/um)                 SS          FF
=========================================  ==========  ==========
51.2, 0.1478 (r09)                         376.4 ps    247.6 ps
41.2, 0.1517 (fit to all nets' R times C)  361.7 ps    n/r
39.7, 0.1517 (least squares, by length)    359.1 ps    n/r
28.4, 0.1517 (long nets' R, all nets' C)   339.6 ps    209.8 ps
28.4, 0.1334 (long nets' R and C)          328.0 ps    203.0 ps
=========================================  ==========  ==========

The long nets' capacitance came closest, but the capacitance loads every leaf
and the layer check holds the clock value within 5% of all clock nets, so the
run takes the long nets' resistance alone. Rebuilt from r09's placement with
that value (trial t1), the tree kept its shape: the same trunk and gate
copies, 339.6 ps mean insertion at SS at the tree stage, and 566 hold buffers
at the tree stage against r09's 129, for about the same area (+0.9% against
+1.0%).

A second trial (t2) took r10's tree stage through global route with
resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE=1``), to give M7
the long nets that it could carry. M7's share rose from 0.18% to 1.24% of its
capacity (6,678 um of guides against 752 um), but no net of 5 um or more had
90% of its guides on M7 (27 had half), and setup at global route was +10.0 ps
against +10.1 ps. The layer check needs 20 such nets, so the flow keeps the
default assignment.

Stages
------

.. code-block:: text

   flow: yosys took 194 s on 8 threads
   flow: global_place took 472 s on 8 threads
   clock design: trunk of 2 root buffers over 103.8 um to (103.0, 73.0)
   clock design: 583 clock gates, each driving its registers directly
   [INFO CTS-0036]  inserted 0 delay buffers
   clock leaves: 29 clock buffers added
   [INFO RSZ-0046] Found 2392 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 566 hold buffers.
   flow: cts took 245 s on 8 threads
   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   flow: grt took 522 s on 8 threads
   [INFO DRT-0199]   Number of violations = 22162.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 3252 s on 8 threads
   eco: no slew or capacitance miss, the block is passed on unchanged

The placement is r09's: the global placement's database has the same digest
(257c104c6ee7f406a702), since the clock wire does not enter placement.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +12.0 ps              +17.1 ps             73,000 cells with the scan
                                                              ties
clock tree         +9.6 ps               +12.0 ps at FF       67,788 cells, 571 hold
                                                              buffers
global route       +10.1 ps              +15.0 ps at FF       no overflow, M2 34.0%, M7
                                                              0.18%
detailed route     n/r                   n/r                  22,162 to 0 in six passes
final (OpenRCX)    +20.4 ps              +5.5 ps at SS,       67,974 cells, 9,220.3 um2,
                                         +7.8 ps at FF        55.1%, SLVT 7.4%
=================  ====================  ===================  ==========================

.. image:: img/r10_final.png
   :width: 600

.. image:: img/r10_congestion.png
   :width: 600

.. image:: img/r10_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        39 of 39 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  ================================  ================================
Figure                                  r09                               r10
======================================  ================================  ================================
setup at SS, func                       +18.7 ps                          +20.4 ps
hold, worst corner                      +10.1 ps at SS, +12.5 ps at FF    +5.5 ps at SS, +7.8 ps at FF
data-pin slew, worst                    291.8 ps at SS, none over         291 ps at SS, none over
clock-pin slew at TT                    34.8 ps, none over                35.4 ps, none over
port-register skew, core_clk at SS      23.0 ps (at most 50)              24.7 ps (at most 50)
IR drop VDD / VSS                       1.24% / 1.38% (9.6 mV)            1.24% / 1.32% (9.2 mV)
DRC, judged markers                     0 (85 of 425 windows)             0 (85 of 425 windows)
power on the workload                   105.8 mW                          105.7 mW
routed cells, cell area                 68,178, 9,241.9 um2               67,974, 9,220.3 um2
mutants caught                          28 of 30                          29 of 30
======================================  ================================  ================================

The worst hold at SS is the path from ``scan_in[14]`` into the scan input of
``u_out_pack.beat_tail[0]``, and the worst at FF a chain link into
``g_lane[4].u_lane.current_prefix[41]``. Both pass with 5 to 8 ps, less than
r09's 10 to 13 ps, after the global route's hold repair to 15 ps.

Own checks
----------

At commit 03ed8b1 (``make own-checks``, ``make clock-stages`` and ``make
estimate-bias`` with ``OWN_RESULTS`` set to this run's ``eco`` results). The
clock-tree check and the stage report were run again at bc5a283, after their
set-up moved into one shared script, with the same figures.

=====================================  ===============================  ===========================
Check                                  r10                              Target
=====================================  ===============================  ===========================
SLVT share                             7.4%                             at most 32%
utilization                            55.1%                            at most 70%
layer RC M2 to M6                      -2.7, +0.1, +1.5, +1.6, +2.3%    within 5%
layer RC, unassigned and clock wire    +0.6%, -0.5%                     within 5%
layer RC M7                            1 net, not measurable            20 nets
correlation, 500 worst                 4.0% median, 5.1% p95            5% and 10%
stage margins, placement               max 46.4 ps, 0 outside           60 ps
stage margins, clock tree              max 37.9 ps, 0 outside           40 ps
stage margins, global route            max 37.8 ps, 101 outside         25 ps
core_clk at the tree stage, SS         313.5 to 381.9 ps, skew 68.5     250 to 410, at most 100
core_clk at the tree stage, FF         191.3 to 248.2 ps, skew 56.9     150 to 260, at most 75
core_clk extracted, SS                 290.2 to 341.7 ps, skew 51.6     250 to 410, at most 100
core_clk extracted, FF                 176.8 to 216.6 ps, skew 39.8     150 to 260, at most 75
cfg_clk at the tree stage, SS and FF   186.3 to 220.8 and 110.2 to      150 to 230 and 85 to 150,
                                       136.8 ps, skew 34.5 and 26.6     60 and 45
cfg_clk extracted, SS and FF           174.6 to 194.2 and 101.1 to      150 to 230 and 85 to 150,
                                       113.4 ps, skew 19.6 and 12.4     60 and 45
=====================================  ===============================  ===========================

The tree stage's clock latency now lies 30.8 ps (launch) and 25.1 ps
(capture) above extraction on the 200 worst endpoints, against 68.2 and
58.5 ps at r09, and every figure of the clock-tree check passes at both views
and both corners. The extracted stage delays (``make clock-stages``) are
within 3.3 ps of r09's at every stage (the largest, a leaf ``BUFx8``'s
longest delay, 57.4 against 54.1 ps at SS; the trunk 91.3 against 92.6 ps),
so the sums that the targets come from still lie inside them (at most 404 ps
at SS and 256 ps at FF for an ungated register, against 410 and 260 ps).
Placement now passes its window too: no input path with hold buffers is among
the 200 worst endpoints.

The global route still misses. ``make estimate-bias`` shows the cause on
this run as on r09: the estimate adds 0.10 to 0.15 fF to every signal net
(2.27 times extraction under 1 um, 1.26 times at 2 to 5 um, 0.97 times at
80 um and above), because it ties each pin to the centre of its 0.57 um gcell.
On the 126 worst paths that are alike in both, the data path runs 12.1 ps
slow, 12.2 ps of it in cell arcs. The estimate reads 15.0 ps less slack than
sign-off on average and 9.9 ps more at most (one endpoint), so the 10 ps
margin keeps every endpoint safe, and the spread limit of 25 ps would need a
margin between -15.1 and -2.7 ps. The item stays in ``signoff/pending``
(Sokolovite-SCE flow set-up, Stage margins).

``make signoff`` in the clone itself ran the checks of 2883ee3, with r09's
targets of 300 to 450 ps at SS and 190 to 300 ps at FF, which the extracted
tree misses as r09's did; that and the two misses above are its own checks'
failures. It took 10,126 s and ended with exit 2 on them alone. Every other
step passed: the hand-off views (517 LEF pins agree), the floorplan rules and
the rejection of a broken chain, the scan shift with ``scan_en`` switched by
the tester's rule and its four bad inputs (a late ``scan_en`` among them),
the four-state check and its bad RTL, and ``make own-checks-bad``, which
rejected all six bad inputs.

Release
-------

``signoff run signoff/sce.toml --release`` then ran on the same database at
commit 7b2dfd7, whose flow inputs are those of 2883ee3 (it differs in the
clock targets, the own checks, ``runs/signoff.csv`` and documents). It
compares the figures with ``runs/signoff.csv`` as recorded above.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 7b2dfd7 is release 1.1 of the block. It is not signed off, because the
two own checks above still fail.

Not checked
-----------

The DRC deck ran on 85 of the die's 425 windows, as sign-off draws them. The
hand-off views were built by ``make signoff`` on this database, and the
integration notes still give r09's figures. The resistance-aware trial was
judged at global route only, by guide length, not routed.
