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
count nearest to 48,000. Each further lane adds a lane datapath (about 5,050
cells in the hierarchical count below), a weight value macro and
wider fetch and packer paths, so 9 and 10 lanes move the count further from
48,000. ``LANES`` therefore stays at 8. The planned unit sizes in the
specification are estimates.

The count by unit comes from a second, hierarchical synthesis that keeps
every module (``make flow-cells``, RTL of commit f3609e6, which differs from
f2f7330 only inside the lane and the requantizer). Hierarchical synthesis
optimizes less across module boundaries, so its total is 8% above the flat
netlist's.

.. code-block:: text

   unit                   instances  estimate  measured   ratio
   lanes                          8     28800     40386    1.40
   fetch                          1      5000      7377    1.48
   sequencer                      1      2000      3121    1.56
   activation unpacker            1      1800      3286    1.83
   weight unpacker                1      1000      2885    2.88
   requantizers                   2      3200      7341    2.29
   output packer                  1      3000      3039    1.01
   control                        1      2000      2140    1.07
   wrappers                     138       400       186    0.47
   top level                      1         0        24       -
   total                                47200     69785    1.48
   flat synthesis, standard cells: 64364

A lane is about 5,050 cells against 3,600 planned: two 32:1 byte gathers, two
32:1 index selects and two multipliers. The requantizer's 24 x 16 product is
exact, and the unpackers keep a hold multiplexer on every enabled register
bit where no clock gate is used. No logic was added or removed to move the
count.

SLVT instances are 7,536 of 63,877 (11.8%), against the specification's limit
of 32%.
