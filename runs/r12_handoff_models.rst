r12: hand-off models and abstract on the r11 database (release 1.3)
====================================================================

This run rebuilds the hand-off views of the r11 database with timing models
that carry early and late delays and the block's derate in their checks, and
with an abstract whose supply pins are the routed block's own. The RTL, the
flow to GDS and the routed database are r11's.

The build folder did not exist on this machine, so ``make signoff`` on a
clean clone of commit 5e26261 (flow inputs those of 823cf19) rebuilt it at the
default 8 threads, with the locked limits beside the clone. The routed
database came out bit for bit as r11's (``6_final.odb`` digest 307d9056af81,
``3_place.odb`` a3c1d69a7266). Its sign-off run gave SIGNOFF PASS, 29 passed,
with the locked limits and r11's record compared. ``make signoff``
took 14,207 s and exited 2 on its own checks alone (``layer_rc_M7`` and
``stage_margins_grt`` with r11's figures). Every other step passed: the
hand-off views of 5e26261's scripts (superseded below), the floorplan rules
and the broken chain, the scan shift simulation and its four bad inputs,
``own-checks-bad`` and the four-state reset simulation with its bad RTL.

The views were then built by ``make handoff`` on a clean clone of the release
commit aeb01fa, whose ``build/flow/results`` is that database, followed by
``make handoff-bad`` and ``make two-engines``. ``make handoff`` took
2,325 s on 4 threads for the layout and constraint sessions and six sessions
of 2 threads side by side for each step (block 887 s, characterization 957 s,
models 26 s).
``signoff run signoff/sce.toml --release`` on the same clone and database gave
SIGNOFF PASS, 29 passed, with the locked limits and r11's record compared
(1,676 s).

Changes
-------

Timing models
  ``write_timing_model`` is replaced by a characterization of the block at its
  ports (``flow/handoff/characterize.tcl``) and a writer of an early and a late
  Liberty model per corner and mode (``flow/handoff/write_models.py``). The
  checks keep the block's derate, the delay tables hold the block's early and
  late delays divided by the chip's 0.95 and 1.05, an input's capacitance is
  its wire's and receivers' in the late model and the receivers' alone in the
  early one, and the reset pins' recovery figures keep the delay from the pin
  whole, as the block's bound does. Each pair is timed in a top level of its
  own and compared with the block at every port, check, edge and clock, at
  the constraints' conditions and once between the tables' points
  (``flow/handoff/compare_arcs.py``).
Shift mode
  The shift pairs are new. OpenSTA gives no clock edge to a register behind a
  clock gate whose test enable is held at 1, so with ``scan_en`` held at the
  pin 8 scan inputs, 9 scan outputs and ``m_out_tdata`` had no check on either
  side. The shift characterization and comparison hold the flip-flops' scan
  enables instead.
Abstract
  The LEF's VDD and VSS pins are the M9 straps that the routed DEF gives as
  supply pins, and the M8 straps are obstructions. ``scripts/check_lef_pins.py``
  compares every pin's layers and shapes with the DEF's, supply pins included.

Causes found on the way
-----------------------

* A net's reduced parasitics keep the port load that they were made with.
  Changing ``set_load`` after the first timing left the delay of a SPEF-annotated
  output unchanged between 0 and 4 fF (650.97 ps arrival on ``m_out_tvalid`` at
  SS on a trial database of the tree stage with estimated parasitics, against
  657.36 ps after reading the SPEF again). The characterization reads the SPEF again after every load.
* A path delay group holds checks of several kinds and clocks, so its worst
  path hid the reset pins' recovery checks. Every endpoint's worst path is
  taken instead, and the models' top level asks for several paths an
  endpoint, because a model pin has one check a clock.
* OpenSTA's instance SPEF (``read_spef -path``) annotates only the nets driven
  inside the instance, so in the two-engine top the engines' clock and input
  port wires had no RC, and on the trial database the engines' clocks arrived
  25 ps early at SS.
  ``flow/handoff/pair_spef.py`` copies those ports' RC to the top nets.
* With each port wire lumped into the early model's pin, the two-engine hold
  check on the ``s_act`` link read 6.2 ps optimistic at SS (346.1 ps from the
  models, 339.9 ps from the netlists, with a 14-buffer slice clock). Without
  the wire the early model is pessimistic, which the release's models give.

Models against the block
------------------------

Model slack less block slack in ps, so a positive difference is optimism,
over every port of the group (``arcs_*.rpt``). Release 1.2 had one model a
corner from ``write_timing_model``, compared in the functional mode at the
constraints' conditions only.

=================================  ==================  ==================  ==================
Checks                             SS                  TT                  FF
=================================  ==================  ==================  ==================
*Release 1.2, functional mode*
inputs, setup                      +10.8 to +40.7      +8.1 to +29.6       +6.5 to +23.6
inputs, hold                       +10.4 to +26.9      +8.3 to +19.4       +6.7 to +15.3
outputs, maximum delay             -7.6 to -5.5        -5.0 to -3.6        -3.6 to -2.7
outputs, minimum delay             +12.4 to +48.8      +8.7 to +29.7       +6.4 to +19.9
``m_out_tvalid``, minimum delay    +121.1              +87.7               +67.1
reset pins                         +171.4, +174.0      +131.3, +131.4      +107.5, +106.5
*Release 1.3, both modes*
inputs, setup                      -0.0 to +0.1        -0.0 to +0.1        -0.1 to +0.1
inputs, hold                       -0.1 to +0.0        -0.1 to +0.0        -0.1 to +0.0
outputs, maximum delay             -0.1 to -0.0        -0.1 to -0.0        -0.1 to -0.0
outputs, minimum delay             +0.0 to +0.1        +0.0 to +0.1        +0.0 to +0.1
reset pins, recovery               -0.0 to +0.0        -0.0 to +0.0        -0.0 to +0.0
reset pins, removal                -0.1 to -0.0        -0.1 to -0.0        -0.1 to +0.0
insertion                          -0.1 to +0.0        -0.1 to +0.1        -0.1 to +0.1
all, 45 ps and 10 fF               -1.3 to +1.5        -1.0 to +1.1        -0.8 to +0.8
=================================  ==================  ==================  ==================

The functional mode has 1,854 checks a corner and the shift mode 1,848 (the
reset pins are held in shift). No check lies outside the bounds and none is
timed on one side only. Each reset pin's four bounds that end at the gate of
the blocked synchronizer bypass are listed apart in ``arcs_func_*.rpt``. The
bad pairs of ``make handoff-bad`` at SS read up to +123.0 ps (early tables
equal to the late ones, 364 checks outside) and +40.8 ps (checks without the
derate, 1,121 outside), and both were rejected, as were the four bad
abstracts.

Two engines
-----------

``make two-engines`` at SS and FF, the slice clock through seven buffers
(Sokolovite-SCE integration, Two engines). Worst slack in ps, models less
netlists in parentheses:

===================================  ======  =======================  =======================
Link                                 Check   SS                       FF
===================================  ======  =======================  =======================
first engine's ``m_out`` to slice    setup   639.1, 645.6 (-6.5)      760.7, 766.5 (-5.9)
                                     hold    26.8, 26.3 (+0.5)        40.5, 40.1 (+0.4)
slice to second engine's ``s_act``   setup   468.9, 469.9 (-1.0)      757.5, 759.5 (-1.9)
                                     hold    116.3, 133.7 (-17.4)     24.9, 31.6 (-6.7)
``s_act_tready`` to slice            setup   587.3, 589.6 (-2.3)      742.2, 744.2 (-2.0)
                                     hold    134.9, 133.0 (+1.9)      95.9, 94.1 (+1.8)
slice to ``m_out_tready``            setup   370.7, 372.4 (-1.7)      704.2, 705.1 (-0.9)
                                     hold    156.9, 169.5 (-12.5)     35.5, 40.0 (-4.5)
===================================  ======  =======================  =======================

The largest optimism is +1.9 ps, on the ready's hold at SS.

Reports
-------

::

   handoff: views in build/handoff/eco
   views: func ss models against the block PASS, 1854 checks, difference -0.1 to +0.1 ps, 0 outside the bounds, 0 timed on one side only
   views: func ss, driven models against the block PASS, 1854 checks, difference -1.3 to +1.5 ps, 0 outside the bounds, 0 timed on one side only
   views: shift ss models against the block PASS, 1848 checks, difference -0.1 to +0.1 ps, 0 outside the bounds, 0 timed on one side only
   views: shift ff, driven models against the block PASS, 1848 checks, difference -0.8 to +0.8 ps, 0 outside the bounds, 0 timed on one side only
   LEF PINS PASS: 517 pins (VDD, VSS among them, 24 supply shapes on M9), names, directions, uses, layers and shapes agree
   handoff-bad: the check rejected the supply copy as expected
   handoff-bad: the comparison rejected the same-tables model as expected
   handoff-bad: the comparison rejected the underated-checks model as expected
   two engines: largest optimism of the models +1.9 ps
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

* The driven comparison is made at one point between the tables' points (45 ps,
  10 fF), not over the whole grid, and the tables stop at 250 ps input
  transition, 90 ps clock transition and 48 fF, which the models give as
  their limits.
* The two-engine top was timed in the functional mode at SS and FF only. Its
  own nets carry no parasitics except the copied port wires, and the
  ``cfg`` and weight ports were left unconstrained.
* The removal figures are compared under a minimum delay of 0 from the reset
  pins, which the block's constraints do not contain (they drop removal).
* The models carry no power or leakage figures.
* The shift characterization holds the flip-flops' scan enables instead of
  ``scan_en``, so its constraints differ from the hand-off shift constraints
  in that one point.
* Figures through the fakeram macros rest on their typical-only views.

.. image:: img/r12_abstract.png

The abstract's VDD and VSS pins on M9 (red) and the M8 straps as obstructions
(blue) over the outline, with the keep-out at the south-east corner, drawn
from the release's ``sce.lef`` by ``flow/handoff/abstract_picture.py``. The
layout is r11's (``img/r11_final.png``), since the database is the same.
