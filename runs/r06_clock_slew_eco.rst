r06: clock-slew change on the routed block (stopped)
====================================================

This run applies ``flow/eco/clock_slew.tcl`` (commit e97fcba) to the r05
database with ``make flow-eco NUM_CORES=8``, to bring the clock-pin slew at TT
under 60 ps. It stopped in detailed routing and left no database.

The script gave each of the 17 SRAMs a clock buffer of its own, a copy of its
leaf buffer on the same parent net, and split 36 leaf nets whose pins spread
over more than 40 um between their driver and a copy of it. The placement of
the 53 new buffers was legal, the changed nets were rerouted globally, and the
detailed router then worked on the whole block:

.. code-block:: text

   eco: u_fetch.g_wgt_value\[0\].u_wgt_value.u_macro on a clock buffer of its own beside clkbuf_leaf_134_core_clk_regs
   eco: clknet_4_15_0_cfg_clk split, 4 of 8 sinks moved, 97.4 um of pins
   [INFO DRT-0199]   Number of violations = 1273.
   [INFO DRT-0199]   Number of violations = 623.
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.current_values\[30\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_fetch.g_wgt_mask\[0\].capture\[41\]$_DFF_P_/SI does not have access point
   Error: clock_slew.tcl, 141 DRT-1231

Neither pin is on a changed net. The router had worked for 90 minutes, much
longer than expected for 53 cells, because each of its iterations visits the
whole die. The known remedy is to destroy the wires of the nets that the
router names and to route again, which would cost another 90 minutes or more.

The change is cheaper before routing. A flow branch (``grid-m7``) makes the
same separation in the clock-tree hook, ahead of repair, together with the new
power grid and a wire table fitted to extraction. Its run had passed the clock
tree stage when this record was written: every SRAM went onto a clock buffer
of its own and two leaves over 40 um were split.

=======================  ===========  ===========
Figure                   r05          r06
=======================  ===========  ===========
new clock buffers        0            53
router violations        0            623, then stopped
clock-pin slew at TT     106.6 ps     not reached
=======================  ===========  ===========
