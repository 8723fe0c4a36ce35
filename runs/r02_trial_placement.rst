r02: trial placement on the designed floorplan
===============================================

The netlist of r01 was floorplanned, placed and resized with the project's
hooks (outline from 54% utilization at 1.5:1, macro rows, keep-out, pins,
power grid, scan swap) in ``build/int``, on 6 threads. The flow scripts were
those in the working tree before their first commit, so r04 repeats the
placement from a committed tree. Timing was read as sign-off reads the
functional mode, at SS with the 5% derates and the 30 ps uncertainty, from
placement parasitics.

.. code-block:: text

   setup wns -59.9 ps, tns -1750.5 ps
   hold wns 17.5 ps, tns 0.0 ps
   core_clk worst: -59.9 ps from u_cfg.core_scale[13]$_DFFE_PP_/QN to g_requant[1].u_requant.partial_high[30]$_DFF_P_/D
   core 39034.0 um2, standard cells 72298 (8968.7 um2), macros 12640.3 um2, utilization 55.4%

Of the 200 worst core_clk endpoints, 81 failed, in four groups:

===========================================  ==========  =========  ==============================================
Group                                        Endpoints   Worst      Cause
===========================================  ==========  =========  ==============================================
``g_requant[*].u_requant.partial_*``         25          -59.9 ps   scale read from the control copy in the south,
                                                                    130 ps of fanout buffers, then the 24 x 9
                                                                    partial product
``g_lane[*].u_lane.acc`` and ``hold_value``  49          -42.0 ps   product-valid flop fanning out to 50 addend
                                                                    multiplexers (134 ps of buffers) ahead of the
                                                                    three-input add and clip
``u_fetch.value_enable``, ``mask_enable``    6           -28.0 ps   issue decision of cycle 2 (mask capture, the
                                                                    seven-match test, enables of the 15 macros)
``u_fetch.byte_base_stage``                  1           -0.9 ps    activation prefix counts
===========================================  ==========  =========  ==============================================

An excerpt of the lane path:

.. code-block:: text

      89.3 v g_lane[0].u_lane.product_valid[1]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)
     223.1 v place19992/Y (BUFx2_ASAP7_75t_L)
     ...
     985.0 ^ g_lane[0].u_lane.hold_value[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -42.0   slack (VIOLATED)

Fixes
-----

Both RTL causes were removed in commit f3609e6 (r03). An empty pick slot now
gathers a zero weight, so its product is zero and the accumulator adds both
products with no valid multiplexer. The requantizer registers the scale beside
the value that it multiplies, so the multiplier starts from a local register.
The fetch paths were left, because they are the issue rule's own decision, and met
with margin once the other two no longer took the placer's attention (r03).

Not checked in this run: hold after a clock tree, routing, congestion.
