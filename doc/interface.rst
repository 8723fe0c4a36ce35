Sokolovite-SCE interface
========================

The SCE has three 128-bit AXI4-Stream ports on ``core_clk`` (activations and
weights in, results out) and a request and acknowledge register port on
``cfg_clk``. The two clocks are asynchronous. Every stream input is captured by
a port register at the pin, a two-entry FIFO whose ``tready`` is a registered
output. Every output is driven by a register, gated only by its domain's reset
as described under Resets.


Ports
-----

The ports are listed in the order of the module header of ``sce``.

==============  ====  =====  ========  ===============  ==================================================
Port            Dir   Width  Clock     Edge             Meaning
==============  ====  =====  ========  ===============  ==================================================
core_clk        in    1                west, middle     core clock
core_rst_n      in    1      async     west, middle     core reset, active low
s_act_tdata     in    128    core_clk  west, lower      activation beat
s_act_tvalid    in    1      core_clk  west, lower      activation beat valid
s_act_tready    out   1      core_clk  west, lower      activation beat accepted when high with tvalid
s_act_tlast     in    1      core_clk  west, lower      last beat of an input row
m_out_tdata     out   128    core_clk  west, upper      output beat
m_out_tvalid    out   1      core_clk  west, upper      output beat valid
m_out_tready    in    1      core_clk  west, upper      receiver ready
m_out_tlast     out   1      core_clk  west, upper      last beat of an output row
s_wgt_tdata     in    128    core_clk  north            weight beat
s_wgt_tvalid    in    1      core_clk  north            weight beat valid
s_wgt_tready    out   1      core_clk  north            weight beat accepted when high with tvalid
s_wgt_tlast     in    1      core_clk  north            last beat of the weight set
cfg_clk         in    1                south            control clock
cfg_rst_n       in    1      async     south            control reset, active low
cfg_req         in    1      cfg_clk   south            access request
cfg_we          in    1      cfg_clk   south            1 for a write, 0 for a read
cfg_addr        in    16     cfg_clk   south            byte address
cfg_wdata       in    32     cfg_clk   south            write data
cfg_ack         out   1      cfg_clk   south            access done, high for one cycle
cfg_rdata       out   32     cfg_clk   south            read data, valid with cfg_ack
cfg_irq         out   1      cfg_clk   south            interrupt, active high level
scan_en         in    1      static    south            scan shift enable, 0 in functional mode
test_mode       in    1      static    south            reset synchronizer bypass, 0 in functional mode
scan_in         in    16     shift     south            scan chain inputs, chain i on bit i
scan_out        out   16     shift     south            scan chain outputs, tied low in the RTL
==============  ====  =====  ========  ===============  ==================================================

Only ``tdata``, ``tvalid``, ``tready`` and ``tlast`` are used on the streams. A
beat moves at a rising ``core_clk`` edge at which ``tvalid`` and ``tready`` are
both high. The output stream keeps ``m_out_tdata`` and ``m_out_tlast`` stable
while ``m_out_tvalid`` is high until the beat moves, except that a core reset
drops ``m_out_tvalid`` without a transfer.


Streams
-------

Beat layout
~~~~~~~~~~~

A chunk is 32 channels of one pixel: a 32-bit mask, in which bit i set means
channel i is present, and the ``N`` present values as signed INT8 in rising
channel order. Byte k of a beat is ``tdata[8k+7:8k]``.

=====  ===========  =======================================================
Beat   Bytes        Contents
=====  ===========  =======================================================
0      0 to 3       mask, little endian (byte 0 is ``mask[7:0]``)
0      4 to 15      values 0 to 11
1      0 to 15      values 12 to 27
2      0 to 3       values 28 to 31
2      4 to 15      zero
=====  ===========  =======================================================

A chunk has one beat when ``N <= 12``, two when ``N <= 28`` and three otherwise.
Bytes past the last value are zero. The engine sends zeros there and ignores
them on its inputs. Every chunk starts on a new beat.

Framing
~~~~~~~

The engine counts beats from the masks and the layer registers, and the count
always governs. ``tlast`` is checked against the count. A ``tlast`` on any
other beat, or a missing one, sets the stream's frame error (ACT_FRAME or
WGT_FRAME) and changes nothing else.

============  =============================================  ===================================
Stream        Beats of a job                                  ``tlast`` on
============  =============================================  ===================================
s_act         chunks of IN_ROWS rows of IN_WIDTH pixels of    the last beat of each input row
              IN_CHUNKS chunks, pixel outer, chunk inner
s_wgt         ``WCHUNKS * LANES`` chunks, index outer, lane   the last beat of the weight set
              inner
m_out         one chunk for each of OUT_ROWS x OUT_WIDTH      the last beat of each output row
              output pixels, in row and pixel order
============  =============================================  ===================================

The derived values (IN_ROWS, OUT_WIDTH, WCHUNKS) and the weight order are
defined in Sokolovite-SCE specification, Layer and job. Weight chunks are
framed from their full mask. A weight chunk with more than eight set bits keeps
its lowest eight set bits and values 0 to 7, and WGT_OVERFLOW is set.

Acceptance windows
~~~~~~~~~~~~~~~~~~

``s_wgt_tready`` can be high only in the weight phase, which opens a few
``core_clk`` cycles after a start reaches the core and closes when the last
chunk of the weight set has been accepted.

``s_act_tready`` can be high only in the activation window, which also opens
after the start reaches the core and closes when the last beat of the last input
row has been accepted. Within it, the row scoreboard holds ``s_act_tready`` low
while the next row has no free slot.

No beat beyond a job's count is accepted on either input. A beat offered outside
its window waits and is taken as the first beat of the next job, unless FLUSH
drops it.

``m_out_tready`` may stay low for any time. The engine then stops its steps at
a pixel boundary once 64 output chunks are stored or reserved, and no result is
lost.

Flush
~~~~~

While CONTROL.FLUSH is 1, no job is active and no start request is in the core,
``s_act_tready`` and ``s_wgt_tready`` are high and every beat offered on either
input is accepted and dropped. Dropped beats are not framed, and their
``tlast`` sets no error. A job is active from the start's arrival in the core
until its last output beat has been accepted. FLUSH set during a job therefore
acts once the job has ended, and FLUSH set while a start waits acts once the
job of that start has ended.

A change of FLUSH reaches the stream ports within four ``core_clk`` cycles of
the ``cfg_clk`` edge at which it is written. A beat offered once ``cfg_ack`` of
the write that clears FLUSH has been seen is therefore kept for the next job.

After a core reset, software sets FLUSH, lets the producers finish the beats
that they still offer for the abandoned job, and clears FLUSH before it writes
the next start.


Control port
------------

Protocol
~~~~~~~~

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` and holds all four until it sees ``cfg_ack``.
2. The port raises ``cfg_ack`` for exactly one ``cfg_clk`` cycle. For a read,
   ``cfg_rdata`` holds the data in that cycle. ``cfg_rdata`` is 0 in every
   other cycle, and has no meaning in the acknowledge cycle of a write. A read
   returns the value held just before the edge that raises ``cfg_ack``.
3. At the edge at which the requester sees ``cfg_ack`` it lowers ``cfg_req`` or
   presents the next request. The port ignores ``cfg_req`` in the cycle in
   which ``cfg_ack`` is high.

A read of the core counters while CORE_IN_RESET is 0 crosses into the core and
is acknowledged within 64 ``cfg_clk`` cycles. A start or a layer write that
waits behind a start is acknowledged when the start crossing ends (see
Conflicts and order). Every other access is acknowledged in the cycle after the
edge at which ``cfg_req`` is first sampled high. Addresses are byte addresses. An address that is not listed below,
including any address whose two low bits are not 0 and everything from 0x0040
up, reads 0, ignores writes and is acknowledged.

Register map
~~~~~~~~~~~~

=======  ============  ======  =====================  ==========================================
Address  Name          Access  Reset                  Contents
=======  ============  ======  =====================  ==========================================
0x0000   ID            RO      0x5CE0_01xx            identification and LANES
0x0004   CONTROL       mixed   0x0000_0000            job start and stream flush
0x0008   STATUS        mixed   0x0000_0000            state and sticky events
0x000C   IRQ_ENABLE    RW      0x0000_0000            interrupt enable for each sticky bit
0x0010   IN_WIDTH      RW      0                      pixels per input row
0x0014   IN_CHUNKS     RW      0                      32-channel chunks per pixel
0x0018   KERNEL        RW      0                      kernel size K
0x001C   STRIDE        RW      0                      stride S
0x0020   OUT_ROWS      RW      0                      output rows of a job
0x0024   SCALE         RW      0                      requantizer scale
0x0028   SHIFT         RW      0                      requantizer shift
0x002C   THRESHOLD     RW      0                      pruning threshold
0x0030   CYCLES        RO      0 after a core reset   core counter
0x0034   MATCHED_MACS  RO      0 after a core reset   core counter
0x0038   STALL_CYCLES  RO      0 after a core reset   core counter
0x003C   MAC_CYCLES    RO      0 after a core reset   core counter
=======  ============  ======  =====================  ==========================================

Bits that are not listed in the field tables below read 0 and ignore writes.
Writes to RO registers and fields are ignored. The registers from 0x0000 to
0x002C are in the ``cfg_clk`` domain and return to their reset values on a cfg
reset only. The counters are in the core and are cleared by a core reset only.

ID
~~

=======  ======  ===================================
Bits     Value   Meaning
=======  ======  ===================================
31:16    0x5CE0  block identifier
15:8     0x01    revision
7:0      LANES   lanes of this build (8)
=======  ======  ===================================

CONTROL
~~~~~~~

=====  ======  ======  ==============================================================
Bit    Name    Access  Meaning
=====  ======  ======  ==============================================================
0      START   WO      writing 1 starts a job with the current layer registers,
                       writing 0 does nothing. Reads 0
1      FLUSH   RW      1 drops the beats offered on both inputs while no job is active
                       (see Flush). Every CONTROL write sets it to bit 1 of the data
=====  ======  ======  ==============================================================

A start is refused, and START_REFUSED set, when BUSY is 1, when CORE_IN_RESET is
1, when FLUSH is 1 before the write or is set by it, or when the layer is
illegal by the rules of Sokolovite-SCE specification, Legal layers. An illegal
layer also sets CONFIG_ERROR, also when the start is refused for another reason
at the same time. A write that clears FLUSH and starts is therefore refused,
and FLUSH is cleared in a write of its own.

STATUS
~~~~~~

===  ==============  ======  ========================================================
Bit  Name            Access  Set when
===  ==============  ======  ========================================================
0    BUSY            RO      a start has been accepted and its job's done has not yet
                             reached the control side. Cleared by the done and while
                             CORE_IN_RESET is 1
1    DONE            W1C     a job's done reaches the control side
2    CORE_RESET      W1C     set in every cycle in which CORE_IN_RESET is 1
3    CORE_IN_RESET   RO      the core-reset flag is set (see Resets)
4    START_REFUSED   W1C     a start is written while BUSY, CORE_IN_RESET or FLUSH, or
                             with FLUSH or an illegal layer
5    CONFIG_ERROR    W1C     a start is written with an illegal layer
8    WGT_OVERFLOW    W1C     a weight chunk had more than eight set mask bits
9    ACC_SATURATED   W1C     an accumulator clipped
10   ACT_FRAME       W1C     an activation ``tlast`` was misplaced or missing
11   WGT_FRAME       W1C     a weight ``tlast`` was misplaced or missing
===  ==============  ======  ========================================================

Writing 1 to a W1C bit clears it. When a bit is set and cleared in the same
cycle, the set wins. DONE is set at most five ``cfg_clk`` cycles after the last
output beat has been accepted, and at most eight after the START write was
acknowledged, whichever is later. Bits 8 to 11 are raised in the core, once per
job for each kind: a job's first error of a kind sets its bit however soon
after the job's start it comes, and a bit cleared during a job is not set again
by a second error of the same kind in that job. A job's error bits are set no
later than its DONE.

IRQ_ENABLE
~~~~~~~~~~

Bits 1, 2, 4, 5 and 8 to 11 enable the STATUS bit of the same number (mask
0x0000_0F36). ``cfg_irq`` is a register that takes the OR of the STATUS sticky
bits ANDed with IRQ_ENABLE, so it follows a change of either one cycle later.

Layer registers
~~~~~~~~~~~~~~~

============  =====  =========================================================
Register      Bits   Field
============  =====  =========================================================
IN_WIDTH      7:0    pixels per input row, padding included
IN_CHUNKS     6:0    32-channel chunks per pixel
KERNEL        2:0    K, the kernel height and width
STRIDE        1:0    S
OUT_ROWS      15:0   output rows of the job
SCALE         15:0   unsigned scale
SHIFT         4:0    right shift after scaling
THRESHOLD     6:0    results below it are set to 0
============  =====  =========================================================

A start copies all eight into the core. The job uses the copy, so a later write
changes only the next job. Reads return the written value.

Counters
~~~~~~~~

=============  =================================================================
Register       Counts
=============  =================================================================
CYCLES         ``core_clk`` cycles from the start's arrival in the core to the
               job's done. The start arrives in the core within four
               ``core_clk`` cycles of the ``cfg_clk`` edge that acknowledges
               START, or within five of the edge that sets DONE of a job that
               it waited behind
MATCHED_MACS   valid products of the job, in every lane and pass, discarded
               channels included
STALL_CYCLES   cycles from the end of the weight phase to the launch of the last
               step in which the step interval had elapsed but the next step
               waited for its rows or for output room
MAC_CYCLES     cycles from the job's first multiply to its last, inclusive; 0
               for a job without a matched pair
=============  =================================================================

The counters are cleared at each job's start, hold their values after the
done, and count modulo 2^32. Each read takes a fresh snapshot of all four in
the core and returns the addressed one, so reads during a job come from
different moments.


Conflicts and order
-------------------

====================================================  =========================================================
Case                                                  Outcome
====================================================  =========================================================
Activation row write and a step's read of the         The read wins and the write waits. Data and order are
activation memories in the same cycle                 unchanged. The only effect at the port is a later
                                                      ``s_act_tready``. A write never reaches a slot that a
                                                      step still reads, because of the row scoreboard.
Weight write and a read of the weight memories        Cannot happen. Weights are written only in the weight
                                                      phase and read only after it.
Control access during a job                           Served as at any other time. Layer writes change only
                                                      the next job, STATUS and IRQ_ENABLE act at once, and
                                                      counter reads return the running counts.
Start while BUSY                                      Refused. START_REFUSED is set and the running job is not
                                                      affected.
Start in the cycle in which a job's done reaches the  Refused, because BUSY is cleared only at the end of that
control side                                          cycle. START_REFUSED is set. A start written after BUSY
                                                      has read 0, or DONE 1, is taken.
Start after a cfg reset that came while the core was  Not acknowledged until that acknowledge has crossed
acknowledging an earlier start                        back, within four ``cfg_clk`` cycles of the first
                                                      ``cfg_clk`` edge after ``cfg_rst_n`` falls, then
                                                      accepted or refused as at any other time.
Start while CORE_IN_RESET                             Refused. START_REFUSED is set.
Start in the first cycles of a core reset, before     Accepted (BUSY reads 1), then aborted when the flag
CORE_IN_RESET reads 1                                 arrives. BUSY clears, CORE_RESET is set, and no job runs
                                                      and no DONE follows.
Start while FLUSH is 1, or in a write that sets it    Refused. START_REFUSED is set.
FLUSH set during a job, or while a start waits        No effect on that job or the waiting one. Beats are
                                                      dropped once the job that follows has ended.
Start with an illegal layer                           Refused. START_REFUSED and CONFIG_ERROR are set.
Core reset while a start is crossing                  The start is aborted. BUSY clears, CORE_RESET is set, and
                                                      no job runs and no DONE follows.
Write to a layer register while the start crossing    Not acknowledged until the crossing ends, then performed.
is in flight                                          The job uses the values at the start. A read is answered
                                                      with the held value.
Layer write waiting behind a start when a core reset  The start is aborted. The write is performed and
arrives                                               acknowledged once CORE_IN_RESET reads 1.
Beat offered while a change of FLUSH crosses to the   Dropped or kept, the order is free, until four
core                                                  ``core_clk`` cycles after the ``cfg_clk`` edge of the
                                                      CONTROL write. Beats offered later follow the new value.
Weight beat outside the weight phase                  Not accepted (``s_wgt_tready`` low). It waits for the next
                                                      job's weight phase.
Activation beat outside the activation window         Not accepted. It waits for the next job.
Set and clear of a STATUS bit in the same cycle       The set wins and the bit reads 1.
Read of a counter while CORE_IN_RESET is 1            Answered with 0, as a local register.
Counter read pending when a core reset arrives        Answered with 0 when the flag arrives. A read that the
                                                      core answered before its reset returns that snapshot
                                                      if the answer reaches the control side first.
Counter read in the cycle of a job start              The snapshot is taken before or after the clear. The
                                                      order is free.
Done or core error while CORE_IN_RESET is 1           Ignored.
``cfg_req`` while ``cfg_ack`` is high                 Ignored in that cycle.
Access in progress when ``cfg_rst_n`` is asserted     Dropped without ``cfg_ack``. The requester repeats it
                                                      after the reset.
Start in the cycles around a cfg reset                Either the job runs with the layer written before the
                                                      reset and DONE follows, or no job runs.
Start after a cfg reset, before the DONE of a job     Accepted (BUSY reads 1). It waits in the crossing
that was running at the reset                         until that job ends, whose DONE is set first, and then
                                                      runs. Layer writes wait without ``cfg_ack`` meanwhile.
====================================================  =========================================================


Resets
------

Both resets are asynchronous and active low at the pins and may be asserted
and released at any time. Each domain releases its logic at the second rising
edge of its clock at which the pin is seen high. In the table, "release" means
that edge. A reset pulse must last at least one period of its domain's clock.

============================  ==========================================  ==========================================
                              ``core_rst_n``                              ``cfg_rst_n``
============================  ==========================================  ==========================================
Outputs while asserted        ``s_act_tready``, ``s_wgt_tready`` and      ``cfg_ack`` and ``cfg_irq`` low, falling
                              ``m_out_tvalid`` low, falling               with the pin. ``cfg_rdata`` 0 from the
                              asynchronously with the pin                 first ``cfg_clk`` edge
First cycle after release     the same three outputs low. Both tready     ``cfg_ack`` and ``cfg_irq`` low. A request
                              outputs stay low until a start opens        that is high then, or held through the
                              their windows or FLUSH drops beats, so a    reset, is served as a new request
                              beat offered then waits. ``m_out_tvalid``
                              stays low until a result is ready
Job                           abandoned. Memory contents undefined,       a running job finishes with its copied
                              beats in the port FIFOs discarded. Beats    layer and its DONE is set after the reset
                              that producers still offer wait for
                              FLUSH or the next job
Registers                     control registers kept, STATUS bits         registers 0x0000 to 0x002C return to
                              already set stay set, and the reset sets    their reset values. Counters kept. Errors
                              no error bit. Counters and per-job errors   of the running job raised three or more
                              in the core cleared                         ``cfg_clk`` cycles before the release
                                                                          are not reported, and those raised
                                                                          later may be
Control side                  the core-reset flag is set with the pin     BUSY reads 0
                              and released at the second ``cfg_clk``
                              edge with the pin high. The control
                              logic sees it through a synchronizer,
                              from the second or third edge after the
                              pin falls to the fourth edge with the
                              pin high. Meanwhile CORE_IN_RESET reads
                              1, CORE_RESET is set, BUSY is 0, starts
                              are refused and counter reads answer 0
============================  ==========================================  ==========================================

No transfer completes on a stream at a ``core_clk`` edge while ``core_rst_n``
is low, and none on the control port at a ``cfg_clk`` edge while ``cfg_rst_n``
is low, except at an edge within 1.0 ns of the fall, where the outcome is not
defined. A core reset pulse shorter than a ``cfg_clk`` period still sets the
flag, so CORE_RESET always records it. A start written in the first
``cfg_clk`` cycle in which CORE_IN_RESET reads 0 is accepted and runs.

When both resets are released together, as at power-on, CORE_RESET may read 1
after the cfg release, because the flag can still be set then. Software clears
it before enabling its interrupt.

With ``test_mode`` at 1 the reset pins act directly, without the synchronizers,
and the control logic reads ``core_rst_n`` directly as the flag.
