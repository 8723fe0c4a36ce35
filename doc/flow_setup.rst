Sokolovite-SCE flow set-up
==========================

This chapter describes the part of the SCE flow that later ASAP7 blocks of the
NPU take over unchanged: the technology set-up, the cell lists, the wire RC
table and the stage margins. None of it depends on the SCE's RTL. A block
applies it by copying ``flow/tech/`` and ``flow/cells.mk`` and the settings
named below into its own ORFS configuration. Every figure names the run that
measured it. The figures of the closing run go into the table at the end.


Technology
----------

The kit is used as installed: the ORFS ASAP7 platform in
``$FLOW_HOME/platforms/asap7`` and the PDK in ``$PDK_ROOT``. The technology and
cell LEF, the Liberty files, the OpenRCX rules and the DRC and LVS decks are
read from there and are never copied or edited. The set-up only restricts the
layers and the tracks on which the tools may place wires, so the kit's decks
apply to the result unchanged.

======  ==================================  ===========================================
Layer   Use                                 Set by
======  ==================================  ===========================================
M1      cell pins and the M1 rails only     ``MIN_ROUTING_LAYER = M2``
M2-M7   signal routing                      ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
M4-M7   clock routing                       ``MIN_CLK_ROUTING_LAYER = M4``
M4, M5  block pins (west edge M4, north     ``IO_PLACER_H = M4``, ``IO_PLACER_V = M5``
        and south edges M5)
M8, M9  supply grid only, no tracks         ``flow/tech/tracks.tcl``
======  ==================================  ===========================================

``flow/tech/tracks.tcl`` runs the kit's ``make_tracks.tcl`` and then deletes
the track grid of every layer above ``MAX_ROUTING_LAYER`` and of every layer
without a routing level, so that no router can put a wire on M8, M9 or the pad
layer. The platform sets ``MAKE_TRACKS`` unconditionally, so the flow passes it
on the ORFS command line (``flow/flow.mk``), as it does ``DONT_USE_CELLS``.

``flow/tech/routing_layers.tcl`` (``FASTROUTE_TCL``) gives the global router
the same layers, M2 to M7 for signals and M4 to M7 for clocks, with a flat
capacity adjustment of 0.25 on M2 to M7. At r07 the global route had no
overflow, and M2 was the busiest layer at 33% of its adjusted capacity.

Two rules of the kit's DRC deck shaped the supply grid and apply to any grid
on this stack (r05, fixed in r07). A via stacked from M5 to M8 lands a 1.5 um
tall M6 plate, which breaks the 640 nm maximum width of M6 (M6.W.2), so each
layer is joined only to the one above it. The default V6 and V8 arrays place
their cuts closer than the deck allows (V7.M7.EN.1 followed from the same
stacks), so the M6 to M7 and M8 to M9 connections are given cut pitches of
78 nm and 114 nm (``flow/floorplan/pdn.tcl``).


Cell lists
----------

``flow/cells.mk`` holds every cell list of the flow. The platform's own
``DONT_USE_CELLS`` is replaced on the ORFS command line by the list of each
stage. Names without a threshold-voltage suffix match all three flavours
(``ASAP7_USE_VT = LVT RVT SLVT``). At most 32% of the instances may be SLVT
(7.7% at r07).

Barred cells
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 38

   * - Cells
     - Synthesis
     - Repair
     - Clock tree
     - Hold fixing
     - Reason
   * - ``SMALL_CELLS``, 59 small gates (``*xp33``, ``*xp5``, ``*xp67``,
       ``NAND2x1p5`` and others)
     - barred
     - barred
     - barred
     - barred
     - The platform keeps them out of every stage, because their pins are
       hard to reach on the 7.5-track row. They are listed by name rather
       than by the platform's ``*xp*`` pattern, which would also bar the hold
       buffers.
   * - ``DFFHQx4``, ``DFFLQx4``
     - barred
     - barred
     - barred
     - barred
     - No scan flip-flop of the same function exists, so the scan swap could
       not replace them.
   * - ``HB1xp67`` to ``HB4xp67``
     - barred
     - barred
     - allowed
     - allowed
     - Hold buffers are slow delay cells. Setup and electrical repair must not
       pick them, and only hold fixing may.
   * - ``SDF*``
     - barred
     - allowed
     - allowed
     - allowed
     - The scan flip-flops are swapped in after the floorplan (``DFFHQN`` to
       ``SDFH``), so synthesis must not infer them. Repair may size them.
   * - ``ICG*``
     - barred
     - barred
     - barred
     - barred
     - The clock gates are instantiated by the RTL's wrapper, mapped to
       ``ICGx1_ASAP7_75t_R`` by ``flow/synth/sce_clock_gate.v``. No other gate
       may be inferred, and repair keeps the gates as built.

The lists are ``SYNTH_DONT_USE``, ``REPAIR_DONT_USE`` (floorplan and
placement) and ``HOLD_DONT_USE`` (clock tree, global route, routing and the
final stages).

Cells chosen by the flow
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Use
     - Cells
     - Setting
   * - port buffer
     - ``BUFx4_ASAP7_75t_L``, one beside each signal pin
     - ``BUFFER_PORTS_ARGS``, ``PORT_BUFFER``
   * - clock tree
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT), root ``BUFx16f``
     - ``CTS_ARGS``
   * - tap and end cap
     - ``TAPCELL_ASAP7_75t_L`` every 25 um. The kit has no end cap cell, and
       the platform places the tap cell there too
     - ``TAP_CELL_NAME``
   * - tie
     - ``TIEHIx1_ASAP7_75t_L`` (H), ``TIELOx1_ASAP7_75t_L`` (L)
     - ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``
   * - fill
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10`` (LVT)
     - ``FILL``

The scan-chain port buffers are ``BUFx4`` as well, and the scan inputs are tied
low through ``TIELOx1`` until the chains are stitched.


Wire RC table
-------------

Before routing the flow estimates wires from a table of resistance and
capacitance a micron. ``flow/tech/layer_rc.tcl`` is that table, loaded from the
floorplan on through ``LAYER_PARASITICS_FILE``. Detailed placement loads the
platform's table after its first hook, so ``flow/place/connect.tcl`` loads the
project's table again. The table has three parts, each used by one estimate:

* The routing layers M2 to M7, used by the global route's estimate. The
  platform's ``setRC.tcl`` is loaded and the capacitance of M2 to M6 scaled by
  the factors below: those fitted on the routed block of r05, times one plus
  the mean error that the layer RC check read with them on r09, r10, r11 and
  r13 (M2 -2.4%, M3 +0.4%, M4 +1.2%, M5 +2.7%, M6 +0.9%). From r17 on M6's
  factor is r14's times one plus the mean of its six readings from r09 to r15
  (-1.4%). Resistance and the vias
  stay as the platform gives them (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6
  and V7 8.2 ohm, V8 6.3 ohm), which the sign-off extraction sets too.
* Unassigned signal wire (``set_wire_rc -signal``), used by placement and the
  tree stage for nets that have no layer yet: the mean OpenRCX capacitance of
  every signal net of r07, vias included (0.1634 fF/um), and the OpenRCX
  resistance of r13's signal nets of at least 40 um (36.6 ohm/um), from r14 on.
  Up to r13 the resistance was the mean of every signal net of r07
  (55.7 ohm/um).
* Clock wire (``set_wire_rc -clock``), used by the tree builder to size its
  levels and by every estimate of the tree before global route: the mean
  OpenRCX capacitance of every clock net of r09 (0.1517 fF/um) and the OpenRCX
  resistance of r09's clock nets of at least 40 um (28.4 ohm/um), from r10 on.

=============  ==========  ==============  ======  ======  ==============
Wire           Resistance  Capacitance,    Factor  Factor  Capacitance in
               (ohm/um)    platform        (r05)   (r14)   the flow
                           (fF/um)                         (fF/um)
=============  ==========  ==============  ======  ======  ==============
M2             46.2        0.1845          0.871   0.850   0.1568
M3             36.3        0.1540          0.967   0.971   0.1495
M4             20.3        0.1894          0.923   0.934   0.1769
M5             19.3        0.1716          0.862   0.885   0.1519
M6             11.9        0.1761          0.860   0.856   0.1508
M7             12.5        0.1470          1       1       0.1470
unassigned     36.6        0.1733          r07     r07     0.1634
clock          28.4        0.1445          r09     r09     0.1517
=============  ==========  ==============  ======  ======  ==============

The check (``scripts/own_layer_rc.tcl``, run by ``make own-checks``) measures
the extracted figures as follows: OpenRCX extraction of the routed block with
the kit's rules (``rcx_patterns.rules``), and for a layer, of every signal net
that is at least 5 um long and runs at least 90% of its length on the layer,
the summed ground and coupling capacitance (pins excluded) over the summed
length. Clock nets never count for a layer. The unassigned value is compared
with every signal net and the clock value with every clock net. The check
passes within 5% a layer with at least 20 nets. The extracted resistance
includes the vias and is printed for reference only. Beside each figure the
check prints the half-width of its 95% sampling interval (1.96 standard
errors of the ratio of sums, from the spread of the nets about it), which
does not enter the verdict. On r13 it was 5.8% on M2 (166 nets, 2,346 um)
and 6.0% on M5 (88 nets, 2,776 um), against 1.4% on M3, 1.8% on M4 and 3.8%
on M6: on M2 and M5 a single layout's sample cannot resolve the 5% limit, and
with one table the two layers read +0.5 to -5.4% and +0.9 to +6.2% over r09 to
r13. That scatter is why the factors were recentred on the mean of four runs
rather than fitted again on one. At r15 M6 read -6.5% (256 nets, 11,365 um,
interval 3.9%), its first miss. Its readings from r09 to r15 were -0.4, +1.4,
+1.3, -2.2, -2.1 and -6.5% with the factor of r14, whose mean (-1.4%) the
factor of r17 takes, and r17 reads +0.7% (184 nets, interval 4.5%). At r17 M2
and M5 read -5.9% and -7.9% (188 and 81 nets, intervals 5.6% and 6.9%), so the
scatter of those two layers now crosses the limit on one layout. ``make
layer-segments`` measures each layer on every signal net's RC segments instead
(OpenRCX with no merging, each segment's ground and coupling capacitance
charged to its shape's layer, the sum equal to the nets' totals). On r17 it
reads M2 +10.4%, M3 +4.0%, M4 -1.1%, M5 +3.2%, M6 +3.5% and M7 -9.6% (732 um)
against the table, so the segments near the pins, which the per-net sample
leaves out, carry more capacitance a micron on M2 than the long nets do. The
check keeps its per-net method, and the table is fitted to it. The closing runs'
figures are in Figures of the closing runs below. M7 carries too little
signal wire on this block to be measured (one net at r09 and at r10): the
global router fills M2 to M4 first and leaves M7 at 0.18% of its capacity
(r10). Three ways of measuring it were tried, and none is kept:

* Resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE``), on r10's
  tree stage: M7 rises to 1.24% of its capacity and 6,678 um of guides, but no
  net of 5 um or more has 90% of its guides on M7 (27 have half).
* Long nets on the wide layers by the router's own layer choice, on r10's
  global-route netlist routed again. This OpenROAD gives signal nets one layer
  range for all (``set_routing_layers -signal``), so no net can be sent to M6
  and M7 by name. Priority for the 10% most critical nets
  (``-critical_nets_percentage 10``) left M7 at 635 um of guides, and halving
  the capacity of M2 to M4 (adjustment 0.5 there, 0 on M5 to M7) moved wire to
  M5 and M6 (51,091 and 63,385 um) but left M7 at 964 um: no net of 5 um with
  90% on M7 either way (8 and 14 with half). The second setting read the 200
  worst endpoints 0.3 ps worse on average.
* A fit across layers, which would use every net's M7 segments
  (``make layer-fit``, a report): least squares of each signal net's OpenRCX
  capacitance on its routed length a layer, over the 67,818 signal nets of
  r10. It gives M7 0.1671 fF/um with a 95%
  confidence interval of 3.4% (720 um of M7 on 72 nets), 13.7% above the
  table, but it does not reproduce the per-net method on the layers that both
  measure: M2 0.1811 fF/um (+15.8% against 0.1564), M3 -2.5%, M4 +3.0%, M5
  +4.8%, M6 +2.2%, where 1% was asked. The per-net method charges a net's vias
  and other layers to its main layer, which the fit cannot. Nets of 5 um and
  more only, or 20 um and more, give the same picture (M2 +16.0% and
  +16.9%, M7 interval 7.4% and 11.6%).

The M7 entry therefore stays the platform's, and its check stays open
(``signoff/pending``).

A single resistance a micron fits delay only where the wire's resistance
matters, which is on long nets. On r09 the clock nets' OpenRCX resistance
falls with length, from 82 ohm/um under 10 um (mostly M2 and M3, many vias)
to 28 ohm/um at 40 um and above (M4 and M5):

=================  ======  ===========  ============  ==========================
Clock net length   Nets    R (ohm/um)   C (fF/um)     Layers
=================  ======  ===========  ============  ==========================
under 5 um         111     82.1         0.1577        M2 56%, M3 33%
5 to 10 um         263     82.7         0.1614        M2 43%, M3 44%
10 to 20 um        581     70.3         0.1603        M2 44%, M3 41%
20 to 40 um        150     51.8         0.1519        M2 32%, M3 33%, M4 20%
40 to 80 um        56      28.4         0.1334        M4 51%, M5 43%
80 um and above    22      27.2         0.1363        M4 51%, M5 40%
=================  ======  ===========  ============  ==========================

r09 estimated the clock with the mean of all clock nets (51.2 ohm/um, fitted
on r07), which is that of the short leaf nets, while the insertion delay's
wire lies on the long ones: the trunk, the builder's upper levels and the
clock inputs. The tree stage read a mean ``core_clk`` insertion of 376.4 ps at
SS where extraction gave 317.3 ps. Timed again on r09's tree with the long
nets' resistance, the estimate reads 339.6 ps (and 209.8 ps against 194.1 ps
at FF), and with the long nets' capacitance as well 328.0 ps. The capacitance
stays the mean of all clock nets, because it loads every leaf and the check
holds it within 5%. On a rebuild of the tree from r09's placement with these
figures, most of the rest lies in the trunk's first stage (62.9 ps estimated
against 52.5 ps extracted on r09 at SS).

The same holds for signal wire. On r13 the OpenRCX resistance of the signal
nets falls with length while their capacitance stays level (``make layer-fit``
on r13's routed block, the length groups of its report):

=================  ======  ===========  ============
Signal net length  Nets    R (ohm/um)   C (fF/um)
=================  ======  ===========  ============
under 5 um         52,049  109.6        0.1651
5 to 10 um         5,110   63.9         0.1618
10 to 20 um        3,802   55.8         0.1647
20 to 40 um        3,065   48.3         0.1656
40 to 80 um        2,103   39.8         0.1651
80 um and above    451     28.3         0.1600
all                66,580  55.3         0.1643
40 um and above    2,554   36.6         0.1637
=================  ======  ===========  ============

Up to r13 placement and the tree stage estimated every unassigned signal wire
with the all-net mean resistance (55.7 ohm/um, r07), which is that of the
short nets and their vias, whose wire resistance adds little to a delay next
to the driver's. The worst tree-stage endpoint of r13,
``u_fetch.mask_enable[0]`` from ``u_fetch.act_mask_captured[13]``, read its
data path 37 ps slower than extraction on the same cells, mostly on its long
nets (``place17091`` to ``_082976_``: 28.0 ps of wire at the tree stage), and
set the tree stage's spread to 40.2 ps. Timed again on r13's tree-stage
database with 36.6 ohm/um, the tree stage's spread is 27.5 ps (median 6.2 ps,
mean difference -6.8 ps with the 10 ps margin, against -10.5 ps) and the
placement's 53.5 ps (51.3 ps before, limit 60 ps). From r14 on the unassigned
signal wire takes that resistance.


Global-route estimate
---------------------

The repair at global route and the project's checks of global-routed
databases use the tool's global-route estimate with one correction
(``flow/route/estimate.tcl``), from r11 on.

The estimator joins each pin to the centre of its gcell (0.57 um square on
this block) by a wire on the pin's routing layer, and puts half of that wire's
capacitance on the pin and half on the gcell centre. Routed nets reach their
pins from the nearest track. On r10, timed on its global-route netlist routed
again (which reproduces the flow's estimate within 0.3 ps on the 200 worst
endpoints), the estimate gave the 67,818 signal nets 72,614 fF of
capacitance against OpenRCX's 65,081 fF. The excess grows with the pin ties:
a least-squares fit over all signal nets gives 0.085 fF of excess for each um
of pin tie (70,157 um of ties, measured from each pin to its gcell centre),
and the pin-side halves come to 0.089 fF for each um, 6,227 fF in all. The
correction drops those halves: the estimate is written as SPEF, whose writer
keeps the capacitance of the wire nodes and leaves out that of the pin nodes,
and read back, a file for each corner. The procedure sums what the files leave
out and stops the run when that is nothing.

==============================  =========================  =========================
Signal nets of r10, by routed   Estimate against OpenRCX   Corrected estimate
length                          (capacitance)              against OpenRCX
==============================  =========================  =========================
under 1 um (33,563 nets)        2.28                       1.64
1 to 5 um (19,910)              1.34                       1.14
5 to 20 um (8,680)              1.11                       1.02
20 to 80 um (5,149)             1.01                       0.97
80 um and above (516)           0.97                       0.96
all                             1.116                      1.025
==============================  =========================  =========================

On the 200 worst setup endpoints of r10 (SS, functional mode), global-route
slack less OpenRCX slack:

=========================================  ========  =====  ========  ========  ================
Estimate                                   Mean      Std.   Smallest  Largest   Margin window
                                                     dev.                       for 25 ps
=========================================  ========  =====  ========  ========  ================
the tool's, as the flow had it to r10      -15.3     5.6    -28.2     +9.9      -15.1 to -3.2 ps
``global_route -use_cugr``                 +31.8     17.4   -4.6      +67.3     none
corrected (``flow/route/estimate.tcl``)    -3.8      5.4    -16.5     +24.6     -0.4 to +8.5 ps
=========================================  ========  =====  ========  ========  ================

Three changes at the pin tie were tried, each judged on r10's global-route
netlist against r10's extraction:

* A finer gcell grid. The router takes no grid from the database: a 0.285 um
  grid created in the database before ``global_route`` was replaced by its own
  0.57 um grid (the same congestion and 524,456 um of wire), and the command
  has no option for it. Not possible with this OpenROAD.
* The other router's guides (``global_route -use_cugr``). It routed in 12 s
  against 26 s, but left 2,711 nets with overflow (187 units), and its
  estimate read the worst endpoints 31.8 ps optimistic on average, up to
  67.3 ps. Not kept.
* The per-net correction above. Kept.

The one endpoint that the corrected estimate reads far optimistic (+24.6 ps,
+9.9 ps before the correction) is ``g_lane[0].u_lane.act_index[0][8]``,
reached from ``pick_position[0][5]`` through a distribution of eight buffers
(``fanout19038``, ``place17533``, ``fanout18882``, ``place17532``,
``place17530``, ``fanout18704``, ``fanout18703``), four of them driving 32
loads each with ``BUFx2`` and 160 to 190 ps of slew. Neither a repair after
global route nor the wire's length explains it: the nets have the same cells
in both, and their capacitance agrees within 5% (``net19036``: 5.89 fF
extracted, 6.11 fF estimated, 34.6 um routed over a 19.8 um bounding box).
The difference is the route's tree: on the long 32-load nets the routed wire
reaches the next repeater later than the estimate's Steiner tree does
(``place17533`` +9.1 ps, ``place17532`` +7.9 ps, ``place17530`` +4.2 ps
stage delay at extraction), and at the end the sign-off's worst branch of the
selection logic (``_093576_``) is not the estimate's (``_093569_``). The
cause is the high fanout with a weak driver. A fanout bound of 16 in place of
32, tried on r10's placement, buffered 1,024 nets with 2,023 more buffers and
raised the tree stage's hold repair from 566 to 1,919 buffers, so it was not
kept. Stronger drivers for the distribution nets alone (a slew bound on them)
are what would be tried next.


Stage margins
-------------

Each stage that repairs timing works to a margin above zero slack, so that the
later stages have room for what the estimate misses.

.. list-table::
   :header-rows: 1
   :widths: 16 24 48 12

   * - Stage
     - Margin
     - Set in
     - Limit
   * - placement
     - setup 40 ps (r04 to r14: 20 ps)
     - ``flow/place/repair.tcl`` (``repair_timing_helper -setup_margin 40``)
     - 60 ps
   * - clock tree
     - setup 10 ps, hold 15 ps
     - ``flow/backend.mk`` (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``)
     - 40 ps
   * - global route
     - setup 7 ps, hold 15 ps (to r10: 10 ps and 15 ps)
     - ``flow/backend.mk`` (``SCE_GRT_SETUP_SLACK_MARGIN``,
       ``SCE_GRT_HOLD_SLACK_MARGIN``), applied by ``flow/route/post_grt.tcl``
     - 25 ps
   * - routed block (ECO)
     - setup 5 ps, hold 5 ps, only where extraction shows a miss
     - ``flow/eco/repair_extracted.tcl``
     - none

The margins were first set as allowances, before any block was routed.
Placement repair worked to 0 ps until r03 and to 20 ps from r04 to r14, which
was left for legalization and for the skew that the clock tree adds, and works
to 40 ps from r15 on, set from r14's data as below. From the
clock tree on, setup repair stopped at 10 ps and hold repair worked to 15 ps,
which was left for routing and extraction. From r11 on the global route's
margins are set from the corrected estimate against extraction, as below.

The ECO stage (``make flow-eco``, flow variant ``eco``) times the routed block
on its OpenRCX parasitics, with the functional constraints read afresh as
sign-off reads them (from r16; up to r15 it read the flow's written
constraints, whose port budgets keep the register that the tree stage found
at the mean clock arrival). Where slew or capacitance misses its limit it runs
``repair_design``, and where setup misses it runs ``repair_timing -setup`` to
5 ps, resizing or buffering cells without removing or cloning any, then
repairs hold to 5 ps wherever it reads less (up to r15: only if the change
broke it). Unchanged cells are locked
while the changed ones are legalized, and only the nets of added or resized
cells are routed again, after which the flow extracts and reports the block
once more. A block with no such miss is passed on unchanged. At r14 extraction
read one setup endpoint at -0.5 ps (``g_lane[0].u_lane.act_index[0][4]``,
behind a pick-position distribution whose estimate reads optimistic, Figures
of the closing runs); the stage swapped one of its buffers
(``fanout17933``, ``BUFx2`` with 32 loads) from LVT to SLVT and routed four
nets again, and extraction then read +6.7 ps on the block's worst endpoint. At
r16, on r15's routed block, the stage read four setup misses of the fetch
unit's enables (down to -12.1 ps) and ``scan_in[9]`` into a lane's SI at
+0.9 ps of hold, resized 12 cells, added one hold buffer and routed 42 nets
again; sign-off then read setup +5.2 ps and hold +11.2 ps at SS.

The limits are those of the specification, and they bound the spread of the
margined slack against sign-off. For each of the 200 worst setup endpoints at
sign-off (SS, functional mode, with OpenRCX extraction standing in for the
sign-off's), the spread is the stage's slack less its setup margin, less the
sign-off slack. ``scripts/own_timing.tcl`` times each stage's database with
that stage's parasitics (placement estimate before and after the tree, the
corrected global-route estimate after it), and ``scripts/own_compare.py``
forms the spread.

Margins from the correlation data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage's margin keeps the endpoints safe at sign-off when it is at least
the largest amount by which the stage reads more slack than sign-off. The
spread stays within its limit L only when the margin lies between the largest
difference less L and the smallest difference plus L. On r09's 200 worst
endpoints the differences (stage slack less sign-off slack) were:

=================  ========  ========  ========  ========  ========  =================  ===============
Stage, r09         Mean      Std.      5%        95%       Largest   Margin for safety  Margin for the
                             dev.                                                       limit
=================  ========  ========  ========  ========  ========  =================  ===============
placement          +27.1     23.8      -1.8      +51.4     +263.6    +263.6 ps (one     none (60 ps)
                                                                     endpoint), else
                                                                     +62.9 ps
clock tree         -9.3      11.5      -24.9     +15.4     +38.5     +38.5 ps           -1.5 to +12.9 ps
                                                                                        (40 ps)
global route       -15.2     5.0       -23.4     -8.3      +10.3     +10.3 ps           -14.7 to -1.2 ps
                                                                                        (25 ps)
=================  ========  ========  ========  ========  ========  =================  ===============

r10, with the clock wire's new resistance, gave nearly the same: placement
+25.2 ps mean (largest +66.4 ps), clock tree -9.4 ps (largest +34.5 ps,
window -5.5 to +12.1 ps), global route -15.0 ps (largest +9.9 ps, window
-15.1 to -2.7 ps).

Placement's 20 ps left the ideal clocks' optimism to the tree stage, which
times the built tree and repairs it. On r14's 200 worst endpoints the
placement estimate read +37.1 ps above sign-off on average (median +38.4 ps,
from -7.0 to +83.9 ps), so three endpoints lay more than 60 ps beyond the
20 ps margin: lane 3's ``pick_position[0][9]`` (from ``current_match[4]``) and
lane 4's ``act_index[0][2]`` and ``[3]`` (from ``pick_position[0][0]``). Traced
on ``pick_position[0][9]`` (83.9 ps), 52.9 ps lie in the clock: the launching
register is ungated and the capturing one sits behind a gate copy, whose
registers the built tree clocks earlier, and the 5% derates act on the
unshared part of both branches; 14.7 ps lie in the launching register's
clock-to-output delay, which the ideal clock times with no clock-pin slew
(95.5 ps against 110.2 ps behind a 21.6 ps slew), and 18.5 ps in the rest of
the data path, mostly the slower output slew passed on. On ``act_index[0][3]``
the clock gives 33 ps and the routed 32-load distribution 34 ps. Most of the
difference is thus the clock's, common to every path, and the margin from
r15 on is the median, 40 ps, which puts r14's spread between -47.0 and
+43.9 ps, inside the 60 ps limit, and leaves the loss to placement's repair
rather than to the later stages. On r15, the first run with it, placement
repaired to +34.5 ps (+12.8 ps at r14) and its estimate read the 200 worst
sign-off endpoints 47.1 ps above sign-off at the median (49.7 ps mean), so
its spread lies between -16.4 and +40.5 ps (largest at lane 4's
``act_index[0][2]``); the tree stage's spread is 24.4 ps and the global
route's 20.1 ps, both inside their limits. The tree stage's 10 ps lies inside its
window, and the endpoints that it reads more than 10 ps optimistic keep their
slack at sign-off because the global route repairs them again.

r17 breaks both limits (``signoff/pending``, stage_margins). Placement
repaired to +13.4 ps and reads 8 of the 200 worst sign-off endpoints more
than 60 ps beyond its margin, up to 231.6 ps, all on input ports
(``s_wgt_tdata[39]`` to ``[42]`` into ``u_wgt_unpack.entry_data[0]`` and
``m_out_tready`` into a clock gate's enable). The tree stage's hold repair
(746 hold buffers, 278 at r15) lengthens those paths after placement, for
``s_wgt_tdata[41]`` from 80.3 ps to 316.7 ps at SS (318.0 ps at sign-off). The
tree stage's spread is 52.8 ps on one endpoint (``u_act_unpack.first_bytes[10]``)
and the global route's 23.5 ps.

At global route the two demands conflicted up to r10: 10 ps was the largest
optimism seen, while the limit asked for a margin of -2.7 ps or less. With
the corrected estimate (Global-route estimate) the window on r10 is -0.4 to
+8.5 ps. The margin is 7 ps: the largest optimism on r10 apart from the one
``act_index`` endpoint behind the high-fanout distribution is +6.4 ps
(``g_lane[6].u_lane.product[0][29]``), rounded up. That endpoint reads
24.6 ps optimistic, 17.6 ps beyond the margin; the most pessimistic endpoint
reads 16.5 ps below sign-off, 23.5 ps below the margin. Both lie inside the
25 ps limit. The margin is above zero, so it remains a safety margin; the
``act_index`` class is covered by the tree stage's 10 ps and by the sign-off
alone, and its cause is given in Global-route estimate.

r11, the first run with the corrected estimate, gave the global route a mean
difference of -3.8 ps (standard deviation 4.4 ps), from -18.9 to +4.2 ps, so
its window is -20.8 to +6.1 ps, and the 7 ps margin taken from r10's data
lies 0.9 ps above it: two endpoints lie outside, by 0.9 and 0.4 ps
(``g_lane[3].u_lane.hold_value[2]`` and ``[4]``, both from ``acc[3]``). There
the estimate reads the launch clock 35 ps late against 30 ps at capture, and
the data path 15.6 ps slow over 23 cells (at GRT the worst path starts at
``acc[0]``, at sign-off at ``acc[3]``). The tree stage (-1.0 ps mean, from -18.4 to +21.0 ps, window
-19.0 to +21.6 ps for its 40 ps limit) and placement pass. Across r10 and r11 the largest optimism
of the corrected estimate outside the ``act_index`` class is +6.4 ps and the
largest pessimism -18.9 ps, so a margin of 5 or 6 ps would hold both runs;
the margin is not changed after the closing run, and the miss stays open.

Hold margin
~~~~~~~~~~~

The hold margin is set the same way, from the five worst hold endpoints of
r10 at SS and at FF, timed with the global-route estimate (before and after
the correction) and with OpenRCX, one corner loaded at a time. Each
difference is split into the launch clock (or the input's reference clock
pin), the data path and the capture clock:

==================================================  ======  ==========  =========  ======================  ==========================================
Endpoint (start point), r10                         Corner  Extracted   Estimate,  Corrected less          Cause
                                                            (ps)        corrected  extracted: launch,
                                                                        (ps)       data, capture (ps)
==================================================  ======  ==========  =========  ======================  ==========================================
``u_out_pack.beat_tail[0]`` SI (``scan_in[14]``)     SS      3.5         15.3       +26.7, +17.9, +32.8     the scan input's long net, 17.9 ps slower
                                                                                                            in the estimate
``g_lane[2].u_lane.acc[7]`` SI (``scan_in[9]``)      SS      17.7        23.1       +26.7, +13.2, +34.4     the same
``g_lane[4].u_lane.current_prefix[41]`` SI           SS      23.9        37.3       +36.6, +0.5, +23.7      launch and capture on different branches:
(``u_cfg.snapshot_stalls[8]``)                                                                              the estimate reads launch 12.9 ps later
``g_requant[0].u_requant.select_scale[0]`` SI        SS      30.9        31.9       +27.4, +0.1, +26.5      none (one branch)
``g_requant[0].u_requant.select_scale[3]`` SI        SS      32.7        32.6       +26.5, 0.0, +26.6       none
``g_lane[4].u_lane.current_prefix[41]`` SI           FF      7.8         15.4       +21.4, +0.6, +14.3      branches, as at SS
``u_out_pack.u_out_value.u_macro`` wd_in[58]         FF      10.2        14.7       +15.7, +2.6, +13.8      branches and 2.6 ps of data
``u_out_pack.u_out_value.u_macro`` wd_in[57]         FF      10.8        15.8       +15.4, +3.4, +13.8      the same
``u_out_pack.u_out_value.u_macro`` wd_in[61]         FF      11.3        16.5       +16.0, +3.0, +13.8      the same
``g_lane[1].u_lane.current_prefix[37]`` SI           FF      11.5        14.9       +18.2, -0.2, +14.6      branches
==================================================  ======  ==========  =========  ======================  ==========================================

The estimate reads the whole clock tree 15 to 37 ps late, which cancels
where launch and capture share a branch and leaves up to 13 ps where they do
not; on the scan inputs its data path is slow by 13 to 18 ps. The corrected
estimate differs from the uncorrected by less than 1 ps on these paths. The
largest optimism is 13.5 ps at SS (``current_prefix[41]``) and 7.6 ps at FF,
so the hold margin at global route stays 15 ps, which keeps 1.5 ps at
sign-off in the worst case seen. 18 ps was tried on r10's tree stage with
the corrected estimate: it found 3,872 endpoints under the margin, added
3,652 hold buffers (+1.7% area) and took 31 minutes of repair. The repair log
lists mostly scan links (SI pins) and short register-to-register paths, the
kind whose launch and capture share a branch, so it was not kept. A top that times the block flat
should expect its hold inside the block 4 to 6 ps below the block's own
figure, which a 15 ps margin does not always leave. At r11, the first run
with the corrected estimate at global route, the stage's hold repair found 175
endpoints under 15 ps and added 168 hold buffers, and sign-off read +8.5 ps
at SS (``scan_in[14]`` into ``u_out_pack.beat_tail[0]``) and +8.0 ps at FF.

Causes of the differences
~~~~~~~~~~~~~~~~~~~~~~~~~

``make estimate-bias`` compares each estimate's wire capacitance with OpenRCX
net by net, by routed length, and splits the extra delay of the 200 worst
sign-off paths into cell arcs and wire arcs.

* Global route. See Global-route estimate. Before the correction the
  estimate added 0.10 to 0.15 fF to every signal net whatever its length,
  and on the worst paths the data path ran about 12 ps slow, nearly all in
  cell arcs (the extra load). Its clock latency runs about 30 ps above
  extraction at both ends of a path, which cancels in setup slack and, on
  different branches, not in hold slack.
* Clock tree. Up to r09 the clock wire's resistance was the mean of all clock
  nets, twice that of the long nets that carry the insertion delay, so the
  tree stage read the clock 59 ps late at SS (Wire RC table). Launch and
  capture cancel in most of it; the rest set the mean difference of -9.3 ps.
  From r10 on the clock wire takes the long nets' resistance. The data paths
  agree within 1.2 ps on average.
* Placement. The one endpoint 263.6 ps optimistic at r09 is the input
  ``s_wgt_tdata[52]`` into ``u_wgt_unpack.entry_data[1][52]``. Its data path
  takes 101.7 ps at placement and 325.6 ps at sign-off, because hold repair
  at the tree stage put two hold buffers (``hold19053``, ``hold19174``, about
  105 ps each at SS) on it to meet the input's 0 ps minimum delay at FF.
  Placement cannot see hold repair, so no margin covers this endpoint. At
  r10 no input path is among the 200 worst endpoints, and placement passes.


Figures of the closing runs
---------------------------

The closing runs are r09, r10 and r11, each ``make signoff`` on a clean
checkout. r10 differs from r09 in the clock wire's resistance, r11 from r10
in the corrected global-route estimate and its margins.

==================================  =======================  =======================  =======================  ====================
Figure                              r09                      r10                      r11                      Command
==================================  =======================  =======================  =======================  ====================
layer RC error, M2 to M6            +0.5, +0.2, +1.5, +0.9,  -2.7, +0.1, +1.5, +1.6,  -2.1, +0.5, +1.3, +2.1,  ``make own-checks``
                                    +0.5%                    +2.3%                    +2.2%
layer RC error, M7                  not measured (1 net)     not measured (1 net)     not measured (1 net)     ``make own-checks``
unassigned wire error               +0.7%                    +0.6%                    +0.5%                    ``make own-checks``
clock wire error (capacitance)      +2.6%                    -0.5%                    -0.5%                    ``make own-checks``
correlation, median and 95th        n/r                      4.0%, 5.1%               3.0%, 3.9%               ``make own-checks``
percentile
stage spread, placement             243.6 ps, 1 out          46.4 ps, 0 out           34.8 ps, 0 out           ``make own-checks``
stage spread, clock tree            37.1 ps, 0 out           37.9 ps, 0 out           28.4 ps, 0 out           ``make own-checks``
stage spread, global route          36.2 ps, 84 out          37.8 ps, 101 out         25.9 ps, 2 out           ``make own-checks``
mean stage difference, tree and     -19.3, -25.2 ps          -19.4, -25.0 ps          -11.0, -10.8 ps          ``make own-checks``
global route, margin included
clock latency of the tree stage     +68.2 ps, +58.5 ps       +30.8 ps, +25.1 ps       +26.7 ps, +26.1 ps       ``make own-checks``
against extraction, launch and                                                                                 (stage tables)
capture
global-route data path, launch      n/m                      +15.4, +31.0, +31.4 ps   +2.9, +31.8, +30.9 ps    ``make own-checks``
and capture clock against                                                                                      (stage tables)
extraction, means over 200 worst
mean core_clk insertion at SS,      376.4, 317.3 ps          339.6, 315.8 ps          339.6, 315.2 ps          ``make own-checks``
tree stage and extracted
routed setup at SS, hold at SS      +18.7, +10.1, +12.5 ps   +20.4, +5.5, +7.8 ps     +10.2, +8.5, +8.0 ps     ``signoff run``
and FF
hold buffers at global route        n/r                      5                        168                      ``make flow-grt``
global route overflow, busiest      0, M2 34.1%              0, M2 34.0%              0, M2 34.0%              ``make flow-grt``
layer
SLVT share                          7.4%                     7.4%                     7.3%                     ``make own-checks``
==================================  =======================  =======================  =======================  ====================

At r11 the global-route estimate's data paths lie 2.9 ps above extraction on
the 200 worst endpoints, against 15.4 ps at r10, and its clock runs about
31 ps late at both ends, which cancels in setup slack. Routed setup fell from
+20.4 to +10.2 ps, because the global route's repair no longer worked to a
margin that the estimate's bias had made 25 ps in effect; hold rose from +5.5
to +8.5 ps at SS. The stage spread misses by 0.9 ps on two endpoints (Stage
margins). A block that takes this set-up over should expect the corrected
global-route estimate to read its worst paths within about 5 ps of sign-off
on average, with single paths up to 19 ps pessimistic and, on high-fanout
distributions with weak drivers, up to 25 ps optimistic.
