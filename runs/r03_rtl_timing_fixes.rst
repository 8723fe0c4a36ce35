r03: placement after the accumulator and requantizer fixes
===========================================================

Commit f3609e6 changed only ``sce_lane`` and ``sce_requant`` (r02). The bench
passed all eleven runs on it before the flow was rerun. The run repeated
synthesis and placement in ``build/int`` with the same flow scripts as r02.

.. code-block:: text

   setup wns 7.5 ps, tns 0.0 ps
   hold wns 17.5 ps, tns 0.0 ps
   core_clk worst: 7.5 ps from u_fetch.act_mask_captured[27]$_DFF_P_/QN to u_fetch.value_enable[6]$_SDFF_PN0_/D
   core 39094.9 um2, standard cells 71295 (8905.7 um2), macros 12640.3 um2, utilization 55.1%
   flavour R: 44673 cells (62.7%)
   flavour SL: 5132 cells (7.2%)
   flavour L: 21490 cells (30.1%)

======================  ===========  ===========
Figure                  r02          r03
======================  ===========  ===========
setup WNS at SS         -59.9 ps     +7.5 ps
setup TNS               -1750.5 ps   0.0 ps
failing of 200 worst    81           0
standard cells          72,298       71,295
cell area               8,968.7 um2  8,905.7 um2
SLVT share              5.8%         7.2%
======================  ===========  ===========

The worst paths are now the fetch's issue decision (+7.5 ps), the requantizer
partial products from the staged scale (+31.6 ps) and the sequencer's 32-bit
counters (+32.8 ps). The weight stream's port path, which the review asked to
watch, has +38.4 ps (``s_wgt_tvalid`` to ``u_wgt_unpack.fill[1]``). The hold
figure is at placement with ideal clocks and says nothing yet about hold after the tree.

.. image:: img/r03_place.png
   :width: 600

The picture shows the weight value macros in facing pairs along the north
edge, the weight mask pair above the keep-out (purple), the activation and
output memories along the south edge, and the macro-free west strip for the
stream ports.

The early sign-off check ran on this placed database
(``signoff run signoff/sce.toml --early``): lock, placement (taps),
constrained, exceptions and sdc passed, with 20,808 timed endpoints and 16
exceptions. Not run here: clock tree, routing, the full sign-off.
