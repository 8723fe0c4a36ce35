Sokolovite-SCE integration
==========================

The SCE is delivered as a flat hard block for ASAP7 with 17 fakeram macros
inside. Its outline is estimated in Sokolovite-SCE specification, Floorplan,
and the measured outline is given in the floorplan run record in ``runs/`` and
in the LEF. Ports, registers and the
behaviour at the ports are given in Sokolovite-SCE interface.


Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` are asynchronous, and the block assumes no phase
relation between them. Their periods are given in Sokolovite-SCE
specification, Clocks. Every crossing is synchronized inside the block, so the
chip constrains no path between the two. In scan shift both clock pins are
driven at the shift period and keep their names.

The ``cfg_clk`` period must be more than four ``core_clk`` periods (10 ns
against 1 ns in the specification). After a core reset the core takes a start
only in a cycle in which it sees the control side's reset flag released and
the start request low. Both arrive through two-stage synchronizers with a
cycle of uncertainty each, and a new request can rise one ``cfg_clk`` period
after the release, which needs more than two ``core_clk`` periods. A change of
CONTROL.FLUSH reaches the stream ports within four ``core_clk`` cycles, and a
beat offered once ``cfg_ack`` of the write that clears it has been seen is kept
only with more than four.

Each clock has its own tree inside the block. The port budgets below count from
the mean clock arrival at the block's registers, so the chip balances its clock
to the block's clock pin with the insertion delay of the Liberty model.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized
inside the block. They need no sequencing at chip level. Either may be asserted
and released alone, at any time, with the outcome defined in Sokolovite-SCE
interface, Resets. A reset pulse must last at least one period of
its domain's clock. The stream handshake outputs fall with ``core_rst_n``, and
``cfg_ack`` and ``cfg_irq`` with ``cfg_rst_n``, through the reset
synchronizer's asynchronous clear and one gate, so the chip sees no transfer
complete while a reset is asserted.


Port timing
-----------

External delays are counted from the clock edge at the block's mean register
arrival. An input arrives at its pin up to its external delay after an edge
and is captured at the next one. An output is valid at its pin no later than
the period minus its external delay after an edge. Both may change right after
an edge (minimum delay 0).

=============================================  ========  ==============  =======
Ports                                          Clock     External delay  Minimum
=============================================  ========  ==============  =======
``s_act_tdata``, ``s_act_tvalid``,             core_clk  400 ps          0
``s_act_tlast``, ``s_act_tready``
``m_out_tdata``, ``m_out_tvalid``,             core_clk  450 ps          0
``m_out_tlast``, ``m_out_tready``
``s_wgt_tdata``, ``s_wgt_tvalid``,             core_clk  550 ps          0
``s_wgt_tlast``, ``s_wgt_tready``
``cfg_*``                                      cfg_clk   4 ns            0
``scan_en``, ``test_mode``, ``scan_in``,       either    40% of the      0
``scan_out``                                             period
=============================================  ========  ==============  =======

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded by 4 fF. A weaker driver or a larger load at chip level must be timed
with the block's Liberty model. The activation and output budgets assume the
feature buffer next to the west edge, and the weight budget the DMA across the
cluster.

Each stream input is captured by a port register next to its pin and each
output is driven by a register, so the block has no combinational path between
pins. ``m_out_tready`` is the exception among the inputs. It drives the load
enable of the output registers directly, within the same budget.


Pins and keep-out
-----------------

==========  ===============================================================  ======
Edge        Ports                                                            Layer
==========  ===============================================================  ======
west        activation stream (lower half), output stream (upper half),      M4
            ``core_clk`` and ``core_rst_n`` between them at mid-height
north       weight stream                                                    M5
south       control port, ``cfg_clk``, ``cfg_rst_n``, test ports, west of    M5
            the keep-out's span
==========  ===============================================================  ======

Buses are in bit order. The LEF gives the exact position of every pin.

The south-east corner holds the keep-out (Sokolovite-SCE specification,
Outline), reserved for the NPU's process monitor. The block puts no cells,
macros, rows or power straps there, and its own wires cross it only on M6 and
M7. The LEF leaves the keep-out free of obstructions on every other layer. No
pin lies along the keep-out's span of the south edge.


Power
-----

The supply pins, VDD and VSS, are the block's M9 straps. The block
uses M1 to M7 for signals and M1, M2, M5, M6, M8 and M9 for its grid, so the
chip routes no signal across the block outside the keep-out.

The block's static drop limit (Sokolovite-SCE specification, IR drop) applies
from ideal sources at its M9 pins. The drop of the chip's grid up to those pins
adds to it, so the chip's limit is divided between the two levels.


Lanes and the weight stream
---------------------------

The build has ``LANES = 8``. The weight stream's order depends on ``LANES``.
Weight chunks are sent index outer and lane inner, ``ceil(32 / LANES) * K * K *
IN_CHUNKS`` indices each with ``LANES`` chunks (Sokolovite-SCE specification,
Job order). A driver of the weight DMA reads ``LANES`` from ID bits 7:0 and
orders the weights accordingly. With 9 or 10 lanes the chunks of the channels
from 32 up are still sent, and empty masks cost no cycles there.


Scan and test mode
------------------

The block holds 16 scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``cfg_clk``, so each chain shifts on one clock and needs no lockup latch at
chip level.

==========  ===========  ===============  =====================================
Mode        ``scan_en``  ``test_mode``    Clocks
==========  ===========  ===============  =====================================
functional  0            0                functional periods
shift       1            1                both at the shift period
==========  ===========  ===============  =====================================

``scan_en`` also opens every clock gate. With ``test_mode`` at 1 the reset pins
act directly on the flip-flops, without the synchronizers, so the tester
controls reset. In functional mode both pins must be held at 0. In the RTL
``scan_out`` is tied low and ``scan_in`` is not read, because the chains are
stitched by the flow. The chain order is that of the netlist.


Hand-off views
--------------

The Makefile builds every view from the final routed database
(``make flow-handoff``). Each timing model is written in a session of its own,
with only that corner's Liberty loaded, from the functional constraints
without the ports' driving cell. At r07 the rising clock-to-output of
``m_out_tvalid`` at the table's smallest load reads 669 ps at SS, 504 ps at TT
and 410 ps at FF. The r05 views gave 567, 415 and 330 ps, and the difference
has not yet been traced. Netlists, parasitics and layouts are build outputs and
are not kept in the repository.

==========  ==========================================================================
View        Contents
==========  ==========================================================================
GDS         layout of the block. The fakeram macros are cells without layout,
            because the kit has only abstract views of them
LEF         abstract: outline, pins, M9 supply pins, obstructions, the open keep-out
Liberty     timing model of the block at the sign-off corners (SS, TT and FF),
            with the macros' typical-only timing inside
netlist     Verilog after scan stitching and repair, with the fakeram instances
SPEF        parasitics of the routed block
SDC         the block's constraints for the functional and shift modes
==========  ==========================================================================

Timing figures that depend on the fakeram models rest on a typical-only,
abstract SRAM view and are estimates.
