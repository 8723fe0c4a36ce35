r04: placement from a clean clone of the committed flow
========================================================

r02 and r03 ran on flow scripts that were not yet committed. This run repeats
the placement from a fresh clone of commit 378e403 (RTL as in f3609e6), with
``make flow-place NUM_CORES=8`` and then ``make flow-cells``, so every figure
below comes from committed files. The machine was shared with another flow run
and a CI rehearsal, so the times are long.

.. code-block:: text

   outline: cells 8600.7 um2 (scan twins counted), macros 12640.3 um2
   outline: core 242.946 x 160.920 um, 54.3% utilization
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 247.266 165.240 ) um
   setup wns 27.9 ps, tns 0.0 ps
   hold wns 17.5 ps, tns 0.0 ps
   core 39094.9 um2, standard cells 71295 (8905.7 um2), macros 12640.3 um2, utilization 55.1%
   flavour R: 44671 cells (62.7%)
   flavour SL: 5135 cells (7.2%)
   flavour L: 21489 cells (30.1%)

The setup repair after the placement buffering (``flow/place/repair.tcl``)
now works to a 20 ps margin, where r03 repaired to 0 ps. No endpoint fails at
placement. The worst paths:

.. code-block:: text

     27.9 ps  u_fetch.act_mask_captured[29]$_DFF_P_/QN -> u_fetch.value_enable[6]$_SDFF_PN0_/D
     31.6 ps  g_requant[0].u_requant.select_scale[5]$_DFF_P_/QN -> g_requant[0].u_requant.partial_low[31]$_DFF_P_/D
     32.8 ps  u_sequencer.job_busy$_SDFFE_PN0P_/QN -> u_sequencer.count_cycles[31]$_SDFFE_PP0P_/D
     37.0 ps  u_core_reset_sync.stage2$_DFF_PN0_/QN -> s_wgt_tready
     38.4 ps  s_wgt_tvalid -> u_wgt_unpack.fill[1]$_SDFF_PN0_/D

======================  ===========  ===========
Figure                  r03          r04
======================  ===========  ===========
setup WNS at SS         +7.5 ps      +27.9 ps
setup TNS               0.0 ps       0.0 ps
standard cells          71,295       71,295
cell area               8,905.7 um2  8,905.7 um2
SLVT share              7.2%         7.2%
======================  ===========  ===========

The fetch's launch decision stays the worst path. It is the cycle-2 test of
the issue rule and has 28 ps of margin before the clock tree adds skew and
the macros' clock pins join the register tree. The sequencer's 32-bit
counters are mapped as a 20-level chain and are the next candidate for a
change if the routed timing needs it.

.. image:: img/r04_place.png
   :width: 600

The floorplan rules (``make check-floorplan``) pass on this database, with the
scan-chain rule NOT CHECKED because no chain is stitched yet. Each scan input
is tied low through its own tie cell, about 8,800 cells and 390 um2, which
are counted in the figures above. Not run: clock tree, routing, IR drop,
sign-off timing.
