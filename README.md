# Sokolovite-SCE

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, scan and report hooks.

**The block is not yet signed off.** The sign-off command passes it, but two of the project's own checks still fail, and the design counts as signed off only when both hold on one run. Run r10 (`make signoff` on a clean clone of commit 2883ee3, 8 threads) takes the frozen RTL to GDS with no router violation, and its own `signoff run signoff/sce.toml` gives SIGNOFF PASS at sce (29 checks passed, r09's recorded figures compared); `signoff run --record` on the same database recorded its figures in `runs/signoff.csv`. The project's own checks, run at commit 03ed8b1 on that database (the clock targets were derived again at 997abf8 from r09's trees, before r10 built its own), pass except two: M7 carries too little wire to measure the layer table, and the global-route stage's margined slack lies more than 25 ps from sign-off on 101 of the 200 worst endpoints, because the global-route estimate adds 0.10 to 0.15 fF to every net. Each stands in `signoff/pending` with its figure and cause, beside the row on the locked cell count.

Release 1.1 is commit 7b2dfd7: `signoff run signoff/sce.toml --release` on the r10 database gives SIGNOFF PASS (29 checks passed, with the recorded figures compared), and its flow inputs are those of 2883ee3, from which `make signoff` built that database on a clean checkout (it differs in the clock targets, the own checks and documents). Release 1.0 is commit 6da734b, on the r09 database. Neither is signed off, for the two own checks above. The hand-off views are built by `make handoff` from the routed database (variant `eco`) and are described in Sokolovite-SCE integration, whose figures are r09's unless they say otherwise.

![Routed block (r10)](runs/img/r10_final_small.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (r09's record compared) | r10, 2883ee3 |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 (3-cycle steps: 16.00) | bench test=workload, r10 sign-off |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +20.4 ps, TNS 0; both modes pass at SS, TT and FF | r10, 2883ee3 |
| Hold at SS and FF | slack >= 0 | +5.5 ps at SS (a scan input), +7.8 ps at FF | r10, 2883ee3 |
| Clock-pin slew at TT | at most 60 ps | 35.4 ps, no pin over (73.9 ps on 6 pins at r07) | r10, 2883ee3 |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 291 ps at SS, no pin over (373.6 ps at r07) | r10, 2883ee3 |
| Port-register skew | at most 50 ps (core_clk) | 24.7 ps at SS | r10, 2883ee3 |
| Clock insertion and skew, extracted | core_clk 250 to 410 ps at SS, 150 to 260 at FF; skew at most 100 and 75 ps (cfg_clk 150 to 230 and 85 to 150 ps, skew 60 and 45 ps) | 290.2 to 341.7 ps, skew 51.6 ps at SS; 176.8 to 216.6 ps, skew 39.8 ps at FF (cfg_clk 174.6 to 194.2 and 101.1 to 113.4 ps) | r10, 2883ee3; targets of 997abf8 |
| Clock insertion and skew, tree stage | as above | 313.5 to 381.9 ps, skew 68.5 at SS; 191.3 to 248.2 ps, skew 56.9 at FF | r10, 2883ee3 |
| Standard cells | 48,000 in the requirement's estimate; 65,077 in the corrected plan (specification, Units) | 65,077 at synthesis, 67,974 routed | r10, 2883ee3 |
| SLVT share | at most 32% | 7.4% of routed cells | r10, 2883ee3 |
| Utilization | 54% at the floorplan, at most 70% routed | 53.7% at the floorplan, 55.1% routed | r10, 2883ee3 |
| Outline | die at most 41,460 um2, 1.5:1 | die 247.644 x 167.400 um (41,456 um2), core 243.324 x 163.080 um, fixed | r10, 2883ee3 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | placement and routing blockages; rule script passes on the routed block | r10, 2883ee3 |
| Power | (for the drop analysis) | 105.7 mW at 1 GHz on the workload run (sign-off power) | r10, 2883ee3 |
| Static IR drop | at most 3% a rail | 1.24% on VDD (8.7 mV), 1.32% on VSS (9.2 mV) | r10, 2883ee3 |
| DRC | no class beyond a stock block's | no judged marker in the deck's 85 sampled windows | r10, 2883ee3 |
| Layer RC against extraction | within 5% a layer | M2 -2.7%, M3 +0.1%, M4 +1.5%, M5 +1.6%, M6 +2.3%, unassigned wire +0.6%, clock wire -0.5%; M7 not measurable (1 net) | r10, checks at 03ed8b1 |
| Path correlation, 500 worst | 5% median, 10% p95 | 4.0% median, 5.1% p95 | r10, checks at 03ed8b1 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 46.4 / 37.9 / 37.8 ps worst (0 / 0 / 101 endpoints outside) | r10, checks at 03ed8b1 |
| Scan | 16 chains | 15 core_clk chains of 578 or 579 flip-flops and one cfg_clk chain of 139; the shift simulation passes on the routed netlist, with scan_en switched by the tester's rule | r10, 2883ee3 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | r10 sign-off |
| Mutants | 85% caught | 29 of 30 (96.7%) | r10 sign-off |

Timing that touches the fakeram macros rests on their typical-only views, and their power on the stated SRAM figures, so those figures are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction at SS and FF as sign-off's stand-in. r10's own checks ran at commit 03ed8b1, whose checks and targets differ from those of 2883ee3, the commit that built the database; r10's `make signoff` itself ran the checks of 2883ee3, whose clock targets (300 to 450 ps at SS) the extracted tree misses as r09's did.

CI (`.ci/run`) was rehearsed on a clean clone of commit e3fe775 with an empty HOME: 11 passed, 0 failed, in 12.9 minutes on 8 threads. The commits after it change the README only.

## RTL freeze

The RTL was frozen as of commit f3609e6, which r05 implements. From there an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the mutant check (`make function`).

The RTL has changed once since, for two failing cases of the review (rows 14 and 16 of the design review): the stream flush (CONTROL.FLUSH) and the synchronizer on the core-reset flag, with the core's wait for the flag's release. Run r07 implements the changed RTL (65,077 cells at synthesis against 64,364 at r05). The sign-off's crossings check passes on the new RTL as it did on the old, where it did not see the 62 direct reads of the flag that `make async-reads` lists.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of every unit with all 17 macros, the self-checking testbench (coverage 99.6% of lines and 99.2% of branches), the mutant check and coverage in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution (trunk, clock gates copied among their registers, an own `cfg_clk` tree, chains stitched by clock leaf), hold repair at both corners, routing to GDS, the slew ECO stage, the hand-off views (`make handoff`) and every check of the sign-off command, with SIGNOFF PASS at r09 and r10.

Open items and known weaknesses:

- The global-route stage's margined slack lies more than 25 ps from sign-off on 101 of the 200 worst endpoints at r10 (max 37.8 ps, mean -25.0 ps). The global-route estimate ties each pin to the centre of its 0.57 um gcell, which adds 0.10 to 0.15 fF to every signal net (2.27 times extraction under 1 um), so its worst paths run 12.1 ps slow in cell delay (`make estimate-bias`). A per-layer table cannot take that per-net offset, and the spread limit would need a negative setup margin where one endpoint reads 9.9 ps more slack than sign-off, so the flow keeps its 10 ps margin (Sokolovite-SCE flow set-up, Stage margins). Placement and the tree stage pass at r10.
- Hold passes with less room than at r09: +5.5 ps at SS on the path from `scan_in[14]` into a scan input of the output packer, and +7.8 ps at FF on a chain link (r09: +10.1 and +12.5 ps).
- The tree stage's clock estimate still lies above extraction, by 24 ps on the mean core_clk insertion at SS (339.6 against 315.8 ps at r10), mostly in the trunk's first stage.
- M7 carries too little signal wire to measure the layer table: the global router gives it 0.18% of its capacity at r10, and one net of 5 um or more runs 90% on it (20 are needed). Resistance-aware layer assignment, tried at global route on r10's tree stage, raises M7 to 1.24% but leaves no net of 5 um with 90% of its guides on M7. Every other layer and both wire values lie within 5% of extraction.
- One mutant survives the draw: a clock gate's test enable inverted, so that requantizer 0's partial-product gate passes every clock in functional mode. The registers behind it only reload the values that they hold, so no port shows it, and the sign-off bench may not reach inside the design (design review, row 29). The lost reset on the sequencer's job-done flag is now caught by a test-mode core reset over the done edge.
- The locked size (`cells = 96000`) is twice the requirement's estimate of 48,000 cells. `signoff/sce.toml` tightens the size ratio to 0.75 so that the synthesized netlist is held to 72,000 cells, and the row stands in `signoff/pending`.
- The specification now plans the 65,077 cells of synthesis, with the units of the hierarchical synthesis; its first unit estimates were low, and the function is neither padded nor cut.
- The hand-off views of release 1.0 were built from the r09 database, and `make handoff` built r10's as part of its `make signoff` (variant `eco`, which the ECO stage passed on unchanged). The models' arcs of the three reset-gated handshake outputs (`m_out_tvalid`, `s_act_tready`, `s_wgt_tready`) come from the reset release path, which sets them about 106 ps too slow at SS at r09 (integration notes, Clock to output of m_out_tvalid). The models' input checks carry none of the block's internal derate.
- The bench drives `cfg_clk` at 10 ns and at two other phases to `core_clk` (edges 50 ps before and after a `core_clk` edge), at a non-integer period (10.37 ns) and at 4.002 ns, just above the four `core_clk` periods that the block needs (`make function`: 12 runs pass). The bench builds in Verilator only, since Icarus 13 rejects its string `getc` calls.
- The activation and weight inputs take one beat a cycle plus one idle cycle a chunk, because `tready` drops for a cycle after each chunk's first beat. The output streamer needs 10 to 15 cycles for a dense 32-value chunk, which is a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
- The four-state check reads the kit's fakeram models through a run-time copy without their `specify` blocks, which Icarus 13 cannot parse under `-g2012`.
- In test mode the control logic reads the core-reset pin directly, so a core reset pulse that spans no `cfg_clk` edge there leaves the core refusing starts until its next reset. The specification states it and asks that a test-mode core reset span a `cfg_clk` edge (design review, row 25).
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
| Scan shift simulation through all 16 chains of the routed netlist (Icarus, cells from the kit's Liberty), with `scan_en` switched around a capture edge of each clock and checked against the tester's rule | `make scan-shift` | `make scan-shift-bad`: a copy of the netlist with one chain cut, one with an SI moved to another chain, a chain report with one length off by one, and a stimulus that changes `scan_en` 2 ns before the next clock edge |
| SLVT share, utilization, layer RC against extraction, correlation of the 500 worst setup paths, stage margins of the 200 worst endpoints, clock insertion and skew at SS and FF at the tree stage and extracted | `make own-checks` | `make own-checks-bad`: an SLVT copy of the placed block, a 50% utilization limit, an M3 table 10% high, an estimate from a table 1.5 times the platform's, the SLVT copy as the placement stage, and clock targets of 1 ps of skew |
| The hand-off LEF's pins have the routed block's names, directions, uses and layers | `make handoff` | `make handoff-bad`: copies of the LEF with a pin on another layer, a pin of the other direction and a pin left out |
| Landing checks after global placement (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) | `make flow-ci` | a misspelled port in the SDC, missing output delays, an R90 or unplaced macro and a disconnected VDD pin, each made once while the checks were written |

The global-route stage margin already fails on the real block, so its bad input shows the change being seen rather than a pass turning into a failure; the clock-tree check passes at r10 and rejects targets of 1 ps of skew. The layer RC check fails on M7, which carries too little wire on this block to measure. The shift-mode endpoint check of `flow-ci` prints NOT CHECKED, because OpenSTA gives no clock edge to registers behind a clock gate whose test enable is held at 1. In the same CI run, `signoff run --early` on the placed database checks unconstrained endpoints in both modes (items endpoints/func and endpoints/shift of its constrained check), and they pass. The scan-chain rule of the floorplan script prints NOT CHECKED on a block whose chains are not yet stitched (CI stops before the clock tree), and passes on the routed block. `make check-floorplan-chain-bad` takes one scan input of the routed block off its chain, and the rule rejects it ("chain 13 breaks after 117 flip-flops").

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
| `make clock-stages`, `estimate-bias` | reports on the routed block, not checks: the stage delays of both clock trees after extraction, from which the specification derives the insertion targets, and the bias of the tree-stage and global-route estimates by net length and along the 200 worst paths |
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
