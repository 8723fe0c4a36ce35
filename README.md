# Sokolovite-SCE

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, scan and report hooks.

**The block is not signed off.** The second full pass (run r07) takes the current RTL to GDS with no router violation, and `signoff run signoff/sce.toml` on it passes 24 checks. Static IR drop (1.24% on VDD) and DRC, which failed at r05, pass with the grid's M7 straps: their checks failed in that run only because the pending rows for them no longer matched anything, and those rows are now removed. Two checks remain open: electrical (data-pin slew over 320 ps on 48 to 62 pins of two high-fanout repair nets and two hold buffers, after extraction) and clock-pin slew at the typical corner (73.9 ps against 60 ps on 6 of 8,829 pins, 72 pins at r05). Every open item stands in `signoff/pending` with its figure and cause.

![Routed block (r07)](runs/img/r07_final.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Matched MACs a cycle, workload | at least 15.5 | 16.00 (3-cycle steps: 16.00) | bench test=workload, r07 sign-off |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +11.6 ps, TNS 0 (sign-off slack passes in func and shift at SS, TT and FF) | r07, cbf053b |
| Hold at SS and FF | slack >= 0 | +3.9 ps at FF, +21.5 ps at SS (flow's extraction); sign-off passes | r07, cbf053b |
| Clock-pin slew at TT | at most 60 ps | 73.9 ps on 6 of 8,829 pins (106.6 ps on 72 pins at r05) | r07, cbf053b |
| Data-pin slew, every corner | at most 320 ps (Liberty) | up to 373.6 ps at SS on 59 pins, 48 at TT, 62 at FF | r07, cbf053b |
| Standard cells | about 48,000 planned | 65,077 at synthesis, 71,181 routed | r07, cbf053b |
| SLVT share | at most 32% | 7.7% of routed cells | r07, cbf053b |
| Starting utilization | 54% | 53.7% at the floorplan, 54.5% placed, 56.1% routed | r07, cbf053b |
| Outline | 1.5:1 rectangle | core 243.324 x 163.080 um (1.49:1), die 247.644 x 167.400 um | r07, cbf053b |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | placement and routing blockages; rule script passes on the routed block | r07, cbf053b |
| Power | (for the drop analysis) | 106.0 mW at 1 GHz on the workload run (sign-off power) | r07, cbf053b |
| Static IR drop | at most 3% a rail | 1.24% on VDD (8.7 mV), 9.3 mV on VSS (8.35% on VDD at r05) | r07, cbf053b |
| DRC | no class beyond a stock block's | none in the deck's 85 sampled windows (M6.W.2 and V7.M7.EN.1 at r05) | r07, cbf053b |
| Layer RC against extraction | within 5% a layer | M2 +3.7%, M3 -1.6%, M4 +0.6%, M5 +4.4%, M6 +0.1%; unassigned wire -5.7%, M7 not measurable | r07, cbf053b |
| Path correlation, 500 worst | 5% median, 10% p95 | 4.3% median, 5.4% p95 | r07, cbf053b |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 176.4 / 73.0 / 42.2 ps worst (8 / 24 / 92 endpoints outside) | r07, cbf053b |
| Scan | 16 chains | 15 core_clk chains of 578 or 579 flip-flops and one cfg_clk chain of 139; the shift simulation passes on the routed netlist | r07, cbf053b |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | r07 sign-off |

Timing that touches the fakeram macros rests on their typical-only views, and their power on the stated SRAM figures, so those figures are estimates. The own figures (layer RC, correlation, stage margins) use OpenRCX extraction at SS as sign-off's stand-in.

CI (`.ci/run`) was rehearsed on a clean clone of commit c9c2ad6 with an empty HOME: 11 passed, 0 failed, in 17.8 minutes on 8 threads while a flow run shared the machine (flow through global placement 664 s, the bench, coverage and mutants 253 s).

## RTL freeze

The RTL was frozen as of commit f3609e6, which r05 implements. From there an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the mutant check (`make function`).

The RTL has changed once since, for two failing cases of the review (rows 14 and 16 of the design review): the stream flush (CONTROL.FLUSH) and the synchronizer on the core-reset flag, with the core's wait for the flag's release. Run r07 implements the changed RTL (65,077 cells at synthesis against 64,364 at r05). The sign-off's crossings check passes on the new RTL as it did on the old, where it did not see the 62 direct reads of the flag that `make async-reads` lists.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of every unit with all 17 macros, the self-checking testbench (eleven runs, all passing, coverage 99.6% of lines and 99.2% of branches), the mutant check and coverage in CI, the constraints of both modes, the floorplan, the power grid, scan stitching, the clock tree with the constraints read again after it, hold repair at both corners, routing to GDS, and the sign-off checks of function, logic equivalence, crossings, timing in both modes at every corner, static IR drop, DRC, placement, routing, LVS and power.

Open items and known weaknesses:

- Data-pin slew after extraction is over the 320 ps Liberty limit on 48 to 62 pins a corner (r07, worst 373.6 ps at SS). The loads of two repair nets with 106 and 94 loads, and the long outputs of two hold buffers, were held under the limit on the estimate before routing. `make flow-eco` (`flow/eco/repair_slew.tcl`) runs repair_design again on the extracted block, routes only the nets that it changes and writes the variant `eco`. It was started on r07 and stopped in its third router pass (699 violations, after 62 minutes) to land r07's record, so it has no result yet.
- Clock-pin slew at TT is 73.9 ps on 6 of 8,829 pins (r07), against 106.6 ps on 72 pins at r05. The clock-tree stage now gives each SRAM clock pin a leaf buffer of its own and splits leaves whose sinks span more than 40 um (58 buffers at r07). The worst remaining pin is a cfg_clk register (`u_cfg.scale[14]`), and the six pins have not yet been traced to their leaves.
- The project's layer table (`flow/tech/layer_rc.tcl`, M2 to M6 capacitance fitted to r05's extraction) brings every measured layer within 5% and the path correlation within its targets at r07. The unassigned-wire value, which the flow uses before global route and which was left at the platform's, lies 5.7% above extraction, and M7 carries too little signal wire to measure. The stage margins still miss (8, 24 and 92 of 200 endpoints outside at placement, clock tree and global route). The estimate's launch latency at the startpoints is 39.9 ps above extraction on average, while the data paths agree within 2.7%.
- The clock tree is the tree builder's own H-tree from the west pin, not a designed trunk to the lane row. The 109 clock gates sit on a first-level tree of their own, and the register tree is delayed by four `BUFx16f` to match, so registers see about 430 ps of insertion at SS.
- Two mutants survive the draw (a clock gate's test enable inverted, and a lost reset on the sequencer's job-done flag). Both change nothing at the ports, so no port-level test can see them.
- The locked size (`cells = 96000`) is twice the specification's planned 48,000 cells. `signoff/sce.toml` tightens the size ratio to 0.75 so that the synthesized netlist is held to 72,000 cells, and the row stands in `signoff/pending`.
- The specification's unit cell counts are estimates made before synthesis. The measured block is 33% larger (r01).
- The hand-off views (`make handoff`) are built from the r07 database, which is not signed off. Their clock-to-output of `m_out_tvalid` (669, 504 and 410 ps at SS, TT and FF) is about 100 ps above the r05 views', because the output's reset gate now hangs two buffer levels deep in the synchronous-reset tree, and the models' arcs of the three reset-gated handshake outputs come from the reset release path (integration notes, Clock to output of m_out_tvalid). The models' input checks carry none of the block's internal derate and read up to 38 ps of setup more than the block at SS.
- The bench drives `cfg_clk` at one fixed phase to `core_clk`, so the crossings are not tried at other phases. The bench builds in Verilator only, since Icarus 13 rejects its string `getc` calls.
- The activation and weight inputs take one beat a cycle plus one idle cycle a chunk, because `tready` drops for a cycle after each chunk's first beat. The output streamer needs 10 to 15 cycles for a dense 32-value chunk, which is a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
- The four-state check reads the kit's fakeram models through a run-time copy without their `specify` blocks, which Icarus 13 cannot parse under `-g2012`.
- Four control and reset cases from a second reading of the architecture are settled (review rows 14 to 17). A stream beat left on an input by a core reset is dropped with the new CONTROL.FLUSH before the next start (`test=stale_beats_after_reset` failed before the change). The core-reset flag now reaches the control logic through a synchronizer, and after its reset the core waits for the flag's release before it takes a start (`make async-reads`: 62 flip-flops read the flag directly before, none after). A start after a cfg reset waits behind the running job, and a 0.6 ns core reset lets no aborted start through, as the RTL already did (`test=start_behind_running_job`, `test=short_core_reset`). Run r07 implements these changes. The block now needs a `cfg_clk` period of more than four `core_clk` periods. In test mode the control logic reads the core-reset pin directly, so a core reset pulse that spans no `cfg_clk` edge there leaves the core refusing starts until its next reset. This is not stated in the specification. The stale-beat test leaves one beat on each input, and longer leftovers or beats offered just after FLUSH is cleared are not tested.
- The scan shift simulation checks each chain's continuity, length and inversion, not the order of its flip-flops, and has no timing (shift timing is sign-off's shift mode).

## The project's own checks

`signoff` judges the design; these scripts cover what it does not. Each was seen to fail on a bad input.

| Check | Command | Bad input that it rejects |
|---|---|---|
| Reference model self-test | `make model` | a copy of the model with the requantizer's rounding term dropped (4 failures), made once while the model was written |
| Generated cases equal their generator's output | `make cases-check` | a changed digit in one case and a deleted file, made once |
| Four-state reset simulation (Icarus) | `make xcheck` | `make xcheck-bad`, in CI: a copy of the RTL with the first cfg reset removed |
| No control flip-flop samples the asynchronously set core-reset flag, only its synchronizer (Yosys netlist of the RTL) | `make async-reads` | `make async-reads-bad`, in CI: a copy of the RTL whose control logic reads the flag directly (62 flip-flops) |
| Floorplan and scan rules | `make check-floorplan` (CI: `check-floorplan-ci`) | `make check-floorplan-bad`, in CI: `tests/cases/floorplan_bad/` (R90 and off-grid macros, a flip-flop and rows in the keep-out, wrong pin edges, M9 allowed) |
| Scan shift simulation through all 16 chains of the routed netlist (Icarus, cells from the kit's Liberty) | `make scan-shift` | `make scan-shift-bad`: a copy of the netlist with one chain cut, one with an SI moved to another chain, and a chain report with one length off by one |
| SLVT share, utilization, layer RC against extraction, correlation of the 500 worst setup paths, stage margins of the 200 worst endpoints | `make own-checks` | `make own-checks-bad`: an SLVT copy of the placed block, a 50% utilization limit, an M3 table 10% high, an estimate from a table 1.5 times the platform's, and the SLVT copy as the placement stage |
| The hand-off LEF's pins have the routed block's names, directions, uses and layers | `make handoff` | `make handoff-bad`: copies of the LEF with a pin on another layer, a pin of the other direction and a pin left out |
| Landing checks after global placement (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) | `make flow-ci` | a misspelled port in the SDC, missing output delays, an R90 or unplaced macro and a disconnected VDD pin, each made once while the checks were written |

The stage-margin check already fails on the real block, so its bad input shows the change being seen (112 of 200 endpoints outside) rather than a pass turning into a failure. The layer RC check fails on M7, which carries too little wire on this block to measure. The shift-mode endpoint check of `flow-ci` prints NOT CHECKED, because OpenSTA gives no clock edge to registers behind a clock gate whose test enable is held at 1. In the same CI run, `signoff run --early` on the placed database checks unconstrained endpoints in both modes (items endpoints/func and endpoints/shift of its constrained check), and they pass. The scan-chain rule of the floorplan script prints NOT CHECKED on a block whose chains are not yet stitched (CI stops before the clock tree), and passes on the routed block. `make check-floorplan-chain-bad` takes one scan input of the routed block off its chain, and the rule rejects it ("chain 13 breaks after 117 flip-flops").

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs on every landing (the README's test command) |
| `make model` | the reference model's self-test |
| `make cases` | regenerates the testbench cases in `tests/cases/` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the testbench, then the mutant check |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make async-reads`, `async-reads-bad` | the check that only the synchronizer samples the core-reset flag, and its bad input |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow by stage, in `build/flow/`, each with its timing report and layout picture in the flow's reports |
| `make flow-eco` | repair_design again on the extracted routed block, rerouting only the nets that it changes, as the flow variant `eco` |
| `make handoff`, `handoff-bad` | every hand-off view of the routed block in `build/handoff/` (`HANDOFF_VARIANT`, `base` by default), and the LEF pin check's rejection of bad copies |
| `make flow-ci` | synthesis through global placement with the landing checks |
| `make check-floorplan` | the floorplan and scan rule script on the placed block |
| `make function` | the bench, coverage and mutant checks, as CI runs them |
| `make check-floorplan-final` | the floorplan and scan rules on the routed block |
| `make scan-shift`, `own-checks` | the project's own checks on the routed block |
| `make signoff` | the level from a clean checkout: the flow to GDS, `signoff run signoff/sce.toml`, the hand-off views and the project's own checks |

`NUM_CORES` sets the thread count of the flow, 8 by default as in CI and in every run record from r04 on. Runs repeat exactly at a fixed count, so the default reproduces the records.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and Yosys with read_slang.
- Verilator 5 and Icarus Verilog 13.
- Python 3.11 (standard library only), make, rsync and jq, which `.ci/run` installs from Debian's packages when they are missing.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the four-state reset bench |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated testbench cases and the floorplan rule script's bad input |
| `flow/` | ORFS configuration, cell lists, technology set-up, constraints and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, the flow set-up that later blocks take over, and the review table |
| `runs/` | the table of runs and a record of each run that decided something |
