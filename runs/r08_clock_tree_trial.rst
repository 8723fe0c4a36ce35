r08: designed clock distribution, tried at the tree stage
=========================================================

The r07 tree is the tree builder's own H-tree from the west pin. Its 109 clock
gates are the sinks of a first-level tree of their own, each drives a tree of
its own below it, and the register tree is delayed by a chain of ``BUFx16f`` to
match them. ``cfg_clk`` is built the same way, and its H-tree puts leaf
buffers where the region's geometry says, not where its 143 registers are: the
leaf ``clkbuf_4_13_0_cfg_clk`` at (132.0, 28.2) drove registers at x = 70 um.
That leaf is the cause of the clock-pin slew at TT that r07 left open
(``u_cfg.scale[14]``, 73.9 ps after extraction, 104.3 ps on the placement
estimate below).

This trial runs the clock-tree stage alone (``do-4_1_cts do-4_cts`` in a
variant of its own, 4 threads) on the r07 placement with the distribution of
``flow/cts/clock_design.tcl`` as in commit d87822d, but with the r07 clock
wire estimate (the M5 resistance). Both trees are then measured by
``scripts/own_clock_tree.tcl`` with the fitted wire values of the same commit.

Changes
-------

* A trunk of two ``BUFx16f`` from the ``core_clk`` pin to the centre of its
  sinks at (103.0, 73.0), 103.7 um away.
* Every clock gate copied for each group of at most 24 registers within 30 um,
  placed at the group's centre and sized for it (``ICGx2`` to ``ICGx4``, LVT).
  The 109 gates became 470. Each copy drives its registers directly, and the
  builder is told to build nothing below it.
* ``cfg_clk`` on a tree of its own: 23 leaf buffers, then 8, 2 and 1 above.

.. code-block:: text

   clock design: trunk of 2 root buffers over 103.7 um to (103.0, 73.0)
   clock design: 470 clock gates, each driving its registers directly
   clock design: cfg_clk level 0, 23 buffers
   [INFO CTS-0011]  Clock net "clkbuf_trunk_2_net" for macros has 470 sinks.
   [INFO CTS-0011]  Clock net "clkbuf_trunk_2_net_regs" for registers has 2528 sinks.
   [INFO CTS-0036]  inserted 0 delay buffers
   [INFO RSZ-0046] Found 5130 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2434 hold buffers.

Results
-------

Insertion and skew are over the clock pins of the flip-flops and macros,
with the placement estimate, after the stage's repair (``4_cts.odb``).

=====================================  ===============  ===============
Figure                                 r07 tree         Trial tree
=====================================  ===============  ===============
core_clk insertion at SS               367 to 478 ps    338 to 425 ps
core_clk mean insertion at SS          428 ps           378 ps
core_clk skew at SS / FF               110 / 70 ps      88 / 67 ps
cfg_clk skew at SS                     80 ps            59 ps
padding buffers (CTS-0036)             50               0
hold endpoints before repair           6,635            5,130
hold TNS before repair (FF)            -55.4 ns         -15.3 ns
hold buffers inserted                  693              2,434
area added by hold repair              2.4%             2.0%
setup slack after repair               +10.4 ps         +9.0 ps
worst clock-pin slew at TT             104.3 ps         45.6 ps
clock pins over 50 ps at TT            30               0
=====================================  ===============  ===============

The trial tree is kept. It meets every figure better except the count of hold
buffers. Its hold buffers are more and smaller: r07 repaired its deeper
misses with longer chains of larger cells, and the trial's repair adds less
area. Most of them sit on scan inputs, where a chain passes between registers
of different gate copies.

.. image:: img/r08_clock_r07.png
   :width: 600

.. image:: img/r08_clock_trial.png
   :width: 600

The pictures are drawn by ``flow/report/clock_picture.tcl``: blue
``core_clk`` buffers, red gates and gate copies, green ``cfg_clk`` buffers,
grey dots for registers. The long green legs of the r07 ``cfg_clk`` tree are
gone in the trial.

Second round, on the new placement
----------------------------------

The plan was then read by a reviewer (Sokolovite-SCE design review, rows 18
to 23). The chains were stitched in placement order before the copies
existed, so most shift paths joined registers of different leaves, and the
copies of 24 registers within 30 um could reach 38 fF. Three trees were built
on the placement of run r09 (content of commit d87822d up to placement), with
the fitted clock wire estimate, and the chains stitched after the tree, leaf by
leaf:

* c1: copies of at most 16 registers within 24 um, SRAM clocks on a
  ``BUFx8`` of their own.
* c2: as c1 with copies of 24 registers within 30 um.
* c3: as c1, SRAM clocks on a ``BUFx12``, and the repair order of the closing
  run.

In c1 and c2, repair_design ran after the hold repair and its buffers on the
scan and gate enable nets left hold at -11.1 ps, so c3 repairs timing, then
slew, then hold again. Run straight after the stitching, repair_design
stopped with a segmentation fault in ``dbITerm::getInst`` (removing the tie
cells through the timer's own commands did not help), which is why timing is
repaired first.

=====================================  =============  =============  =============
Figure                                 c1             c2             c3
=====================================  =============  =============  =============
gate copies                            583            477            583
core_clk insertion at SS               344 to 432 ps  335 to 432 ps  344 to 429 ps
core_clk skew at SS / FF               87 / 71 ps     97 / 78 ps     84 / 71 ps
cfg_clk skew at SS / FF                49 / 40 ps     49 / 40 ps     49 / 40 ps
hold endpoints before repair           2,654          2,545          2,642
hold buffers inserted                  131            5              129 and 5
worst hold after the stage (FF)        -11.1 ps       -11.1 ps       +6.8 ps
worst setup after the stage (SS)       +9.7 ps        +9.1 ps        +10.1 ps
worst clock-pin slew at TT             n/m            n/m            41.1 ps
=====================================  =============  =============  =============

Stitching by leaf halves the hold endpoints and leaves about a twentieth of
the hold buffers of the first trial. The smaller copies of c1 give 10 ps less
skew than those of c2, and c3 is the tree of the closing run. The latest pin
in all three is the clock of ``u_fetch.g_wgt_mask[0]``, the 84 um SRAM at the
east end of the north row.

Not checked
-----------

These are tree-stage trials. None was routed or extracted. The closing run
r09 gives the figures after extraction. "n/m" marks a figure not measured.
