# Sokolovite-SCE

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, scan and report hooks.

**The block is not yet signed off.** The sign-off command passes it, but three of the project's own checks still fail, and the design counts as signed off only when both hold on one run. Run r09 (`make signoff` on a clean clone of commit f21f505, 8 threads) takes the frozen RTL to GDS with no router violation, and `signoff run signoff/sce.toml --record` on that database gives SIGNOFF PASS at sce (28 checks passed, at commit 3c234b2, which changes only `signoff/pending`). The clock insertion after extraction lies below its derived range, M7 carries too little wire to measure the layer table, and the stage margins miss at placement and global route. Each stands in `signoff/pending` with its figure and cause, beside the row on the locked cell count.

Release 1.0 is commit 6da734b: `signoff run signoff/sce.toml --release` on the r09 database gives SIGNOFF PASS (29 checks passed, with the recorded figures compared), and its flow inputs are those of f21f505, from which `make signoff` built that database on a clean checkout. The hand-off views are built by `make handoff` from the same database (variant `eco`) and are described in Sokolovite-SCE integration.

![Routed block (r09)](runs/img/r09_final_small.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r09, f21f505 (sign-off at 3c234b2) |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 (3-cycle steps: 16.00) | bench test=workload, r09 sign-off |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +18.7 ps, TNS 0; both modes pass at SS, TT and FF | r09, f21f505 |
| Hold at SS and FF | slack >= 0 | +10.1 ps at SS, +12.5 ps at FF | r09, f21f505 |
| Clock-pin slew at TT | at most 60 ps | 34.8 ps, no pin over (73.9 ps on 6 pins at r07) | r09, f21f505 |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 291.8 ps at SS, no pin over (373.6 ps at r07) | r09, f21f505 |
| Port-register skew | at most 50 ps (core_clk) | 23.0 ps at SS | r09, f21f505 |
| Clock insertion and skew, extracted | core_clk 300 to 450 ps at SS, 190 to 300 at FF; skew at most 100 and 75 ps | 292.4 to 341.7 ps, skew 49.3 ps at SS; 178.4 to 216.9 ps, skew 38.6 ps at FF (miss of the lower bound) | r09, f21f505 |
| Clock insertion and skew, tree stage | as above | 344.4 to 428.8 ps, skew 84.4 at SS; 222.2 to 293.4 ps, skew 71.2 at FF | r09, f21f505 |
| Standard cells | 48,000 in the requirement's estimate | 65,077 at synthesis, 68,178 routed | r09, f21f505 |
| SLVT share | at most 32% | 7.4% of routed cells | r09, f21f505 |
| Utilization | 54% at the floorplan, at most 70% routed | 53.7% at the floorplan, 55.1% routed | r09, f21f505 |
| Outline | die at most 41,460 um2, 1.5:1 | die 247.644 x 167.400 um (41,456 um2), core 243.324 x 163.080 um, fixed | r09, f21f505 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | placement and routing blockages; rule script passes on the routed block | r09, f21f505 |
| Power | (for the drop analysis) | 105.8 mW at 1 GHz on the workload run (sign-off power) | r09, f21f505 |
| Static IR drop | at most 3% a rail | 1.24% on VDD (8.7 mV), 1.38% on VSS (9.6 mV) | r09, f21f505 |
| DRC | no class beyond a stock block's | no judged marker in the deck's 85 sampled windows | r09, f21f505 |
| Layer RC against extraction | within 5% a layer | M2 +0.5%, M3 +0.2%, M4 +1.5%, M5 +0.9%, M6 +0.5%, unassigned wire +0.7%, clock wire +2.6%; M7 not measurable (1 net) | r09, f21f505 |
| Path correlation, 500 worst | 5% median, 10% p95 | 3.9% median, 4.9% p95 | r09, f21f505 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 243.6 / 37.1 / 36.2 ps worst (1 / 0 / 84 endpoints outside) | r09, f21f505 |
| Scan | 16 chains | 15 core_clk chains of 578 or 579 flip-flops and one cfg_clk chain of 139; the shift simulation passes on the routed netlist | r09, f21f505 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | r09 sign-off |
| Mutants | 85% caught | 28 of 30 (93.3%) | r09 sign-off |

Timing that touches the fakeram macros rests on their typical-only views, and their power on the stated SRAM figures, so those figures are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction at SS and FF as sign-off's stand-in.

CI (`.ci/run`) was rehearsed on a clean clone of commit 2eec052 with an empty HOME: 11 passed, 0 failed, in 14.9 minutes on 8 threads (flow through global placement 563 s, the bench, coverage and mutants 193 s).

## RTL freeze

The RTL was frozen as of commit f3609e6, which r05 implements. From there an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the mutant check (`make function`).

The RTL has changed once since, for two failing cases of the review (rows 14 and 16 of the design review): the stream flush (CONTROL.FLUSH) and the synchronizer on the core-reset flag, with the core's wait for the flag's release. Run r07 implements the changed RTL (65,077 cells at synthesis against 64,364 at r05). The sign-off's crossings check passes on the new RTL as it did on the old, where it did not see the 62 direct reads of the flag that `make async-reads` lists.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of every unit with all 17 macros, the self-checking testbench (coverage 99.6% of lines and 99.2% of branches), the mutant check and coverage in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution (trunk, clock gates copied among their registers, an own `cfg_clk` tree, chains stitched by clock leaf), hold repair at both corners, routing to GDS, the slew ECO stage, the hand-off views (`make handoff`) and every check of the sign-off command, with SIGNOFF PASS at r09.

Open items and known weaknesses:

- Clock insertion after extraction (r09) lies below the specification's derived range: core_clk 292.4 to 341.7 ps at SS (at least 300) and 178.4 to 216.9 ps at FF (at least 190). The skews (49.3 and 38.6 ps) are half their bounds, and every figure at the tree stage lies inside its range. The range was derived from the placement estimate's stage delays, which run 30 to 50 ps slower than extraction.
- The stage margins miss at placement (one endpoint of 200 outside 60 ps, not traced) and at global route (84 outside 25 ps). The global-route estimate lies about 15 ps below sign-off on these endpoints and the flow's 10 ps margin adds to that. Its launch latency at the startpoints is 32.6 ps above extraction (39.9 ps at r07), while the data paths agree within 3.9% (95th percentile). The cause of the clock estimate's bias is not traced.
- M7 carries too little signal wire to measure the layer table: the global router gives it 0.16% of its capacity, and one net of 5 um or more runs 90% on it (20 are needed). Every other layer and both unassigned-wire values lie within 5% of extraction.
- Two mutants survive the draw (a clock gate's test enable inverted, and a lost reset on the sequencer's job-done flag). Both change nothing at the ports, so no port-level test can see them.
- The locked size (`cells = 96000`) is twice the specification's planned 48,000 cells. `signoff/sce.toml` tightens the size ratio to 0.75 so that the synthesized netlist is held to 72,000 cells, and the row stands in `signoff/pending`.
- The specification's unit cell counts are estimates made before synthesis. The measured block is 33% larger (r01).
- The hand-off views are built from the r09 database (variant `eco`, which the ECO stage passed on unchanged). The models' arcs of the three reset-gated handshake outputs (`m_out_tvalid`, `s_act_tready`, `s_wgt_tready`) come from the reset release path, which sets them about 106 ps too slow at SS at r09 (integration notes, Clock to output of m_out_tvalid). The models' input checks carry none of the block's internal derate.
- The bench drives `cfg_clk` at 10 ns and at two other phases to `core_clk` (edges 50 ps before and after a `core_clk` edge), at a non-integer period (10.37 ns) and at 4.002 ns, just above the four `core_clk` periods that the block needs (`make function`: 12 runs pass). The bench builds in Verilator only, since Icarus 13 rejects its string `getc` calls.
- The activation and weight inputs take one beat a cycle plus one idle cycle a chunk, because `tready` drops for a cycle after each chunk's first beat. The output streamer needs 10 to 15 cycles for a dense 32-value chunk, which is a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
- The four-state check reads the kit's fakeram models through a run-time copy without their `specify` blocks, which Icarus 13 cannot parse under `-g2012`.
- In test mode the control logic reads the core-reset pin directly, so a core reset pulse that spans no `cfg_clk` edge there leaves the core refusing starts until its next reset. This is not stated in the specification. The stale-beat test leaves one beat on each input, and longer leftovers or beats offered just after FLUSH is cleared are not tested.
- The scan shift simulation checks each chain's continuity, length and inversion, not the order of its flip-flops, and has no timing (shift timing is sign-off's shift mode).
- In OpenROAD as installed, repair_design run straight after the scan stitching at the tree stage stops with a segmentation fault, so the tree stage repairs timing first, then slew, then hold again.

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
| SLVT share, utilization, layer RC against extraction, correlation of the 500 worst setup paths, stage margins of the 200 worst endpoints, clock insertion and skew at SS and FF at the tree stage and extracted | `make own-checks` | `make own-checks-bad`: an SLVT copy of the placed block, a 50% utilization limit, an M3 table 10% high, an estimate from a table 1.5 times the platform's, the SLVT copy as the placement stage, and clock targets of 1 ps of skew |
| The hand-off LEF's pins have the routed block's names, directions, uses and layers | `make handoff` | `make handoff-bad`: copies of the LEF with a pin on another layer, a pin of the other direction and a pin left out |
| Landing checks after global placement (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) | `make flow-ci` | a misspelled port in the SDC, missing output delays, an R90 or unplaced macro and a disconnected VDD pin, each made once while the checks were written |

The stage-margin and clock-tree checks already fail on the real block, so their bad inputs show the change being seen rather than a pass turning into a failure. The layer RC check fails on M7, which carries too little wire on this block to measure. The shift-mode endpoint check of `flow-ci` prints NOT CHECKED, because OpenSTA gives no clock edge to registers behind a clock gate whose test enable is held at 1. In the same CI run, `signoff run --early` on the placed database checks unconstrained endpoints in both modes (items endpoints/func and endpoints/shift of its constrained check), and they pass. The scan-chain rule of the floorplan script prints NOT CHECKED on a block whose chains are not yet stitched (CI stops before the clock tree), and passes on the routed block. `make check-floorplan-chain-bad` takes one scan input of the routed block off its chain, and the rule rejects it ("chain 13 breaks after 117 flip-flops").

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
| `make flow-eco` | repair_design again on the extracted routed block, rerouting only the nets that it changes, as the flow variant `eco`, which sign-off reads; a block without a miss is passed on unchanged |
| `make handoff`, `handoff-bad` | every hand-off view of the routed block in `build/handoff/` (`HANDOFF_VARIANT`, `eco` by default), and the LEF pin check's rejection of bad copies |
| `make flow-ci` | synthesis through global placement with the landing checks |
| `make check-floorplan` | the floorplan and scan rule script on the placed block |
| `make function` | the bench, coverage and mutant checks, as CI runs them |
| `make check-floorplan-final` | the floorplan and scan rules on the routed block |
| `make scan-shift`, `own-checks` | the project's own checks on the routed block |
| `make signoff` | the level from a clean checkout: the flow to GDS, the slew ECO stage, `signoff run signoff/sce.toml` on its result, the hand-off views and the project's own checks |

`NUM_CORES` sets the thread count of the flow, 8 by default as in CI and in every run record from r04 on. Runs repeat exactly at a fixed count, so the default reproduces the records.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and Yosys with read_slang.
- ImageMagick's `convert`, for the clock-tree picture of the tree stage.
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
