Sokolovite-SCE specification
============================

The SCE is a convolution engine for INT8 layers in which both the activations
and the weights are sparse. Activations and weights arrive as chunks of 32
channels, each an occupancy mask followed by the nonzero values, and only the
pairs whose mask bits are both set are multiplied. ``LANES`` lanes (8 in the
implemented configuration) each compute one output channel and retire two
matched pairs a cycle, so the engine peaks at 16 matched multiply-accumulates
(MACs) a cycle at 1.0 GHz. The block is implemented flat on ASAP7 with 17
fakeram macros and 65,077 standard cells at synthesis.

Ports, registers, stream beats and the outcome of each conflict seen at the
ports are given in Sokolovite-SCE interface. Port budgets, pins and hand-off
views are given in Sokolovite-SCE integration.


Data formats
------------

Chunks
~~~~~~

A chunk holds the 32 channels of one pixel. Bit i of its 32-bit mask is set
when channel i is present, and the present values follow as signed INT8 (two's
complement) in rising channel order. ``N`` is the number of set mask bits.
A present value is normally nonzero. A present zero is legal and is processed
like any other value, so it counts as a match.

The mask is the binary mask of AccelTran: A Sparsity-Aware Accelerator for
Dynamic Inference with Transformers, Section III-B6, with the opposite
polarity. There a set bit marks a pruned (zero) element. Here a set bit marks a
present value, because the lanes AND the activation and weight masks to find
the matched pairs.

A chunk is carried in one, two or three 128-bit beats, with the mask and values
0 to 11 in the first beat (Sokolovite-SCE interface, Beat layout). A chunk
takes one beat when ``N <= 12``, two when ``N <= 28`` and three otherwise.

Weight chunks
~~~~~~~~~~~~~

Weights are pruned to at most eight present values in each chunk, in the N:M
manner of An Efficient Hardware Accelerator for Sparse Transformer Neural
Networks (the STA paper), so a legal weight chunk fits one beat and one 64-bit
memory word. Weight chunks are framed by the same beat rule as activations,
counted from the full mask. A chunk with more than eight set bits therefore
keeps the stream aligned. Such a chunk keeps its lowest eight set mask bits and
values 0 to 7, the remaining bits and values are dropped, and WGT_OVERFLOW is
set.

Output chunks
~~~~~~~~~~~~~

An output chunk holds the 32 requantized results of one output pixel. Mask bit
``ch`` is set when the result of channel ``ch`` is nonzero, so the engine never
sends a present zero. The values are packed in channel order and framed by the
same beat rule. Bytes past the last value of a chunk are sent as zero.


Layer and job
-------------

Layer fields
~~~~~~~~~~~~

A job computes one layer. Its fields are held in the layer registers and copied
into the core at the start.

=============  ==========================================================
Field          Meaning
=============  ==========================================================
IN_WIDTH       pixels per input row, padding included
IN_CHUNKS      32-channel chunks per input pixel
KERNEL (K)     kernel height and width, 1, 3, 5 or 7
STRIDE (S)     1 or 2
OUT_ROWS       output rows of the job
SCALE          requantizer scale, unsigned 16 bits
SHIFT          requantizer right shift, 0 to 31
THRESHOLD      pruning threshold, unsigned 7 bits
=============  ==========================================================

The core derives the following values.

================  =====================================  ==================================
Value             Definition                             Meaning
================  =====================================  ==================================
OUT_WIDTH         ``floor((IN_WIDTH - K) / S) + 1``      output pixels a row
IN_ROWS           ``(OUT_ROWS - 1) * S + K``             input rows of the job
STEPS             ``K * K * IN_CHUNKS``                  steps a pass
P                 ``ceil(32 / LANES)``                   passes an output pixel
WCHUNKS           ``P * STEPS``                          weight chunks a lane
SLOTS             ``K + S``                              row slots of the activation memory
REQ_SLOTS         ``ceil(LANES / 2)``                    lanes each requantizer serves
================  =====================================  ==================================

Legal layers
~~~~~~~~~~~~

The control side checks the layer when a start is written and refuses an
illegal one (START_REFUSED and CONFIG_ERROR). A layer is legal when all of the
following hold:

* K is 1, 3, 5 or 7, and S is 1 or 2.
* ``IN_CHUNKS >= 1``, ``IN_WIDTH >= K`` and ``OUT_ROWS >= 1``.
* ``SLOTS * IN_WIDTH * IN_CHUNKS <= 256`` (the activation row buffer).
* ``WCHUNKS <= 256`` (the weight memory).

There is no partial-sum path, because every output is requantized, so a job
must hold all its weights at once. The weight memory limit therefore bounds the
kernel and input depth of a layer. P is 4 for each legal ``LANES``, so the
bound is the same for all three.

=====  ===  =========  ============  =========  ======  ======================  ===================================
LANES  P    REQ_SLOTS  Weight value  Weight     Macros  ``K * K * IN_CHUNKS``   Legal kernels (largest IN_CHUNKS)
                       macros        mask               at most
                                     macros
=====  ===  =========  ============  =========  ======  ======================  ===================================
8      4    4          8             2          17      64                      1x1 (64), 3x3 (7), 5x5 (2), 7x7 (1)
9      4    5          9             3          19      64                      as for 8
10     4    5          10            3          20      64                      as for 8
=====  ===  =========  ============  =========  ======  ======================  ===================================

At 3x3 the weight bound allows 7 chunks (224 input channels). The row buffer
bounds the input row as follows.

===  ==================================  ==================================
K    Largest ``IN_WIDTH * IN_CHUNKS``,   Largest ``IN_WIDTH * IN_CHUNKS``,
     S = 1                               S = 2
===  ==================================  ==================================
1    128                                 85
3    64                                  51
5    42                                  36
7    32                                  28
===  ==================================  ==================================

Job order
~~~~~~~~~

1. Start. Writing 1 to CONTROL.START sends the start to the core through the
   start crossing. The core copies the layer registers and derives the values
   above over a few cycles.
2. Weights. The weight phase follows, and only in it can ``s_wgt_tready`` be
   high. Each job loads its weights. Weight chunks arrive index outer and
   lane inner: for ``w`` from 0 to ``WCHUNKS - 1``, for lane ``l`` from 0 to
   ``LANES - 1``. For pass ``p``, kernel tap ``(ky, kx)`` and input chunk
   ``c`` the weight index is ``w = ((p * K + ky) * K + kx) * IN_CHUNKS + c``. Lane
   ``l`` in pass ``p`` computes output channel ``p * LANES + l``. At 9 and 10
   lanes the channels from 32 up are computed and discarded, but their weight
   chunks are still sent (empty masks are best, because they cost no
   cycles). The phase ends when ``WCHUNKS * LANES`` chunks have been taken.
3. Activations. Input rows are accepted from the start onwards, during the
   weight phase too. The job takes IN_ROWS rows, each of IN_WIDTH pixels, with
   the pixel outer and the chunk inner. Rows arrive already padded, so a padded
   position is a chunk with an empty mask.
4. Compute. For output row ``o``, for pixel ``x`` from 0 to ``OUT_WIDTH - 1``,
   for pass ``p`` from 0 to ``P - 1``, for ``ky``, for ``kx``, for ``c``: one
   step. The step reads activation chunk ``c`` of pixel ``x * S + kx`` of input
   row ``o * S + ky``, and weight chunk ``w`` of each lane.
5. Output. One output chunk leaves for each output pixel, in row and pixel
   order. ``m_out_tlast`` marks the last beat of each output row.
6. Done. The job is done when the last beat of its last output chunk has been
   accepted on ``m_out``. DONE is then set on the control side.

Row slots
~~~~~~~~~

The activation memory is a circular buffer of SLOTS row slots. Input row ``r``
is stored in slot ``r mod SLOTS``, and chunk ``c`` of pixel ``x`` is at chunk
address ``slot * IN_WIDTH * IN_CHUNKS + x * IN_CHUNKS + c``.

A row scoreboard in the sequencer keeps writes and reads apart:

* Output row ``o`` is started only when input rows 0 to ``o * S + K - 1`` are
  completely written.
* Input row ``r`` is written only when ``r < o_cur * S + SLOTS``, where
  ``o_cur`` is the output row being computed. ``o_cur`` advances once the last
  step of its row has been launched.

Rows for the next output row can thus be written while the K rows of the
current one are read. At the start ``o_cur`` is 0, so the first SLOTS rows can
be accepted during the weight phase.


Arithmetic
----------

The arithmetic is bit exact, and the reference model follows it.

Matching and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane starts a pass with ``acc = 0``. For each step in loop order the
lane forms ``match = amask & wmask``, with the weight mask taken after the
over-eight rule. The set bits of ``match`` are taken in ascending position, two
at a time (``p0 < p1``), and the last pair of a step may hold ``p0`` only. For
each pair::

    a(p) = act_values[popcount(amask & ((1 << p) - 1))]
    w(p) = wgt_values[popcount(wmask & ((1 << p) - 1))]
    acc  = sat24(acc + a(p0) * w(p0) + a(p1) * w(p1))

The products are signed 8 by 8 bits. The sum is formed at full width and then
clipped to ``[-2^23, 2^23 - 1]``. A clip sets ACC_SATURATED. Because the clip
is applied after each pair, the result depends on this order.

Requantization
~~~~~~~~~~~~~~

At the end of a pass each lane's ``acc`` is requantized::

    prod = acc * SCALE                                   (signed 24 x unsigned 16, exact)
    r    = SHIFT == 0 ? prod : (prod + (1 << (SHIFT - 1))) >>> SHIFT
    y    = clamp(r, -128, 127)
    y    = max(y, 0)
    y    = y < THRESHOLD ? 0 : y

The shift is arithmetic and the rounding is half up. After the clamp the result
passes through ReLU and is then zeroed when its magnitude is below THRESHOLD,
as DynaTran prunes in AccelTran: A Sparsity-Aware Accelerator for Dynamic
Inference with Transformers, Section III-A. A THRESHOLD of 0 or 1 prunes
nothing. Output values therefore lie in 0 to 127.

The result of output channel ``ch`` is the ``y`` of pass ``ch / LANES``, lane
``ch % LANES``.


Pipeline
--------

One step
~~~~~~~~

A step reads the masks and values of one activation chunk and of each
lane's weight chunk in the same cycle. The match count of a lane is the
population count of its match mask. Cycles are counted from the read.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
0      Address and enable registers drive all mask and value macros
1      Macro outputs are captured in registers next to the macros, and
       each weight chunk is marked if it holds at least 7 or exactly 8
       values
2      Match masks (a per-lane AND), the test whether any lane has at least
       7 matches, the step interval, the byte sums of the activation mask's
       prefix counts, and the broadcast register stage toward the lanes
3      The chunk lands in the next-chunk registers: the lanes' match masks,
       weight masks and weight values, and the activation prefix counts and
       values, held once for all lanes
4      The match mask moves from next to current at the end of this cycle,
       the step boundary B
5      Pick-and-clear finds and clears the two lowest set match bits (a
       one-cycle loop on the 32-bit current mask)
6      Activation and weight indices are selected from the prefix counts,
       which are current from B + 1
7      Byte gathers, 32:1 for the activation and 8:1 for the weight, from the
       values, which are current from B + 2
8      First multiply of the step
9      Accumulate with saturation
=====  ==================================================================

Mask read to first multiply is exactly 8 cycles. The current registers are
staged (mask at B, prefix counts at B + 1, values at B + 2) because the index
and gather stages of a step's last pairs run after the next step's mask has
become current. Each lane forms the prefix counts of its weight mask on the
way into its current register at B + 1.

A weight chunk holds at most 8 values, so a lane can have 7 or more matches
only when its weight chunk holds at least 7 values and at most one of its
weight bits lacks an activation bit. The cycle-2 test uses that form, because
a full population count of eight match masks does not fit the cycle together
with the launch decision.

Step interval
~~~~~~~~~~~~~

Let ``m`` be the largest match count over the lanes in a step (at most 8). The
step interval is::

    I = max(3, ceil(m / 2))             when STEPS > 1
    I = max(REQ_SLOTS, 3, ceil(m / 2))  when STEPS == 1

Each step is launched exactly I cycles after the previous one when the next
step is available, and never earlier. I is 3 or 4 in a pass of more than
one step, and is decided in cycle 2 from whether any lane has at least 7
matches. Steps of 3 and 4 cycles therefore follow each other without a gap.
A step with no matches still takes 3 cycles.

The rate with every lane at ``m`` matches, at 8 lanes:

===  ====================  ===  ====================  =====================
m    Pair cycles needed    I    Cycles with a pair    Matched MACs a cycle
===  ====================  ===  ====================  =====================
0    0                     3    none                  0
1    1                     3    one third             2.7
2    1                     3    one third             5.3
3    2                     3    two thirds            8.0
4    2                     3    two thirds            10.7
5    3                     3    all                   13.3
6    3                     3    all                   16.0
7    4                     4    all                   14.0
8    4                     4    all                   16.0
===  ====================  ===  ====================  =====================

The matched MACs a cycle are ``LANES * m / I``. The engine must reach at least
15.5 matched MACs a cycle (MATCHED_MACS over MAC_CYCLES) on the workload in
which each lane has 8 matches in each step. At 9 and 10 lanes the useful rate
stays at most 16 because the extra lanes compute discarded channels in the
last pass.

Pass ends and requantizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the last cycle of the last step of a pass a close marker enters the pick
stage and travels with the pipeline. At the accumulate stage each lane copies
its final ``acc``, including that cycle's pair, into its holding register and
restarts from 0.

Two requantizers serve the lanes. Requantizer ``g`` takes lanes ``g *
REQ_SLOTS`` to ``g * REQ_SLOTS + REQ_SLOTS - 1``, one lane a cycle, starting in
the cycle after the holding registers are written. Pass ends must therefore be
at least REQ_SLOTS cycles apart. A pass of more than one step lasts at least 6
cycles, so only a single-step pass (a 1x1 kernel over one input chunk) needs the
longer interval above. Such layers produce 8 results every 4 cycles at 8 lanes.

Output and backpressure
~~~~~~~~~~~~~~~~~~~~~~~

The packer collects the P passes of a pixel and writes the chunk into the
output FIFO: the value memory (256 words of 8 bytes) and the mask memory (256
masks). Each chunk starts on a new word and takes ``ceil(N / 8)`` words. The
sequencer starts a pixel only after reserving room for a whole chunk (4 words
and one mask), so at most 64 chunks are stored or reserved. A chunk frees its
room when its last beat leaves. Backpressure on ``m_out`` therefore stops the
steps at a pixel boundary, and no result is lost.

Counters and assertions
~~~~~~~~~~~~~~~~~~~~~~~

The core counts the job's cycles, matched MACs, stall cycles and MAC cycles
(defined in Sokolovite-SCE interface, Counters). A matched MAC is one valid
product leaving the multiply stage, in all lanes and passes, discarded
channels included.

The RTL carries these assertions:

* In ``sce_fetch``, the step boundary comes exactly 4 cycles after the read of
  its chunk, and steps are never launched closer than 3 cycles.
* In ``sce_lane``, the first multiply of a chunk with a nonzero match mask
  comes exactly 4 cycles after the step boundary, so mask read to first
  multiply is 8 cycles.
* In ``sce_lane``, holding register writes are at least REQ_SLOTS cycles
  apart, so a holding register is never written again before both
  requantizers have read it.
* In ``sce_lane``, a new match mask never becomes current while the previous
  one still has set bits.


Architecture
------------

Memories
~~~~~~~~

All macros are single-port fakerams of the kit, each behind an ``sce_sram_*``
wrapper. They have no bit write enable, and read data is valid only in the
cycle after the read, so each read is captured into a register in the next
cycle. A read has priority over a write to the same macro.

=====================  ===================  =====  ==========================================  =====================================
Memory                 Macro                Count  Instance                                    Contents
=====================  ===================  =====  ==========================================  =====================================
Activation values      ``fakeram_256x64``   4      ``u_fetch/g_act_value[i].u_act_value``      256 chunks of 32 bytes, bytes
                                                                                               ``8i`` to ``8i + 7`` in macro i
Activation masks       ``fakeram7_256x32``  1      ``u_fetch/u_act_mask``                      mask of each stored chunk
Weight values          ``fakeram_256x64``   8      ``u_fetch/g_wgt_value[l].u_wgt_value``      one a lane, 256 chunks of 8 bytes
Weight masks           ``fakeram_256x128``  2      ``u_fetch/g_wgt_mask[g].u_wgt_mask``        lane ``4g + j`` in bits ``[32j +: 32]``
Output values          ``fakeram_256x64``   1      ``u_out_pack/u_out_value``                  packed output values, 8 bytes a word
Output masks           ``fakeram7_256x32``  1      ``u_out_pack/u_out_mask``                   one mask for each stored output chunk
=====================  ===================  =====  ==========================================  =====================================

Each macro instance is ``u_macro`` inside its wrapper. The weight unpacker
writes a lane's value word for each chunk and a mask word when the last lane
of its group of four (or the last lane) arrives, which is why the weights come
lane inner.

Units
~~~~~

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``sce_lane`` x LANES   next and current registers, pick-and-clear, gathers, two
                       8x8 multipliers, saturating 24-bit accumulator, holding
                       register
``sce_fetch``          memory reads and writes, match counts, step interval,
                       broadcast registers, common activation registers
``sce_sequencer``      job loops, row scoreboard, addresses, pass and pixel
                       boundaries, counters
``sce_act_unpack``     activation beats to chunks, row slot writes
``sce_wgt_unpack``     weight beats to lane words and mask words
``sce_requant`` x 2    scale, round, shift, clamp, ReLU, threshold
``sce_out_pack``       output masks, byte packing, output FIFO, output beats
``sce_cfg``            control port, registers, interrupt, crossings
wrappers               ``sce_sram_*``, ``sce_clock_gate``, ``sce_sync``,
                       ``sce_reset_sync``
=====================  ==========================================================

The block is planned at 65,077 standard cells, the count of its flat synthesis
at ``LANES = 8`` (``make flow-yosys``, 65,094 cells with the 17 macros in
``synth_stat.txt`` of the flow's reports) on the RTL and settings of commit
cbf053b. Since the multipliers are built as Booth trees (``SYNTH_ARGS`` in
``flow/config.mk``), flat synthesis gives 64,188 standard cells (64,205 with
the macros, run r13). The first plan estimated the units
at 47,200 cells and the block at about 48,000, the requirement's figure. Those
estimates were low, and the function was neither padded nor cut to meet them.

The split by unit comes from a hierarchical synthesis that keeps every module
(``make flow-cells NUM_CORES=4``, which writes ``cells_by_unit.rpt`` to the
flow's reports). It optimizes less across module boundaries, so its total is
8% above the flat count. Both runs were made on the RTL and synthesis settings
of commit cbf053b, which run r07 implements:

.. code-block:: text

   unit                   instances  estimate  measured   ratio
   lanes                          8     28800     40211    1.40
   fetch                          1      5000      7515    1.50
   sequencer                      1      2000      3231    1.62
   activation unpacker            1      1800      3269    1.82
   weight unpacker                1      1000      2884    2.88
   requantizers                   2      3200      7563    2.36
   output packer                  1      3000      3039    1.01
   control                        1      2000      2175    1.09
   wrappers                     141       400       204    0.51
   top level                      1         0        24       -
   total                                47200     70115    1.49
   flat synthesis, standard cells: 65077

A lane holds about 5,030 cells against the 3,600 estimated, for its two 32:1
byte gathers, two 32:1 index selects and two multipliers. The requantizer's
24 x 16 product is exact, and the unpackers keep a hold multiplexer on each
enabled register bit that no clock gate covers.

``LANES`` was set at the first synthesis (run r01) to the value among 8, 9 and
10 that brings the synthesized count nearest to 48,000. Each further lane adds
its cells and its weight value macro, and the ninth lane also adds a third
weight mask macro, so 8 lanes are nearest. Fewer than 8 lanes are not legal,
because 6 and 7 lanes need 6 and 5 passes and cannot reach 16 matched MACs a
cycle. ``LANES`` can be read in the ID register because the weight stream
order depends on it.

The floorplan below is for 8 lanes. A change to 9 or 10 lanes adds macros to
the north row, which then no longer fits the outline, so the floorplan is
derived again.


Clocks, resets and test
-----------------------

Clocks
~~~~~~

==========  ============================  =====================================
Clock       Functional mode               Shift mode
==========  ============================  =====================================
core_clk    1.0 ns                        10 ns
cfg_clk     10 ns, asynchronous to core   10 ns
==========  ============================  =====================================

Setup uncertainty is 30 ps on core_clk and 300 ps on cfg_clk, and hold
uncertainty is 8 ps on both.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each domain has an
``sce_reset_sync`` that asserts asynchronously and releases after two clock
edges. Every other flip-flop with a reset uses it synchronously, because the
ASAP7 scan flip-flops have no asynchronous reset. ``s_act_tready``, ``s_wgt_tready``
and ``m_out_tvalid`` are ANDed with the core synchronizer's output, and
``cfg_ack`` and ``cfg_irq`` with the cfg one, so they fall as soon as the reset
is asserted rather than at the next edge.

A core reset alone abandons the job. The memories' contents become undefined,
the stream handshakes go low, and the core's counters and per-job errors are
cleared. The control registers keep their values. A flag in the cfg domain is
set asynchronously by ``core_rst_n`` and released on ``cfg_clk``, so even a
pulse shorter than a ``cfg_clk`` period is seen. The flag changes between
``cfg_clk`` edges, and control flip-flops that sampled it directly could each
take a different edge for its arrival. The control logic therefore reads it
only through a two-stage ``sce_sync``, and sees it two ``cfg_clk`` edges after
it is set and after it is released. While the control logic sees the flag,
CORE_RESET is set in each cycle, CORE_IN_RESET reads 1, BUSY is cleared, a
pending start or counter read is aborted, starts are refused and events from
the core are ignored.

A start accepted in the two cycles before the flag arrives is aborted with the
others. A short core reset can end before the request of such a start reaches
the core, so after its own reset the core takes a request only once it has
seen the flag set and then released, with the request low. This needs a
``cfg_clk`` period of more than two ``core_clk`` periods.

A producer cannot withdraw a beat once its ``tvalid`` is high, so a core reset
in mid-traffic can leave beats of the abandoned job waiting on both inputs,
such as the second beat of an activation chunk. The core frames chunks by
counting beats, and would take such a beat as the start of the next job's
first chunk. Software therefore sets CONTROL.FLUSH after the reset, which makes
both inputs accept and drop every beat while no job is active, lets the
producers finish the beats they hold, and clears FLUSH before the next start.
The rules are given in Sokolovite-SCE interface, Flush.

A beat offered before the clearing of FLUSH has reached the stream ports, for
example in the cycle in which the write that clears it is taken, is still
dropped like the beats of the abandoned job, because the core cannot tell it
from them. The change reaches the ports within four ``core_clk`` cycles of
that write's ``cfg_clk`` edge, so the producers of the next job offer no beat
before ``cfg_ack`` of the write has been seen, and every beat offered after it
waits for the next job.

A cfg reset alone returns the control registers to their reset values and holds
``cfg_ack`` and ``cfg_irq`` low. A running job finishes with its copied
configuration, and its done reaches the control side after the reset ends. A
start written after the reset is accepted (BUSY reads 1) and waits in the start
crossing until that done has been handed over. The running job's copied
configuration is therefore never replaced under it, and the new layer
registers are copied only when the waiting job starts.

With ``test_mode`` at 1 the reset pins act on the flip-flops without the
synchronizers, and the control logic reads ``core_rst_n`` at the pin rather
than through the flag. The control side then sees a core reset only at a
``cfg_clk`` edge inside it. A core reset pulse that spans no ``cfg_clk`` edge
resets the core and abandons a running job, but CORE_RESET is not set, BUSY
keeps its value and no DONE follows, also when the pulse covers the edge at
which the job's done is raised. Because the core has not seen the flag set and
released, it takes no start until a core reset that spans a ``cfg_clk`` edge.
A start written in between is accepted (BUSY reads 1) and never runs. A core
reset in test mode must therefore span a ``cfg_clk`` edge.

The outcome at each port, and in the first cycle after each reset, is given in
Sokolovite-SCE interface, Resets.

Crossings
~~~~~~~~~

Single-bit crossings go through ``sce_sync`` (two flip-flops). Multi-bit
data crosses only as held data qualified by a synchronized request, and there
is no logic between the domains.

=====================  ============  =================================================================
Crossing               Direction     Scheme
=====================  ============  =================================================================
Start                  cfg to core   4-phase request and acknowledge. The layer registers are held while
                                     the request is up and copied into core registers that have no
                                     reset. After its own reset the core takes a request only once it
                                     has seen the core reset flag set and released on the control side
                                     and the request low after that. It holds a request while a job
                                     runs and until the job's done has been handed over.
Done                   core to cfg   4-phase. The core's request stays up until acknowledged, so a done
                                     is not lost across a cfg reset.
Counter read           both ways     4-phase. The core captures all four counters into snapshot
                                     registers (no reset) on the request.
Errors                 core to cfg   A toggle per kind, which the core flips when the kind first
                                     appears in a job. The control side sets its sticky bit on any
                                     change of the synchronized toggle. A toggle changes at most once a
                                     job and holds until a later job, which can start only after the
                                     control side has taken this job's done, so no change is missed at
                                     any clock ratio. During a cfg reset the change detector follows
                                     the toggle, so an error that has crossed by the release is not
                                     reported (Sokolovite-SCE interface, Resets). A core reset clears
                                     the toggles within a ``core_clk`` cycle; the core reset flag, set
                                     at once by the pin, clears the toggles' synchronizers and the
                                     detector's previous value asynchronously and holds them clear
                                     until its release, so the reset's change of a toggle is never
                                     taken for an error, at whichever cfg_clk edge the flag's
                                     synchronizer resolves.
Core reset flag        pin to cfg    ``sce_reset_sync`` on ``cfg_clk`` driven by the raw ``core_rst_n``,
                                     read by the control logic only through an ``sce_sync`` on
                                     ``cfg_clk``, and used unsynchronized only as the error
                                     crossing's asynchronous clear. In test mode the control logic
                                     reads the pin.
Flag release           cfg to core   The synchronized flag, for the start's check above.
Flush                  cfg to core   CONTROL.FLUSH. The core drops beats from a register that is set
                                     only while no job runs and no start request is seen.
=====================  ============  =================================================================

All crossing paths, and the paths from the reset pins to their synchronizers,
are bounded by a maximum delay of 1.0 ns, without a hold check.

Clock gates
~~~~~~~~~~~

``sce_clock_gate`` is a latch-based gate (the enable is latched while the clock
is low, ORed with the test enable), mapped by the flow to
``ICGx1_ASAP7_75t_R`` and copied and resized at the clock tree (Clock
distribution). Gates cover each lane's datapath registers, the
fetch's capture and common activation registers, the requantizers' arithmetic
registers, and the packer's assembly and beat registers. Control and valid
bits stay on the free clock. The test enable of the gates is ``scan_en``, so
the gated registers shift.

Scan
~~~~

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold the ``core_clk`` flip-flops, balanced in length, and chain 15 holds the
``cfg_clk`` flip-flops. No chain crosses a domain, so no lockup latch is needed.
The flow swaps the flip-flops to their scan twins (``DFFHQN`` to ``SDFH``) after
the floorplan and stitches the chains after the clock tree. The six
asynchronous-reset flip-flops of the three reset synchronizers and the twelve
of the error crossing (four synchronizers of two stages and the change
detector's four previous values, which the core reset flag clears) have no
scan twin and stay off the chains, and no chain ends on a synchronizer's first
stage. In the RTL ``scan_out`` is tied low.

With ``test_mode`` at 1 the reset synchronizers are bypassed by the reset pins.
Shift is the only timed test mode. In functional mode ``scan_en`` and
``test_mode`` are held at 0.


Floorplan
---------

Outline
~~~~~~~

The plan sized the outline for 54% starting utilization, 1.5:1 wider than
tall, from the estimate below.

=========================  =============  ==============================================
Item                       Figure         Derivation
=========================  =============  ==============================================
Standard cells             6,480 um2      48,000 cells at about 0.135 um2, first plan
``fakeram_256x64``         702.2 um2      16.72 x 42.0 um, 13 of them
``fakeram7_256x32``        351.1 um2      8.36 x 42.0 um, 2 of them
``fakeram_256x128``        1,404.5 um2    16.72 x 84.0 um, 2 of them
Macros                     12,640 um2     sum of the above
Core                       35,410 um2     (cells + macros) / 0.54
Core outline               230.5 x 153.6  width = sqrt(1.5 x area)
Keep-out                   46.1 x 46.1    20% of the width by 30% of the height, 6% of
                                          the core, south-east corner
Rows outside macros and    20,640 um2     holds the cells at about 31% density
keep-out
=========================  =============  ==============================================

The outline was derived once, from the netlist of the frozen RTL (run r07),
and is fixed in the flow settings (``SCE_CORE_WIDTH`` and
``SCE_CORE_HEIGHT``), so that a later netlist change moves the utilization and
never the outline.

=========================  ======================  ==========================================
Item                       Figure                  Derivation
=========================  ======================  ==========================================
Standard cells             8,666 um2               synthesized netlist, flip-flops at the
                                                   size of their scan twins
Macros                     12,640 um2              as above
Core area at 54%           39,455 um2              (cells + macros) / 0.54
Width at 1.5:1             243.324 um              sqrt(1.5 x area), in whole 0.054 um sites
Height                     163.080 um              area / width is 162.15 um, raised to 604
                                                   rows of 0.270 um so that the north row
                                                   ends within one row of the top edge
Core                       243.324 x 163.080 um    39,681 um2, 53.7% at the floorplan
Die                        247.644 x 167.400 um    2.16 um margin on each side (the first
                                                   origin on both the row and the M4 grid),
                                                   41,456 um2
=========================  ======================  ==========================================

The die area is the specification's outline goal (at most 41,460 um2). A scan
flip-flop is 0.3645 um2 against 0.2916 um2, so 1,000 flip-flops add 73 um2 of
cells, or 0.2 points of utilization.

The keep-out is reserved for the NPU's process monitor. It holds no cells,
macros, rows or power straps, and only M6 and M7 may cross it.

Macro rows
~~~~~~~~~~

Macros are placed in R0 or MY only, on the placement grid, flush with the core
edge or a neighbour. Their pins, all on the left edge on M4, face a channel of
at least 8 um or the logic. A facing pair is an MY macro and an R0 macro with
their pin edges across an 8 um channel, 41.44 um wide for two 16.72 um macros.
Macros whose pinless edges meet are placed back to back.

::

    y (um)
    153.6 +-------+---------------------------------------------+-------------+
          |       |  W0 >< W1 | W2 >< W3 | W4 >< W5 | W6 >< W7  |  Wm0 >< Wm1 |
    111.6 |       +---------------------------------------------+             |
          | west  |  lanes 0 to 7, each under its weight value  |  84 um tall |
          | strip |  macro                                      |             |
     69.6 |       |                                             +-------------+
          |       |  broadcast registers, fetch, sequencer, requantizers      |
     46.1 |       |                                               +-----------+
     42.0 |       +------------------------------------+          |           |
          |       | Ov >< Om | A0 >< A1 | A2 >< A3 | Am| control  | keep-out  |
      0.0 +-------+------------------------------------+----------+-----------+
          0     23.3                                 147.6      184.4       230.5  x (um)

* North row: the eight weight value macros (W0 to W7) in four facing pairs, one
  over each lane, and the two weight mask macros (Wm0, Wm1) as a fifth pair at
  the east end, 84 um tall, above the keep-out. The row needs 5 x 41.44 = 207.2
  um.
* West strip: no macros. It holds the stream ports' port registers and takes
  the width that the north row leaves, 23.3 um, which must stay at least 16 um.
  The core is therefore at least 223.2 um wide, which binds only below about
  39,000 cells.
* South row: the output value and mask macros (Ov, Om) as a pair, then the
  activation value macros (A0 to A3) in two pairs, and the activation mask
  macro (Am, MY) facing the control logic, 124.3 um in all. The control logic
  and the crossings sit between Am and the keep-out.
* Middle: the lanes under their weight macros, the broadcast registers, the
  fetch, the sequencer and the requantizers.

Macros have 2 um halos, so an 8 um channel keeps 4 um of rows. A facing pair of
``fakeram_256x64`` puts 128 capture flip-flops (47 um2) and about 450 hold
buffers (32 um2) into 168 um2 of rows, about 50% before clock buffers and
gates. Hold buffers may therefore also be placed upstream of a channel.

Pins
~~~~

The streams and ``core_clk`` use the west edge (264 pins, about 0.58 um apart),
with the activation stream in the lower half, the output stream in the upper
half and ``core_clk`` and ``core_rst_n`` between them at mid-height. The weight
stream uses the north edge (131 pins, about 1.7 um apart). The control port,
``cfg_clk``, ``cfg_rst_n`` and the test ports use the south edge (120 pins),
and no pin lies within the keep-out's span. Buses are in bit order. The pin
layers are given in Sokolovite-SCE integration, Pins and keep-out.

Power grid
~~~~~~~~~~

The rails follow the rows on M1 and M2. Straps run on M5 and M6 over the whole
core, macros included, to reach the macros' M4 supply pins, and on M7, M8 and
M9 above them. The supply pins (VDD and VSS) are the M9 straps. No rail or strap
enters the keep-out. Signals route on M2 to M7.

======  ==========  ========  =======  ==============
Layer   Direction   Width     Pitch    Joined to
======  ==========  ========  =======  ==============
M1, M2  rails       0.018 um  0.54 um  each other, M5
M5      vertical    0.12 um   5.4 um   M6
M6      horizontal  0.288 um  5.4 um   M7
M7      vertical    0.544 um  10.8 um  M8
M8      horizontal  1.6 um    20 um    M9
M9      vertical    1.6 um    20 um    supply pins
======  ==========  ========  =======  ==============

A pitch is that of a VDD and VSS pair. Each layer joins the one above it, so the current from the M9 pins reaches the
M5 straps through one via layer at a time. A stacked M5 to M8 via would land a
1.5 um tall M6 plate, beyond the 640 nm M6 width limit. The V6 and V8 arrays
are given cut pitches of 78 nm and 114 nm, because the default arrays place the
cuts closer than the kit's spacing rules allow.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at mid-height, 104 um from the centre of
its sinks, which lies over the lanes. The flow builds the distribution in
three parts (``flow/cts/clock_design.tcl``, ahead of the tree builder):

* A trunk of two ``BUFx16f`` root buffers on the straight line from the pin to
  that centre, at most 60 um apart.
* The clock gates, copied so that each copy drives at most 16 registers within
  24 um directly (about 20 fF with the wire), and placed at the centre of its
  registers. A copy drives no tree of its own and is sized by its load
  (``ICGx2``, ``ICGx3`` or ``ICGx4``, LVT). The 109 gates of the netlist become
  about 580.
* The tree builder's H-tree below the trunk, with ``BUFx4``, ``BUFx8`` and
  ``BUFx12`` (LVT), sink clustering by region and a non-default rule (double
  spacing) on the upper half of the levels. Its sinks are the gate copies and
  the ungated registers. It builds one tree for each group and balances the
  two, so a gate copy takes the place of a leaf buffer and no delay chain is
  needed.

``cfg_clk`` enters on the south edge and gets a small tree of its own, built
by the same script and never by the tree builder. Leaf buffers (``BUFx8``)
drive at most 16 registers within 25 um, and each level above takes at most
four buffers of the level below within 60 um where they lie that close, up to
a single root: ``BUFx12`` on the first level, ``BUFx16f`` on the levels above,
which drive the long wires between the groups of registers (``BUFx12`` on
every level up to r14). Every register sits at the same depth.

The macros' clock pins are taken off the clock net before the tree is built.
After it, each gets a ``BUFx12`` of its own beside it, on the parent net of the
nearest leaf of the ungated ``core_clk`` tree, so each macro is clocked with
the registers around it. Every buffered leaf net whose sinks span more than
40 um is split by a copy of its buffer that takes the farther half of them.
Both keep the clock-pin slew at TT under its 60 ps limit without adding a
level. The scan chains are then stitched leaf by leaf (Scan stitching), the
constraints are read again with the tree built, so that the port budgets
count from the tree's mean arrival, and slew, setup and hold are repaired at
SS and FF.

Clock wires are estimated with the mean OpenRCX capacitance of the clock nets
of run r09 (0.152 fF/um) and the OpenRCX resistance of its clock nets of at
least 40 um (28.4 ohm/um), which carry the wire delay of the insertion. The
builder also uses these figures to size its levels. The mean resistance of all
clock nets (56.6 ohm/um, vias included), which r09 used, is that of the short
leaf nets, and put the tree stage's insertion 59 ps above extraction.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The targets follow from the stage count and the stage delays of the tree as
built, measured after extraction on the closing run r09 by ``make
clock-stages`` (OpenRCX, SS and FF, every seventh ``core_clk`` sink and every
``cfg_clk`` sink traced back to its pin). The first derivation took its stage delays from the placement estimate,
whose clock wires ran 30 to 50 ps slow, and r09's extracted insertion fell
below it (run r09 in ``runs/``). Any level may take any delay of its cell's
range, so the sums bound every path of the same shape.

==============================  ==============  ==============  ==================================
Stage of a ``core_clk`` path    SS              FF              Basis
==============================  ==============  ==============  ==================================
pin and trunk, two ``BUFx16f``  92.6 ps         57.1 ps         pin net 57 um, trunk net 71 um
builder's ``BUFx16f`` level     22 to 27 ps     13 to 17 ps     two: the group's root and the
                                                                builder's root
builder's ``BUFx12`` level      30 to 48 ps     18 to 30 ps     four above an ungated leaf, two
                                                                above a gate copy
builder's ``BUFx8`` level       38 to 70 ps     22 to 49 ps     one, above a gate copy
leaf ``BUFx8``                  32 to 54 ps     19 to 39 ps     1 to 16 loads
gate copy (``ICGx2`` to x4)     20 to 45 ps     11 to 26 ps     1 to 16 loads
macro ``BUFx12``                40 to 60 ps     22 to 40 ps     in place of a leaf
sink wire                       0 to 7 ps       0 to 7 ps
insertion, gated register       255 to 365 ps   152 to 233 ps   sum of five levels and the copy
insertion, ungated register     289 to 406 ps   174 to 258 ps   sum of six levels and the leaf
==============================  ==============  ==============  ==================================

A gated register sits below five builder stages and its gate copy, an
ungated one below six builder stages and a leaf, the builder's balance
between the two groups. The skew is about two level delays, one for the
spread of a level's load and one for the macro buffers' heavier load, plus
the wire differences within a level.

The ``cfg_clk`` tree has four levels below its pin, measured after
extraction on r17's routed block by ``make clock-stages`` (all 143 clock pins
traced back to the pin). The root ``BUFx16f`` sits at the end of the pin's net
and takes, with it, 73.1 ps at SS and 39.5 ps at FF. The ``BUFx16f`` level
below it takes 37.6 to 47.0 ps (25.2 to 34.1 ps at FF), the ``BUFx12`` level
23.5 to 34.8 ps (14.3 to 20.3 ps), the ``BUFx8`` leaves 24.8 to 36.9 ps (14.8
to 22.7 ps) and the sink wires 0.1 to 1.9 ps (0.1 to 2.0 ps), so its insertion
lies between 159 and 194 ps at SS and between 94 and 119 ps at FF; r17 reads
160.6 to 186.7 ps and 94.5 to 110.6 ps. The limits below were derived on r09's
tree, whose upper levels were ``BUFx12`` (155 to 228 ps and 87 to 146 ps), and
hold the tree as built.

==========  ======  ===================  ==============
Clock       Corner  Insertion            Skew
==========  ======  ===================  ==============
core_clk    SS      250 to 410 ps        at most 100 ps
core_clk    FF      150 to 260 ps        at most 75 ps
cfg_clk     SS      150 to 230 ps        at most 60 ps
cfg_clk     FF      85 to 150 ps         at most 45 ps
==========  ======  ===================  ==============

The insertion limits are the sums above (for ``cfg_clk``, those of r09's
tree), widened outward to a multiple of 5 ps. The skew limits are those of the first derivation, which
r09 met at both views. The tree stage's estimate still lies above extraction,
by 22 ps at SS and 16 ps at FF on the mean ``core_clk`` insertion of r09's tree
with the figures above (24 and 17 ps on r10's, which was built with them), most
of it in the first trunk stage (10 ps).

Insertion is the clock arrival at the clock pins of the flip-flops and macros,
and skew is the latest less the earliest of them in one clock. ``make
own-checks`` measures both at the tree stage (placement estimate) and on the
extracted final block, against ``flow/cts/clock_targets.txt``, which holds this
table.

Scan stitching
~~~~~~~~~~~~~~

The chains are stitched once the clock tree is built, so that a shift path
mostly joins two registers of one clock leaf (a leaf buffer or a gate copy)
and sees only the skew within it. The leaves of each domain are ordered by
their centres along horizontal bands 16.2 um tall, alternately west to east
and east to west, the registers of each leaf along bands 5.4 um tall, and the
result is cut into chains of equal length. A synchronizer's second stage
always follows its first. Each
``scan_in`` and ``scan_out`` port has a ``BUFx4`` beside its pin. The chain
order is written to ``scan_chains.rpt`` in the flow's reports.


Budgets
-------

Timing
~~~~~~

Setup is judged at SS (0.63 V, 100 C), hold at SS and FF. Derates are 5% early
and late on cells and nets, and 10% on the macros, which have a typical view
only. A scan flip-flop takes about 80 ps from clock to output and needs about
50 ps of setup at SS (estimates). A macro takes 218 ps from clock to output
(240 ps derated) and needs 50 ps of setup and 50 ps of hold.

=================================  ==================================  =======================
Path                               Time left                           Logic and wire at
                                                                       5% derate
=================================  ==================================  =======================
register to register               1000 - 30 - 80 - 50 = 840 ps        800 ps
register to macro input            as register to register             800 ps
macro output to capture register   1000 - 30 - 240 - 50 = 680 ps       648 ps, to an adjacent
                                                                       register only
activation input to port register  1000 - 400 - 30 - 50 = 520 ps       495 ps
weight input to port register      1000 - 550 - 30 - 50 = 370 ps       352 ps
output register to output pin      1000 - 450 - 30 - 80 = 440 ps       419 ps
control port input                 10000 - 4000 - 300 - 50 = 5,650 ps  5,380 ps
control port output                10000 - 4000 - 300 - 80 = 5,620 ps  5,352 ps
crossings and reset pins           at most 1,000 ps                    no hold check
=================================  ==================================  =======================

The external delays are those of Sokolovite-SCE integration, Port timing.
Clock skew between launch and capture comes out of these figures, as does the
derate on the parts of the clock paths that are not common. At most 32% of the instances may be SLVT.

Hold buffers
~~~~~~~~~~~~

The 17 macros have 1,322 input pins besides their clocks. At FF a scan
flip-flop launches in about 35 ps, against 58 ps of macro hold and hold
uncertainty, so each pin needs 2 to 5 buffers (2,600 to 6,600 cells). About
3 a pin are budgeted: 4,000 cells and 300 um2 after placement, on top of the
cells at synthesis.

IR drop
~~~~~~~

The static drop is at most 3% of 0.70 V, 21 mV on each rail, fed at the M9
supply pins.

=================================================  ==========  ====================
Consumer                                           Power       Basis
=================================================  ==========  ====================
15 ``fakeram_256x64`` and ``fakeram7_256x32``      30 mW       2.0 mW each
2 ``fakeram_256x128``                              7 mW        3.5 mW each
logic                                              50 mW       estimate
macro clock power from the Liberty                 46 mW       2.7 mW each at 1 GHz
total for the drop analysis                        133 mW      190 mA a rail
=================================================  ==========  ====================

The sign-off adds the stated SRAM figures to the macros' own Liberty power,
which is the conservative reading. The grid must then show at most about
0.11 ohm of effective resistance from the M9 pins to the worst instance on
each rail.


RTL freeze
----------

The RTL was frozen as of commit f3609e6, and run r05 implements that RTL. Any
later RTL change needs a reason from a report, a review or a failing test, and
is recorded with that reason. Coverage of the RTL (90% of lines and branches)
is checked in CI together with the mutant draw.

Two changes have been made since, each for a failing case of the design review
(Sokolovite-SCE design review, rows 14 and 16): the stream flush
(CONTROL.FLUSH) and the synchronizer on the core reset flag, with the core's
wait for the flag's release. Run r07 (commit cbf053b) is the first to
implement them, and every run from r07 on includes them.


Test cases
----------

The reference model's case generator (``model/sce_cases.py``) writes each case
into ``tests/cases/<case>/``, and the testbench reads the files with
``$readmemh``. Lines starting with ``//`` are comments. ``job.hex`` holds one
32-bit word a line:

====  =====================================  ====  ===================================
Word  Contents                               Word  Contents
====  =====================================  ====  ===================================
0     LANES                                  9     activation beats
1     IN_WIDTH                               10    weight beats
2     IN_CHUNKS                              11    output beats
3     KERNEL                                 12    expected STATUS bits 8 to 11
4     STRIDE                                 13    expected MATCHED_MACS
5     OUT_ROWS                               14    expected steps launched
6     SCALE                                  15    expected minimum compute cycles
                                                   (sum of the step intervals)
7     SHIFT                                  16    reserved, 0
8     THRESHOLD
====  =====================================  ====  ===================================

``act.hex``, ``wgt.hex`` and ``out.hex`` hold one beat a line as 33 hex digits:
``tlast`` (0 or 1), then ``tdata[127:0]`` most significant digit first. A run
may play several cases in sequence, one job each.


Departures from the first architecture
--------------------------------------

These points differ from a first reading of the architecture as it was
reviewed (Sokolovite-SCE design review).

* A step lasts at least 3 cycles, not ``max(1, ceil(m / 2))``, because the next
  read is decided in cycle 2. A step whose busiest lane has at most 6 matches,
  or none, takes 3 cycles, and its rate is the one given in the table above. Only the test for
  7 or more matches changes the interval.
* The single-step pass rule stretches the only step of the pass to REQ_SLOTS
  cycles, which is 5 at 9 and 10 lanes.
* "Full rate" means that every pair slot is used. Steps with 5 or 7 matches in
  the busiest lane run at full rate but give 13.3 and 14 matched MACs a cycle.
* The pipeline has an accumulate stage in cycle 9 after the first multiply.
* ``LANES`` is 8, 9 or 10 only. The macro count is 17 at 8 lanes and grows at
  9 and 10.
* Activation rows are accepted from the start, during the weight phase too, up
  to the row scoreboard's limit.
* The output FIFO reserves 4 words for each chunk, so at most 64 chunks are
  stored or reserved whatever their size.
* A core error sets its STATUS bit at most once a job, because only a kind's
  first error in a job flips its toggle. A bit cleared during a job is not set
  again by a second error of the same kind in that job; the next job's first
  error of that kind sets it however soon after its start it comes. A core
  reset sets no error bit: the core reset flag clears the error crossing's
  control side as the pin falls.
* Reads of the core counters while the core is in reset answer 0.
* CONTROL.FLUSH drops the beats that producers still offer after a core reset
  (Sokolovite-SCE design review, row 14).
* The control logic reads the core reset flag through a synchronizer, and after
  its own reset the core waits for the flag's release before it takes a start
  (row 16).
* The core's request synchronizers have no reset (row 17), and a start written
  after a cfg reset waits in the crossing behind the running job (row 15).
