Sokolovite-SCE design review
============================

The first architecture of the SCE was reviewed against the requirements before
any RTL was written, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundary and the corners, the
clock and power structure, and the design's own hazards. Eleven faults were
shown, each with a failing case, and the architecture was changed for each.
Two further points were raised and left as they were, for the reasons given.
Sokolovite-SCE specification carries every fix.

A second reading of the architecture raised four control and reset cases
(rows 14 to 17). Each held against the architecture as written and was tried
on the RTL as built. Two needed an RTL change, and the other two were already
handled by the RTL and are now stated in the specification.

Verification of the RTL as frozen raised rows 24 to 30: cases that the
testbench, the mutant draw or the scan shift simulation did not try. None
needed an RTL change.

Testbench runs are named by their plusargs (``tb/sce_tb.sv``). Results of the
first full pass are those of run r05 in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 1x1 kernel over one input chunk with 6 matches in the busiest lane
       gives passes of 3 cycles, but the two requantizers need 4 cycles for 8
       lanes. Lanes 3 and 7 are read after the next pass has overwritten their
       holding registers.
     - Wrong results
     - A single-step pass lasts at least ``ceil(LANES/2)`` cycles, set by the
       step interval rule. The rate is stated as 8 results every 4 cycles.
     - ``test=short_pass`` (1x1 over one chunk at 1, 3 and 5 matches).
       ``sce_lane`` assertion that a holding register is not overwritten
       before both requantizers have read it.
   * - 2
     - With back-to-back 4-cycle steps, the third and fourth pairs of a step
       are indexed and gathered after the next chunk has become current, so
       4 of 8 products a lane are wrong.
     - Wrong results
     - Current registers are staged: match mask at the step boundary, prefix
       counts one cycle later, values two cycles later.
     - ``test=back_to_back``, ``test=random +seed=1``,
       ``test=random +seed=2``
   * - 3
     - With the step length known only in cycle 3, a 3-cycle step either
       waits (12 matched MACs a cycle) or is read early on a guess and waits
       in the pipeline (9 cycles from mask read to first multiply).
     - Requirement missed
     - The step interval is formed in cycle 2 from per-lane match count tests,
       and each step is launched exactly one interval after the previous one.
       The rate for each step length is stated.
     - ``sce_fetch`` and ``sce_lane`` assertions that mask read to first
       multiply is at most 8 cycles. ``test=workload`` (figures for 4- and
       3-cycle steps).
   * - 4
     - ``LANES`` of 6 or 7 needs 6 or 5 passes and cannot reach 16 matched
       MACs a cycle (10.7 and 12.8), and at 6 lanes a 7x7 kernel does not fit
       the weight memory. The nearest-count rule could still choose them.
     - Requirement missed
     - ``LANES`` is chosen among 8, 9 and 10. Passes, capacity and legal
       kernels are stated for each. ``LANES`` is readable in the ID register.
     - First-synthesis cell count run record in ``runs/``.
       ``test=registers`` (ID). ``test=workload`` against the throughput goal.
   * - 5
     - With a synchronous reset, ``s_act_tready``, ``m_out_tvalid`` and
       ``cfg_ack`` keep their value until the next edge after the reset is
       asserted, so a beat is accepted in reset.
     - Requirement missed
     - These outputs, ``s_wgt_tready`` and ``cfg_irq`` are gated by the
       asynchronously asserted output of their domain's reset synchronizer.
     - ``test=core_reset``, ``test=cfg_reset``
   * - 6
     - A 5 ns ``core_rst_n`` pulse falls between two ``cfg_clk`` edges. The
       abandoned job shows neither status nor interrupt, and a start written
       during the reset runs after it.
     - Hang or torn read
     - A cfg-domain flag is set asynchronously by ``core_rst_n``. It sets
       CORE_RESET and the interrupt, aborts a pending request and refuses
       starts. Held crossing data has no reset. The core takes a request only
       after it has seen the request low once since its own reset.
     - ``test=core_reset`` (short pulse, start during the reset, access in
       the first cycle after each reset), ``test=cfg_reset``
   * - 7
     - A weight chunk with 13 or more values breaks the framing when one beat
       per weight chunk is assumed, so every later chunk lands a beat off.
     - Error input corrupts later data
     - Weight chunks are framed by the same 1, 2 or 3 beat rule as
       activations. The lowest eight mask bits and their values are kept and
       WGT_OVERFLOW is set.
     - ``test=weight_overflow`` (13- and 32-value chunks followed by legal
       chunks)
   * - 8
     - The unit total was given as 48,200 but the units add to 47,200. With a
       22 um west strip the north macro row has under 1 um of slack.
     - Local
     - Total corrected. The west strip takes the width that the north row
       leaves (at least 16 um), and the outline is derived from the measured
       netlist after the scan swap.
     - Floorplan run record in ``runs/``. ``scripts/check_floorplan.tcl``.
   * - 9
     - Hold buffers on the 1,322 macro inputs are in no budget. At FF a scan
       flip-flop launches in about 35 ps against 58 ps of hold and
       uncertainty, so 2 to 5 buffers a pin (2,600 to 6,600 cells).
     - Cost
     - About 4,000 cells and 300 um2 budgeted. Hold buffers may be placed
       upstream of the channels.
     - Hold at FF: +7.0 ps after extraction, and the sign-off slack check
       passes at SS, TT and FF in both modes (r05). The macro inputs needed
       far fewer buffers than budgeted: hold repair after the tree and at
       global route inserted 104 hold buffers in all.
   * - 10
     - The weight port registers were placed in a north channel that does not
       exist, because the north macros are flush with the edge.
     - Local
     - Weight port registers are placed in the pair channels and below the
       north row.
     - The sign-off port budgets (check sdc) and the port-register skew
       (check clocks, items port skew) pass in both modes at every corner
       (r05).
   * - 11
     - The fakeram Liberty gives each macro about 2.7 mW of clock power at
       1 GHz, more than the 2.0 mW stated for the SRAMs.
     - Local
     - The sign-off adds the stated figure to the Liberty power, which is the
       conservative reading, and the IR budget uses that sum.
     - Static IR drop: 8.35% on VDD at r05, against 3%, with 105.7 mW in
       all. The grid is open in ``signoff/pending``.
   * - 12
     - The mask is called an occupancy mask and the lanes AND the two masks,
       so a set bit marks a present value. This is the opposite polarity to
       the binary mask of AccelTran: A Sparsity-Aware Accelerator for Dynamic
       Inference with Transformers, Section III-B6.
     - None
     - No change, because the requirements define the polarity. The
       specification states it with the citation.
     - Every run, because the cases come from the reference model, for
       example ``test=random +seed=1``
   * - 13
     - The weight memory and the lack of a partial-sum path limit a job to
       ``K * K * IN_CHUNKS <= 64`` at 8 lanes.
     - None
     - No change, because every output is requantized. The specification
       states the legal layer range for each ``LANES``.
     - ``test=registers`` (each legality rule refused with CONFIG_ERROR)
   * - 14
     - A core reset arrives between the two beats of a 20-value activation
       chunk. The producer must keep the second beat offered, and the next
       job takes it as the first beat of a chunk, so four values are read as
       a mask and every later chunk is misframed. A weight beat left the same
       way becomes the next job's first weight chunk.
     - Wrong results or hang
     - CONTROL.FLUSH. While it is set and no job is active or waiting in the
       core, both inputs accept and drop every beat, unframed. A start is
       refused while FLUSH is set and in the write that sets it.
     - ``test=core_reset`` (``test=stale_beats_after_reset`` alone), which
       failed before the change with misframed outputs and a hang. ``sce``
       assertion that flushing and an open input window never meet.
   * - 15
     - A cfg reset hits a job with K = 3. Software writes K = 1 and a start
       after the reset. If the core took the start, the running job's copy of
       the layer would change in mid-row.
     - Wrong results
     - No RTL change. The core holds a request while a job runs and until
       its done has been handed over, and copies the layer registers only
       when it takes the request. The specification now says so under
       Resets.
     - ``test=cfg_reset`` (``test=start_behind_running_job`` alone), which
       passed before and after
   * - 16
     - The core-reset flag is set between ``cfg_clk`` edges and fed 62
       control flip-flops directly (``cfg_ack``, ``cfg_rdata``, BUSY, the
       crossing requests, the sticky bits). Near an edge they can disagree
       about its arrival, so a counter read can be acknowledged while the
       state that waits for it misses the flag.
     - Hang or torn read
     - The flag passes a two-stage ``sce_sync`` before any control logic,
       which sees a core reset two edges later. A start accepted in those
       cycles is aborted when the flag arrives. To keep a short core reset
       from letting it run, the core takes a request after its own reset
       only once it has seen the flag set and released and the request low.
       The ``cfg_clk`` period must exceed two ``core_clk`` periods.
     - ``make async-reads`` (62 flip-flops before, only the synchronizer's
       first stage after) and ``make async-reads-bad``. Without the core's
       wait, the sweep of row 17 runs aborted jobs.
   * - 17
     - A 0.6 ns core reset just after a start's request rises clears the
       core's request synchronizer. The core sees the request low and then
       high, and runs a job that the control side reports as aborted.
     - Wrong results
     - No RTL change. The core's request synchronizers have no reset, so
       after its reset the core sees the request still high and waits for it
       to fall.
     - ``test=core_reset`` (``test=short_core_reset`` alone: 40 offsets
       around the request's arrival), which passed before and after
   * - 24
     - In test mode a core reset pulse covers the ``core_clk`` edge at which
       the sequencer raises the job's done, after the last output beat has
       been accepted, and spans no ``cfg_clk`` edge. A done flag that kept
       its value through the reset would raise DONE for the abandoned job.
     - Wrong status
     - No RTL change. The specification states the outcome of a test-mode
       core reset that spans no ``cfg_clk`` edge: no DONE, BUSY kept.
     - ``test=core_reset``, which fails on mutant 28 of the draw (the
       sequencer's done without its reset) with DONE set
   * - 25
     - In test mode a core reset pulse spans no ``cfg_clk`` edge. The control
       side reads the pin only at its edges and misses it, while the core
       waits for a release of the flag that never comes. A start written
       afterwards is accepted and never runs.
     - Hang, test mode only
     - No RTL change, because test mode gives the tester the reset pins
       without the synchronizers. The specification states that a core
       reset in test mode must span a ``cfg_clk`` edge.
     - ``test=core_reset``, which fails on a copy of the RTL whose core takes
       a start without waiting for the flag's release
   * - 26
     - A core reset leaves five beats on each input, and a producer offers
       one more on each in the cycle in which the write that clears FLUSH
       is taken. Kept, that beat would be read as the first beat of the next
       job's first chunk.
     - Wrong results
     - No RTL change. Beats offered before the clearing has reached the
       ports are dropped, as the specification now states, and the next
       job's beats are offered once ``cfg_ack`` of the clearing write has
       been seen.
     - ``test=core_reset`` (``test=stale_beats_after_reset`` alone), which
       fails on the RTL before FLUSH (beats not taken), on a copy that
       clears FLUSH in the core without its synchronizer (beat kept, next
       job misframed) and on a copy that flushes until the next start
       (next job's beats dropped)
   * - 27
     - The testbench drove ``cfg_clk`` at 10 ns with its edges 0.8 ns after
       a ``core_clk`` edge, so no crossing was tried with the edges close
       together, at a non-integer ratio, or at the shortest legal period.
     - Test gap
     - Runs with the ``cfg_clk`` edges 50 ps before and after a ``core_clk``
       edge, at 10.37 ns, and at 4.002 ns, the shortest period above four
       ``core_clk`` periods with equal halves at 1 ps. The zero-delay
       simulation still passes at 3 ns, so it does not show the four-period
       limit itself, which rests on the synchronizers' uncertainty.
     - ``test=back_to_back,cfg_phase_ns=3.45``,
       ``test=cfg_reset,cfg_phase_ns=3.55``,
       ``test=random,seed=2,cfg_period_ns=10.37``,
       ``test=core_reset,cfg_period_ns=4.002``
   * - 28
     - The flow times ``scan_en`` with a multicycle of ten ``core_clk``
       cycles, which holds only if the tester changes it at least 9.6 ns
       before the next clock edge. The scan shift simulation held it high,
       so no test sequence was held to that rule.
     - Test gap
     - The rule is given to the tester in Sokolovite-SCE integration. The
       simulation switches ``scan_en`` around a capture edge and checks
       every change against the next edge of either clock.
     - ``make scan-shift``. ``make scan-shift-bad``, whose stimulus changes
       ``scan_en`` 2 ns before the next edge
   * - 29
     - The mutant draw keeps a survivor: the test enable of requantizer 0's
       partial-product clock gate inverted, so that the gate passes every
       clock in functional mode.
     - None
     - No change. The registers behind the gate only reload the values that
       they hold, so no port shows the mutant, and the sign-off bench may
       not reach inside the design. It costs power alone.
     - ``make mutants`` (29 of 30 caught)
   * - 30
     - The specification planned 48,000 cells from unit estimates. The
       synthesized block at ``LANES = 8`` holds 65,077, and every unit but
       the packer, the control and the wrappers is above its estimate.
     - Local
     - The plan now gives the measured count and the units of the
       hierarchical synthesis. The function is neither padded nor cut, and
       the sign-off size bar stays at 72,000 cells.
     - ``make flow-yosys`` and ``make flow-cells``, recorded in the
       specification, Units

The clock distribution was redesigned after r07 (Sokolovite-SCE specification,
Clock distribution) and read again in the same way, by a reviewer given only
the requirements and the changed clocking sections (rows 18 to 23). The cases
were worked with the kit's Liberty figures. Run r08 is the trial of the tree
on the tree stage and r09 the closing run in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - Scan shift at FF: an ungated register whose chain successor sits on
       a gate copy under the same parent sees the copy's delay as skew
       (about 55 ps against 75 ps of required hold with derate and
       uncertainty), so most chain links between leaves miss hold. The
       chains were stitched in placement order before the copies existed.
     - High
     - The chains are stitched after the tree, leaf by leaf, so that a
       shift path mostly stays within one leaf. Hold is repaired with
       ``scan_en`` free (the shift paths included).
     - r08 trials: 5,130 hold endpoints before repair with the old order
       on the r07 placement, 2,654 with the new order. Hold at FF in shift
       mode by sign-off on r09.
   * - 19
     - Functional hold at FF from free-clock control bits into gated
       registers, with the copy's delay between them (about -12 ps with one
       gate of logic). The hold budget counted macro pins only.
     - Medium
     - Hold is repaired at FF in both modes from the tree stage on. The
       count of hold buffers is recorded for each run.
     - r09 hold buffers and hold slack at FF in both modes
   * - 20
     - The insertion targets counted the leaf buffer or the gate copy, not
       both, took 10 ps of trunk wire where 16 ps is right (and wire does
       not scale at FF), and allowed copies of 24 registers within 30 um,
       up to 38 fF and 75 ps at SS.
     - Medium
     - Copies take at most 16 registers within 24 um (about 20 fF). The
       targets were derived again from the stage delays of the trial on the
       new placement, with the trunk wire unscaled.
     - ``make own-checks`` (clock_tree at SS and FF, tree stage and
       extracted), r09
   * - 21
     - The port budgets count from the mean arrival. With the gated and
       ungated groups apart by a copy's delay, a stream input whose
       register lies in the early group loses 41 to 60 ps at SS.
     - Medium
     - No change to the constraints. The builder balances the two groups
       (mean arrivals about 5 ps apart at FF in the first trial),
       and sign-off checks the port budgets and the skew at the port
       registers.
     - Sign-off ports and slack items on r09
   * - 22
     - An SRAM's clock copy of a ``BUFx4`` leaf gives 62 ps of slew into
       25 fF at TT and runs 23 ps late at SS.
     - Low
     - Every SRAM clock gets a ``BUFx12`` of its own.
     - Sign-off clocks slew at TT on r09
   * - 23
     - The ``cfg_clk`` tree grouped buffers four at a time with no bound on
       distance, so a 100 um leg adds about 42 ps at every corner.
     - Low
     - Groups above the leaves are bounded to 60 um where the buffers lie
       that close.
     - ``make own-checks`` (clock_tree, cfg_clk), r09

The reviewer also worked cases that hold: the macro input pin count (1,322)
and their hold at FF, the macro clock slew with a ``BUFx8`` copy, clock-gating
setup at the copies (about 820 ps left for the enable logic, more than with
the gates at the root), clock-gating hold while a copy and the register that
launches its enable sit at the leaf level, the gates' glitch freedom in both
modes, the copies' test enable, and the crossings, whose multi-bit transfers
keep at least two core cycles behind their synchronized request.

The runs ``test=backpressure`` and ``test=saturation`` cover rules of the
specification (output backpressure, accumulator saturation) that no finding
concerns.
