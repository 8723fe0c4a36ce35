r01: first synthesis and the choice of LANES
=============================================

The full RTL at ``LANES = 8`` (commit f2f7330) was synthesized flat with the
project's flow settings (Yosys through read_slang, ASAP7 LVT, RVT and SLVT at
the SS corner, Kogge-Stone carry map, ABC speed script). The run is
``make -f flow/flow.mk flow-synth`` on 4 threads and took 19 s for the ORFS
synthesis stage after the Yosys pass.

.. code-block:: text

   63894 2.03E+04 cells
       2   687.97   fakeram7_256x32
       2 2.75E+03   fakeram_256x128
      13 8.94E+03   fakeram_256x64
   Chip area for module '\sce': 20281.519320
     of which used for sequential elements: 2563.105680 (12.64%)

The netlist holds 63,877 standard cells and the 17 macros. The plan counted
47,200 cells at synthesis. The measured figure is 33% above it, which is
within the size bar of the sign-off configuration (1.5 times the planned
48,000, that is 72,000 cells).

Choice of LANES
---------------

The sizing rule takes the lane count among 8, 9 and 10 that brings the cell
count nearest to 48,000. Each further lane adds a lane datapath (about 4,700
mapped cells in the unit trial of ``sce_lane``), a weight value macro and
wider fetch and packer paths, so 9 and 10 lanes move the count further from
48,000. ``LANES`` therefore stays at 8. The planned unit sizes in the
specification are estimates, and the measured sizes of the lane and the
requantizer are the main departures.

====================  ==============  ==========================================
Unit                  Planned cells   Unit trial (ASAP7 mapping, LVT first)
====================  ==============  ==========================================
``sce_lane``          3,600           4,675
``sce_requant``       1,600           3,825
``sce_fetch``         5,000           5,054 (RVT only, macros out)
``sce_sequencer``     2,000           2,257 (RVT only)
``sce_act_unpack``    1,800           2,787
``sce_wgt_unpack``    1,000           2,709
``sce_out_pack``      3,000           2,553
``sce_cfg``           2,000           about 1,630
====================  ==============  ==========================================

The unit trials were single-module mappings made while the units were
written, so their sum (about 62,000 with eight lanes and two requantizers) is
an estimate. Only the flat count above is a measured figure of the whole
block. The requantizer is large because its 24 x 16 product is exact, and the
unpackers because every enabled register bit keeps a hold multiplexer where
no clock gate is used.

SLVT instances are 7,536 of 63,877 (11.8%), against the specification's limit
of 32%.
