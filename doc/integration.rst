Sokolovite-SCE integration
==========================

The SCE is delivered as a flat hard block for ASAP7 with 17 fakeram macros
inside. Its outline is estimated in Sokolovite-SCE specification, Floorplan,
and the measured outline is given in the run records in ``runs/`` and in the
LEF. Ports, registers and the behaviour at the ports are given in
Sokolovite-SCE interface. The figures below name the run that measured them.
Run r17 passes the sign-off command, but the block is not yet signed off (see
Open items). The hand-off views of release 1.5 are r17's. Release 1.5's RTL
carries the core errors' crossing as a toggle per kind, and the core-reset
flag clears the crossing's control side asynchronously, so a core reset sets
no error bit (Sokolovite-SCE interface, Resets).


Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` are asynchronous, and the block assumes no phase
relation between them. Their periods are given in Sokolovite-SCE
specification, Clocks. Every crossing is synchronized inside the block, so the
chip constrains no path between the two. In scan shift both clock pins are
driven at the shift period and keep their names.

Each clock has its own tree inside the block. The port budgets below count from
the mean clock arrival at the block's registers, so the chip balances its clock
to the block's clock pin with the insertion delay of the Liberty model.

========  ======  ============  =================
Clock     Corner  Mean arrival  Model insertion
========  ======  ============  =================
core_clk  SS      296.5 ps      220.0 to 318.0 ps
core_clk  TT      222.6 ps      170.9 to 246.4 ps
core_clk  FF      181.0 ps      142.6 to 206.1 ps
cfg_clk   SS      162.4 ps      113.3 to 155.3 ps
cfg_clk   TT      119.5 ps      88.0 to 120.5 ps
cfg_clk   FF      96.6 ps       73.6 to 100.2 ps
========  ======  ============  =================

The mean arrival is the r17 sign-off's (functional mode, after extraction),
as the header of the hand-off constraints gives it. The insertion is the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the release 1.5 models
on the r17 database: the earliest early and the latest late arrival at a
flip-flop or macro clock pin, with the constraints' 5% derate. The skew of the
port registers against the mean is held to 50 ps on ``core_clk`` and 500 ps
on ``cfg_clk``; the sign-off reads 17.7, 15.9 and 15.0 ps on ``core_clk`` and
12.4, 9.0 and 6.9 ps on ``cfg_clk`` at SS, TT and FF (r17). Over every
flip-flop and macro clock pin of the block, with the derate, ``core_clk``
arrives at 279.1 to 345.0 ps at SS (65.9 ps of skew) and 172.3 to 215.2 ps at
FF (42.9 ps), and ``cfg_clk`` at 160.6 to 186.7 ps (26.1 ps) and 94.5 to
110.6 ps (16.1 ps) (``make own-checks``, r17). The clock gates are copied among
their registers and sit at the leaf level of the tree (Sokolovite-SCE
specification, Clock distribution).

Clock ratio
~~~~~~~~~~~

The ``cfg_clk`` period must be more than four ``core_clk`` periods (10 ns
against 1 ns in the specification). After a core reset the core takes a start
only in a cycle in which it sees the control side's reset flag released and
the start request low. Both arrive through two-stage synchronizers with a
cycle of uncertainty each, and a new request can rise one ``cfg_clk`` period
after the release, which needs more than two ``core_clk`` periods. A change of
CONTROL.FLUSH reaches the stream ports within four ``core_clk`` cycles, and a
beat offered once ``cfg_ack`` of the write that clears it has been seen is kept
only with more than four. In scan shift both clocks run at 10 ns, and the
crossings carry nothing. Either clock may be stopped between its edges for any
time. Work that needs the stopped clock waits and nothing is lost, and an access
that crosses into the core is acknowledged only once ``core_clk`` runs.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized
inside the block. Each domain releases its logic at the second rising edge of
its clock at which the pin is seen high. A reset pulse must last at least one
period of its domain's clock. The stream handshake outputs fall with
``core_rst_n``, and ``cfg_ack`` and ``cfg_irq`` with ``cfg_rst_n``, through the
reset synchronizer's asynchronous clear and one gate, so the chip sees no
transfer complete while a reset is asserted.

The resets need no sequencing at chip level. Either may be asserted and
released alone, at any time, with the outcome defined in Sokolovite-SCE
interface, Resets. The sequences that software follows are these:

* Power-on. Both pins are held low for at least one period of their clocks,
  and released in any order. CORE_RESET may read 1 after the release, because
  the core-reset flag can still be set then. Software clears it before it
  enables its interrupt.
* Core reset alone. The running job is abandoned. Software sets
  CONTROL.FLUSH, lets the producers finish the beats that they still offer,
  clears FLUSH in a write of its own, and then writes START.
* Cfg reset alone. A running job finishes with its copied layer, and its DONE
  is set after the release. A start written meanwhile waits behind it.

With ``test_mode`` at 1 the reset pins act directly on the flip-flops, without
the synchronizers.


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

Timing models
~~~~~~~~~~~~~

Each corner has a pair of models in the functional mode, an early one
(``sce_ss_early.lib``) and a late one (``sce_ss_late.lib``), and the shift
mode has its own pairs (``sce_shift_ss_early.lib`` and so on). Both models of
a pair hold the cell ``sce`` with the same pins and the same setup, hold,
recovery and removal figures. They differ in their delay tables and in the
capacitance of their input pins. The chip loads them as the minimum and
maximum library of one corner, for example in OpenSTA::

    read_liberty -corner ss -min sce_ss_early.lib
    read_liberty -corner ss -max sce_ss_late.lib

and puts its own derate of 0.95 (early) and 1.05 (late) on their cell delays,
but not on their checks (``set_timing_derate -cell_delay``, never
``-cell_check``). The delay tables hold the block's early and late delays,
which carry the block's own derate, divided by 0.95 and 1.05, so the chip's
derate gives the block's figures back. A chip that times the models without
this derate reads the late delays 5% short and the early ones 5% long. The
checks keep the block's derate inside them. An input pin's capacitance is
that of its wire and receivers in the late model, and of the receivers alone
in the early one, because the chip's driver sees the port wire through its
resistance. The late arrival at the pin is therefore never early and the
early arrival never late. For the shift mode the chip loads the shift pairs
the same way.

Every figure is timed on the routed block with its SPEF
(``flow/handoff/characterize.tcl``). The block is timed under its hand-off
constraints with the port delays and the clock uncertainty at 0, at clock pin
transitions of 1, 30 and 90 ps, input transitions of 1, 30, 90 and 250 ps and
output loads of 1, 4, 16 and 48 fF. A setup or recovery figure is the time
before the capture edge at the clock pin by which an input must have arrived,
a hold or removal figure the time after it for which the input must stay, and
a delay is the time from the launch edge at the clock pin to the output. The
clock pins carry the block's earliest early and latest late arrival at a
flip-flop or macro clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), with the derate, which a chip reads as the internal
latency. ``write_timing_model`` is not used, because it gives each output a
single table, the slowest path, which also stands for the early delay, and
leaves the block's derate out of its checks.

The block bounds each reset pin's path to the registers that it clears by a
maximum delay of 1,000 ps that ignores the clock latency
(``flow/sdc/sce_func.sdc``), so the recovery figure is the whole delay from
the pin with the register's recovery time, and no clock latency is taken off.
A chip that times the pins against its clock with the latency counted reads
them pessimistic by about the insertion. The block's constraints drop the
removal check. The models carry a removal figure all the same, timed with a
minimum delay of 0 from the pin and the clock latency counted, for a chip that
times removal. In the functional mode each reset pin also reaches one input of
a gate that ``test_mode`` blocks (the synchronizer bypass), where no clock
arrives. These two bounds per pin have no model arc, and ``arcs_*.rpt`` lists
them apart.

In the shift mode OpenSTA gives no clock edge to a register behind a clock
gate whose test enable is held at 1, which would leave most scan ports and
``m_out_tdata`` untimed. The shift characterization and its comparison
therefore hold the flip-flops' scan enables at 1 instead of the ``scan_en``
pin, so that the gates' test enables stay free and every register keeps its
clock.

The figures below are the models' own at an ideal clock, an undriven input
and 4 fF, the delays with the chip's derate, as ``ports_*.rpt`` of the hand-off
views gives them for the functional mode (release 1.5 models on the r17
database). Each is the least and greatest over the bits and both edges.

====================================================  ========  ===========  ===============  ===============  ===============
Ports                                                 Clock     Figure       SS               TT               FF
====================================================  ========  ===========  ===============  ===============  ===============
``s_act_tdata``                                       core_clk  setup        -98.3 to 72.6    -91.7 to 12.1    -85.8 to -15.5
                                                                hold         63.6 to 182.1    81.6 to 152.8    89.1 to 135.1
``s_act_tvalid``, ``tlast``                           core_clk  setup        -11.8 to 14.6    -32.7 to -6.4    -42.1 to -16.8
                                                                hold         77.5 to 221.7    83.1 to 170.0    86.4 to 140.7
``s_wgt_tdata``                                       core_clk  setup        -98.8 to 56.0    -89.1 to 0.6     -82.6 to -22.2
                                                                hold         70.8 to 188.2    77.4 to 153.2    78.8 to 135.3
``s_wgt_tvalid``, ``tlast``                           core_clk  setup        -93.4 to 26.3    -68.3 to 8.9     -55.1 to -0.6
                                                                hold         135.8 to 166.8   103.5 to 122.6   87.5 to 99.6
``m_out_tready``                                      core_clk  setup        138.7 to 143.8   75.1 to 75.7     37.7 to 43.0
                                                                hold         180.9 to 198.4   148.3 to 159.8   128.4 to 138.7
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``  cfg_clk   setup        -20.1 to 562.6   -20.2 to 384.0   -19.3 to 280.7
                                                                hold         -129.9 to 76.6   -83.3 to 64.2    -54.2 to 59.6
``scan_in[0]`` to ``[14]``                            core_clk  setup        -155.4 to -46.4  -115.8 to -27.2  -95.5 to -15.8
                                                                hold         128.9 to 234.7   92.7 to 174.2    70.4 to 140.9
``scan_in[15]``                                       cfg_clk   setup        -16.5 to -16.0   -12.5 to -8.8    -10.4 to -4.3
                                                                hold         59.7 to 75.7     46.5 to 54.8     37.2 to 43.2
``core_rst_n``                                        core_clk  recovery     33.6             29.9             27.2
                                                                removal      279.6            211.5            175.2
``core_rst_n``                                        cfg_clk   recovery     34.0             30.2             27.5
                                                                removal      115.3            84.2             70.1
``cfg_rst_n``                                         cfg_clk   recovery     6.6              5.1              4.3
                                                                removal      157.1            120.8            102.0
``m_out_tdata``, ``m_out_tlast``                      core_clk  early, late  356.4, 503.4     266.0, 366.4     214.1, 288.9
``m_out_tvalid``                                      core_clk  early, late  411.3, 710.8     306.3, 532.6     245.7, 434.2
``s_act_tready``                                      core_clk  early, late  480.1, 635.4     353.0, 462.7     280.2, 365.6
``s_wgt_tready``                                      core_clk  early, late  523.7, 646.8     389.7, 483.3     311.8, 390.0
``cfg_ack``, ``cfg_irq``, ``cfg_rdata``               cfg_clk   early, late  225.5, 561.1     168.7, 398.4     135.7, 306.4
``scan_out[0]`` to ``[14]``                           core_clk  early, late  412.1, 669.6     309.3, 493.0     245.1, 390.3
``scan_out[15]``                                      cfg_clk   early, late  287.1, 330.0     211.4, 240.7     166.6, 190.4
``core_clk``                                          -         insertion    220.0 to 318.0   170.9 to 246.4   142.6 to 206.1
``cfg_clk``                                           -         insertion    113.3 to 155.3   88.0 to 120.5    73.6 to 100.2
====================================================  ========  ===========  ===============  ===============  ===============

For an output the table gives the least early delay and the greatest late
delay. The late arcs of the three reset-gated handshake outputs come from the
reset synchronizer's release path, and their early arcs from the faster of the
two paths (Clock to output of m_out_tvalid). ``scan_en`` and ``test_mode``
have no arc, because the constraints hold them constant in both modes. Figures
of paths that start or end at a fakeram macro rest on the macros'
typical-only Liberty views at every corner and are estimates.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

Each pair of models is timed in a top level of its own, as a chip times it,
under the same constraints as the routed block with its SPEF at the same
corner (``arcs_*.rpt`` of the hand-off views). These are the hand-off
constraints of the mode with plain port delays from the clock edge at the
pin, no drivers and the removal bound above, and their derate falls on the
models' delay arcs alone. The comparison covers every check at every port,
edge and far-end clock, and each clock's earliest and latest insertion, and
is made twice: at the constraints' conditions (undriven inputs, ideal clocks,
4 fF) and with every input and clock at 45 ps and every output at 10 fF,
between the tables' points (``_driven`` reports). The difference is the
model's slack less the block's, so a positive difference is optimism. It must
lie between -25 and +2 ps, and ``flow/handoff/compare_arcs.py`` fails on any
port outside or any check timed on one side only.

The figures below come from release 1.5's models on the r17 database. The
two modes give the same ranges, over 1,854 checks in the functional mode and
1,848 in the shift mode at each corner (the reset pins are held in shift).

=================================  ===============  ===============  ===============
Checks, both modes                 SS               TT               FF
=================================  ===============  ===============  ===============
inputs, setup                      -0.0 to +0.1 ps  -0.1 to +0.1 ps  -0.1 to +0.2 ps
inputs, hold                       -0.1 to -0.0 ps  -0.2 to +0.0 ps  -0.1 to +0.0 ps
outputs, maximum delay             -0.1 to -0.0 ps  -0.1 to -0.0 ps  -0.1 to -0.0 ps
outputs, minimum delay             +0.0 to +0.1 ps  +0.0 to +0.1 ps  +0.0 to +0.1 ps
reset pins, recovery (functional)  +0.0 to +0.0 ps  -0.0 to -0.0 ps  -0.0 to -0.0 ps
reset pins, removal (functional)   -0.1 to -0.1 ps  -0.1 to -0.0 ps  -0.1 to +0.0 ps
insertion, earliest and latest     -0.1 to +0.1 ps  -0.1 to +0.1 ps  -0.1 to +0.1 ps
all, 45 ps inputs and 10 fF loads  -1.2 to +1.4 ps  -0.9 to +1.0 ps  -0.7 to +0.8 ps
=================================  ===============  ===============  ===============

Between the tables' points the largest optimism is +1.4 ps, on the maximum
delay of ``scan_out[15]`` at SS (r17, +1.5 ps at r11). Release 1.2's single models read, at SS, up to +40.7 ps
on input setup, +26.9 ps on input hold, +48.8 ps on output minimum delay,
+121.1 ps on ``m_out_tvalid``'s and +171.4 and +174.0 ps on the reset pins.

``make handoff-bad`` shows the comparison failing on two bad pairs built from
the same characterization at SS: one whose early delay tables are its late
ones (+224.2 ps optimistic at worst, 364 checks outside) and one whose checks
leave out the block's derate (+37.9 ps, 1,121 checks outside), at r17.


Two engines
~~~~~~~~~~~

``make two-engines`` (not part of ``make handoff`` or CI) times two engines in
a small top level as an NPU would use them. The first engine's output stream
is registered in the top (a slice of 130 ``DFFHQx4`` flip-flops) and feeds the
second engine's activation stream, and the second engine's
``s_act_tready`` comes back to the first engine's ``m_out_tready`` through a
flip-flop of its own. ``cfg`` ports are top ports, ``scan_en``, ``test_mode``
and ``scan_in`` are tied low, and the slice's clock runs through seven
``BUFx4`` and a ``BUFx16f`` from the ``core_clk`` port, which stands for the
chip's balancing. The top is timed at SS and FF under the block's clocks,
uncertainty and derate, once from the release 1.5 models and once from both
engines' netlists with their SPEF (``flow/handoff/two_engines.tcl``).
OpenSTA's instance SPEF annotates only the nets that an instance drives, so
the RC of the engines' ``core_clk``, ``s_act`` and ``m_out_tready`` port wires
is copied to the top nets that drive them (``flow/handoff/pair_spef.py``).
Other top nets have no parasitics.

===================================  ======  =======================  =======================
Link                                 Check   SS: models, netlists     FF: models, netlists
===================================  ======  =======================  =======================
first engine's ``m_out`` to slice    setup   513.9, 519.3 (-5.4)      664.1, 669.1 (-5.0)
                                     hold    25.2, 24.3 (+0.9)        39.5, 38.7 (+0.8)
slice to second engine's ``s_act``   setup   491.9, 492.2 (-0.4)      769.4, 771.6 (-2.2)
                                     hold    121.0, 137.9 (-16.9)     31.3, 37.7 (-6.4)
second engine's ``s_act_tready``     setup   576.5, 577.8 (-1.4)      732.4, 733.0 (-0.7)
to slice                             hold    148.1, 147.2 (+0.8)      105.5, 104.9 (+0.6)
slice to first engine's              setup   390.2, 392.2 (-2.0)      714.1, 716.1 (-2.0)
``m_out_tready``                     hold    155.3, 170.5 (-15.2)     35.0, 40.0 (-5.0)
===================================  ======  =======================  =======================

The table gives the worst slack in ps of each link and the difference, models
less netlists (``two_engines.rpt`` of the hand-off views, release 1.5 on r17;
the differences are printed to one decimal from unrounded slacks). The models
are at most 0.9 ps optimistic, on the hold from the first engine's ``m_out``
into the slice at SS, so no link is more than the 2 ps that the block's own
comparison allows (Models against the block). The release 1.4 models read
3.8 ps there at FF (1.9 ps with the release 1.3 models), and the cause of
that difference was not traced. The 16.9 ps of pessimism on the hold into an
engine input comes from the early model's pin capacitance, which leaves out
the port wire, so the slice's flip-flop is timed driving less than it does.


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

Buses are in bit order. The LEF gives the exact position of every pin. Each
signal pin is a 24 nm by 84 nm shape at the die edge, 515 in all, beside the
two supply pins (517 LEF pins at r17).
``make handoff`` checks that every LEF pin, the supply pins included, has the
name, direction, use, layers and shapes of the routed block's DEF pin
(``scripts/check_lef_pins.py``), and ``make handoff-bad`` shows the check
rejecting a pin on another layer, a pin of the other direction, a pin left out
and supply pins moved to M8.

The south-east corner holds the keep-out (Sokolovite-SCE specification,
Outline), reserved for the NPU's process monitor. At r17 it spans 196.776 to
247.644 um in x and 0 to 51.300 um in y in the block's coordinates, to the die
edges. The block puts no cells, macros, rows or power straps there, and its own
wires may cross it only on M6 and M7. The LEF obstructs M1 to M5 over the die
except the keep-out, and M6 and M7 over the whole die, so the chip may use M1
to M5 inside the keep-out. M8 carries the block's straps, which the LEF gives as
obstructions, and M9 the supply pins. Neither enters the keep-out. No pin lies
along the keep-out's span of the south edge.

At r17 no instance and no supply shape lies inside (``keepout.rpt`` of the
hand-off views), and the floorplan rule script passes the routed block's
keep-out (``make check-floorplan-final``). At r09 no signal net crossed it; at
r07 one scan connection crossed it on M6 and M7.


Power
-----

The supply pins, VDD and VSS, are the block's M9 straps: twelve of each,
1.6 um wide at a 20 um pitch, running north to south, as the routed block's
DEF gives them. The two straps of each net over the keep-out's span start 1 um
north of it. The chip lands its grid on these M9 pins. It needs no connection
on M8, because the block joins its M8 straps (eight of each net, 1.6 um wide
at a 20 um pitch, running west to east) to the M9 ones through its own V8
arrays, and the LEF gives the M8 straps as obstructions. The block uses M1 to
M7 for signals and M1, M2, M5, M6, M7, M8 and M9 for its grid, so the chip
routes no signal across the block outside the keep-out.

The block's static drop limit (Sokolovite-SCE specification, IR drop) is 3% of
0.70 V, 21 mV on each rail, from ideal sources at its M9 pins. The drop of the
NPU's grid up to those pins adds to it, so the NPU's static budget is divided
between the two levels. The block's share is its 21 mV a rail, and the NPU's
grid up to the block's pins has the NPU's budget less 21 mV. At r17 the block
uses 8.79 mV on VDD (1.26%) and 9.63 mV on VSS (1.38%) of its share, at the
workload's power of 105.8 mW, about 151 mA a rail at 0.70 V. That power counts
the stated SRAM figures on top of the macros' own Liberty power, and is an
estimate. Eight engines draw about 1.2 A a rail from the NPU's grid at the
same workload.


Lanes and the weight stream
---------------------------

The build has ``LANES = 8``, and ID reads 0x5CE0_0108. The weight stream's
order depends on ``LANES``. Weight chunks are sent index outer and lane inner,
``ceil(32 / LANES) * K * K * IN_CHUNKS`` indices each with ``LANES`` chunks
(Sokolovite-SCE specification, Job order). A driver of the weight DMA reads
``LANES`` from ID bits 7:0 and orders the weights accordingly. With 9 or 10
lanes the chunks of the channels from 32 up are still sent, and empty masks
cost no cycles there.


Scan and test mode
------------------

The block holds 16 scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on ``core_clk`` and chain 15 on
``cfg_clk``, so each chain shifts on one clock and needs no lockup latch at
chip level. At r17 the chains hold 8,815 flip-flops. Chains 0, 5 and 10 hold
580, the other ``core_clk`` chains 579 and chain 15 holds 127. The 12
flip-flops of the error crossing are not in the chains, because they have an
asynchronous clear and no scan twin. Each flip-flop passes its inverted
output to the next scan input, so a chain of odd length delivers its input
inverted. Each ``scan_in`` and ``scan_out`` pin has a ``BUFx4`` beside it. The order of every chain is
given in ``scan_chains.rpt`` of the hand-off views, traced on the routed
netlist from ``scan_in[i]`` to ``scan_out[i]``.

==========  ===========  ===============  =====================================
Mode        ``scan_en``  ``test_mode``    Clocks
==========  ===========  ===============  =====================================
functional  0            0                functional periods
shift       1            1                both at the shift period (10 ns)
==========  ===========  ===============  =====================================

With ``test_mode`` at 1 and ``scan_en`` at 0, jobs run as in functional mode,
and the reset pins act directly (Sokolovite-SCE interface, Resets).

``scan_en`` also opens every clock gate. With ``test_mode`` at 1 the reset pins
act directly on the flip-flops, without the synchronizers, so the tester
controls reset, and it holds both reset pins high while it shifts. In
functional mode both test pins must be held at 0. In the RTL ``scan_out`` is
tied low and ``scan_in`` is not read, because the chains are stitched by the
flow.

``scan_en`` changes only while both clocks are stopped or run at the shift
period (10 ns), and at least 9.6 ns before the next rising edge of either
clock. A change within 400 ps after a rising edge of ``core_clk``, with both
clocks in phase at the shift period, meets the rule. ``make scan-shift``
switches ``scan_en`` around a capture edge of each clock and checks every
change against this rule, and ``make scan-shift-bad`` shows the check failing
on a stimulus that changes it 2 ns before the next edge.

The constraints assume less than this rule gives. Sign-off times ``scan_en``
only as a constant, at 0 in the functional mode (``flow/sdc/sce_func.sdc``) and
at 1 in the shift mode (``flow/sdc/sce_shift.sdc``), so no change of
``scan_en`` is signed off. The implementation flow times its change
(``flow/sdc/sce_flow_scan.sdc``, which sign-off does not read) against
``core_clk`` at the functional period: launched with the 400 ps input budget,
its paths to the scan-enable pins and the clock gates' test enables get ten
periods of 1 ns for setup, and hold is checked at the launching edge. A change
launched 400 ps after an edge and timed over ten periods is the rule's 9.6 ns
ahead of the next edge, so the rule is what proves the multicycle. Its paths
to the ``cfg_clk`` flip-flops of chain 15 are not timed at all, and the rule's
9.6 ns is their only bound.
``test_mode`` is a static strap in every mode, and no path from it is timed,
so it changes only while both clocks are stopped. Shift is the only test mode
that sign-off times.


Hand-off views
--------------

``make handoff`` builds every view from the routed database of the flow
variant ``HANDOFF_VARIANT`` (``eco`` by default) into
``build/handoff/VARIANT/``, and ``make signoff`` runs it after the sign-off.
Each OpenROAD session loads one corner's Liberty only. The sessions that time
the block, characterize it and time its models run side by side, one for each
mode and corner. ``make handoff-bad`` shows the LEF pin check and the model
comparison rejecting their bad inputs (Pins and keep-out, Models against the
block). ``make two-engines`` times two engines in a small top level (Two
engines). Netlists, parasitics and layouts are build outputs and are not kept
in the repository.

======================  ==========================================================================
View                    Contents
======================  ==========================================================================
``sce.gds``             layout of the block, as the flow wrote it. The 17 fakeram macros are
                        references to empty structures of their names, because the kit has only
                        their abstract (LEF). Their layout is merged from the memory's own GDS
``sce.lef``             abstract: outline, pins with their layers, obstructions on M1 to M7 with
                        the keep-out open on M1 to M5, the M8 straps as obstructions, VDD and
                        VSS on M9
``sce_ss_early.lib``,   pairs of early and late timing models in the functional mode at SS, TT
``sce_ss_late.lib``,    and FF, characterized on the routed block (Timing models), with the
``sce_tt_*.lib``,       macros' typical-only timing inside
``sce_ff_*.lib``
``sce_shift_*.lib``     the same pairs in the shift mode
``sce.v``               netlist after scan stitching and repair, with the fakeram instances and
                        without physical cells (tap, fill, decap)
``sce_physical.v``      the same with every physical cell and the supply connections
``sce.spef``            parasitics of the flow's OpenRCX extraction, the one the sign-off
                        repeats. The kit's rules have one corner, so it serves SS, TT and FF
``sce_func.sdc``,       the block's constraints for the functional and shift modes, written by
``sce_shift.sdc``       ``write_sdc`` with every figure evaluated and nothing sourced. Port
                        budgets refer to the register nearest the mean arrival at all three
                        corners, and the header gives each clock's mean arrival
``scan_chains.rpt``     the chains in shift order, traced on the routed netlist and checked
                        against the flow's stitching report
======================  ==========================================================================

The folder also holds the reports quoted above: ``clocks_*.rpt`` (insertion
and skew at each corner), ``ports_*.rpt``, ``arcs_*.rpt``, ``keepout.rpt`` and
``lef_pins.log``, and ``README.txt`` with the database's digest (r17:
b20313b2089f). On the r09 database at SS the stand-alone functional constraints give the sign-off's
worst setup slack (+18.7 ps). Their worst hold slack is +10.9 ps, on the same
path from ``scan_in[14]`` that the sign-off reads at +10.1 ps. Port slacks can
differ a little between the two, because the source constraints choose their
reference register for SS alone. The sampled port slacks lay within 4.4 ps of
the source constraints' at r07, and this comparison was not repeated at r09.


Clock to output of m_out_tvalid
-------------------------------

The output is ``out_tvalid & core_reset_n``, a ``NOR2`` of the register's
inverted output and the inverted reset, and the reset input of that gate is
driven through the buffer tree that placement repair builds for the
synchronous reset of the core's flip-flops. The slowest path from the clock
pin to the output therefore starts at the core reset synchronizer's release,
not at the output register. It cannot move the output, because the output
register is held at 0 by the same reset through the releasing edge, but the
late model takes it all the same (698.1 to 710.8 ps at SS on the r17
database), and the late arcs of ``s_act_tready`` and ``s_wgt_tready`` come from
the same synchronizer. The early model has the fastest path to each output
(411.3 to 419.0 ps at SS for ``m_out_tvalid``, r17). Up to release 1.2 the models
had the slowest path alone, so a receiver's hold check on these three outputs
read 65 to 121 ps optimistic at SS.

At r09
~~~~~~

The r09 models give 541.3, 400.9 and 319.5 ps at SS, TT and FF (rising edge
at the table's smallest load, 2.88 fF), 128, 103 and 91 ps below the r07
models. The reset release path still sets the arc. The slowest path to
``m_out_tvalid`` starts at ``u_core_reset_sync.stage2`` and passes the
test-mode select and the ``NOR2`` as at r07, but placement repair now puts a
single ``BUFx3`` between the select and the gate instead of two ``BUFx5``
levels.

Timed on the r09 database with its SPEF, at SS, with the sign-off's derate and
a 4 fF load:

==========================================  ==================  ====================
Part                                        Reset synchronizer  Output register
==========================================  ==================  ====================
clock pin to the register's clock pin       318.3 ps            322.2 ps
clock to output of the register             67.7 ps             85.2 ps
test-mode select (``AO21x2``, SLVT)         37.8 ps             -
reset tree, one ``BUFx3`` and the wires     81.8 ps             -
up to the ``NOR2``
``NOR2``                                    47.1 ps             39.7 ps
port buffer (``BUFx4``)                     50.9 ps             50.9 ps
wire to the pin                             9.4 ps              9.4 ps
arrival at the pin                          613.0 ps            507.4 ps
==========================================  ==================  ====================

At TT and FF the two paths arrive at 444.5 and 372.0 ps and at 349.2 and
295.6 ps. The reset path lies 105.6 ps above the output register's at SS,
against 187.8 ps at r07. Of the 82.2 ps by which the gap closed, the shorter
reset tree gives 78.0 ps.
The slowest paths to ``s_act_tready`` and ``s_wgt_tready`` start at the same
synchronizer at all three corners (653.5 and 644.5 ps at SS).

Rise between r05 and r07
~~~~~~~~~~~~~~~~~~~~~~~~

The clock to output of ``m_out_tvalid`` rose by about 100 ps between the r05
and r07 models (rising edge at the table's smallest load: 567, 415 and 330 ps
at r05, 669, 504 and 410 ps at r07, at SS, TT and FF). At r07 the reset input
of the ``NOR2`` hung two ``BUFx5`` levels deep in the reset tree.

Timed on the r07 database with its SPEF, at SS, with the sign-off's derate and
a 4 fF load:

==========================================  ==================  ====================
Part                                        Reset synchronizer  Output register
==========================================  ==================  ====================
clock pin to the register's clock pin       340.1 ps            337.9 ps
clock to output of the register             71.7 ps             87.5 ps
test-mode select (``AO21x2``, SLVT)         42.9 ps             -
reset tree, two ``BUFx5`` and the wires     159.8 ps            -
up to the ``NOR2``
``NOR2``                                    40.1 ps             41.4 ps
port buffer (``BUFx4``)                     48.2 ps             48.2 ps
wire to the pin                             9.8 ps              9.8 ps
arrival at the pin                          712.6 ps            524.8 ps
==========================================  ==================  ====================

At TT and FF the two paths arrived at 532.2 and 390.6 ps and at 432.6 and
314.9 ps. The clock insertion, the register's clock to output, the port buffer
and the wire are nearly the same for both paths, so none of them separates the
two.

The r05 database no longer exists. The trial of the r07 flow on r05's RTL
(commit 0f5961d, the ``grid-m7`` branch of the r06 record, 7 threads, routed
globally) has the same gate on the test-mode select's own net, with no
buffer between them. At its global route the reset path reads 614.8 ps at SS
against 741.3 ps at r07's global route, and the output register's path 586.0
against 544.1 ps. Of the 126.5 ps, the two reset-tree buffers add 154.2 ps,
the clock reaches the synchronizer 10.8 ps later, the faster select, gate and
port buffer give back 40.2 ps, and the register and the pin wire add 1.6 ps.
The flow stages of the trial and of r07 are the same, so the different tree
follows from the review RTL, which changed the loads of the core reset and the
gates of the two ``tready`` outputs, and from the thread count of placement.
The rise of the r07 model was therefore the reset path, about 160 ps of reset
tree at SS less what the faster cells gave back. At r07 the model's
``m_out_tvalid`` arc lay about 190 ps above that of the output register at SS.


Open items
----------

Run r17 (the flow at commit 8c5e56a, sign-off and views at a4e231e) passes the
sign-off command (SIGNOFF PASS, 29 checks passed), but the block is not yet
signed off, because two of the project's own checks fail in the same run.
They stand in ``signoff/pending`` with their figures, causes and the attempts
made.

* The per-net check of the layer RC table misses on three layers
  (Sokolovite-SCE flow set-up, Wire RC table). M2 reads -5.9% and M5 -7.9%
  against extraction, over the 5% limit, with sampling intervals of 5.6% and
  6.9%. M7 cannot be measured, because no net of at least 5 um runs 90% on M7
  (20 are needed), and the global router gives M7 little of its capacity
  (0.19% at r17). M6 passes at +0.7% (r17).
* The stage spreads against sign-off exceed their limits at placement
  (231.6 ps, with 8 of the 200 worst endpoints outside the 60 ps limit) and at
  the tree stage (52.8 ps, with one outside the 40 ps limit) (Sokolovite-SCE
  flow set-up, Stage margins). The placement outliers are input-port paths
  (``s_wgt_tdata`` into ``u_wgt_unpack.entry_data``, and ``m_out_tready`` into
  a clock gate's enable), whose delay the tree stage's hold repair lengthens
  with its 746 hold buffers. The global-route spread passes at 23.5 ps (r17).

These items remain for integration:

* The hand-off views are built from r17's database of the flow variant
  ``eco``, in which the ECO stage added one hold buffer before the scan input
  of ``u_out_pack.m_out_tdata[57]``, because extraction read its hold at
  +2.8 ps, under the stage's 5 ps margin. ``README.txt`` of the hand-off
  views gives the database's digest.
* Hold inside the block is +9.4 ps at SS and +11.6 ps at FF (r17). A top that
  times the block flat may read 4 to 6 ps less, which leaves little. At both
  corners the worst path runs from ``scan_in[2]`` into the scan input of
  ``u_fetch.act_values_next[45]``.
* The late arcs of the three reset-gated handshake outputs come from the
  reset release path (Clock to output of m_out_tvalid), which cannot move the
  outputs, so a receiver's setup check on them is pessimistic by the gap
  between the two paths (105.6 ps at SS at r09). A false path from the reset synchronizer's release to those outputs,
  with its reason, is not made.
* The models are right only with the chip's 5% derate on their delay arcs and
  none on their checks (Timing models).
* The shift models are characterized with the flip-flops' scan enables held
  instead of the ``scan_en`` pin, because OpenSTA leaves the registers behind
  a clock gate unclocked when the gate's test enable is held (Timing models).
* Two engines timed from the models read their links at most 0.9 ps
  optimistic (a hold at SS) and up to 16.9 ps pessimistic against their
  netlists (Two engines, r17).
  The top's own nets carry no parasitics there.
* Figures through the fakeram macros, and the macros' power, rest on their
  typical-only views and the stated SRAM figures, and are estimates.
* In test mode the control logic reads the core-reset pin directly, so a core
  reset pulse there must span a ``cfg_clk`` edge (Sokolovite-SCE
  specification).
* The activation and weight inputs take one beat a cycle plus one idle cycle a
  chunk, and the output streamer needs 10 to 15 cycles for a dense 32-value
  chunk, a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
* The scan shift simulation checks each chain's continuity, length and
  inversion, not the order of its flip-flops, and has no timing.

The remaining row of ``signoff/pending``, the size limit of the lock,
concerns the synthesized netlist and not the hand-off views.
