# Sokolovite-SCE

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, scan and report hooks.

**The block is not signed off.** The first full pass (run r05) routes the block to GDS with no router violation, and `signoff run signoff/sce.toml` on it passes 24 checks and fails four: static IR drop (8.35% against 3%), DRC (two rules broken by the power grid's stacked vias), clock-pin slew at the typical corner (106.6 ps against 60 ps on 72 of 8,820 pins) and structure (48 unread input bits, since listed). Every failing item stands in `signoff/pending` with its figure and cause. Run r05 predates the RTL change for the review cases described under RTL freeze.

![Routed block (r05)](runs/img/r05_final.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Matched MACs a cycle, workload | at least 15.5 | 16.00 (3-cycle steps: 16.00) | bench test=workload, r05 sign-off |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +28.2 ps, TNS 0 (sign-off slack passes in func and shift at SS, TT and FF) | r05, ad9d3b7 |
| Hold at SS and FF | slack >= 0 | +7.0 ps at FF, +18.2 ps at SS (flow's extraction); sign-off passes | r05, ad9d3b7 |
| Clock-pin slew at TT | at most 60 ps | 106.6 ps on 72 pins (SRAM clock leaves and long cfg_clk leaves) | r05, ad9d3b7 |
| Standard cells | about 48,000 planned | 64,364 at synthesis, 70,462 routed | r05, ad9d3b7 |
| SLVT share | at most 32% | 8.0% of routed cells | r05, ad9d3b7 |
| Starting utilization | 54% | 54.3% at the floorplan, 55.1% placed, 56.8% routed | r05, ad9d3b7 |
| Outline | 1.5:1 rectangle | core 242.946 x 160.920 um (1.51:1), die 247.266 x 165.240 um | r04, 378e403 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | placement and routing blockages; rule script passes on the routed block | r05, ad9d3b7 |
| Power | (for the drop analysis) | 105.7 mW at 1 GHz on the workload run (sign-off power) | r05, ad9d3b7 |
| Static IR drop | at most 3% a rail | 8.35% on VDD (58.4 mV), VSS passes | r05, ad9d3b7 |
| DRC | no class beyond a stock block's | M6.W.2 (116) and V7.M7.EN.1 (22) in the deck's sampled windows, both from the grid's M5-M8 stacked vias | r05, ad9d3b7 |
| Layer RC against extraction | within 5% a layer | M3 -3.3%, M2 -12.9%, M4 -7.7%, M5 -13.8%, M6 -14.0%, M7 not measurable | r05, ad9d3b7 |
| Path correlation, 500 worst | 5% median, 10% p95 | 6.1% median, 7.0% p95 | r05, ad9d3b7 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 113.8 / 68.5 / 58.0 ps worst (14 / 64 / 191 endpoints outside) | r05, ad9d3b7 |
| Scan | 16 chains | 15 core_clk chains of 578 or 579 flip-flops and one cfg_clk chain of 136; the shift simulation passes on the routed netlist | r05, ad9d3b7 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | r05 sign-off |

Timing that touches the fakeram macros rests on their typical-only views, and their power on the stated SRAM figures, so those figures are estimates. The own figures (layer RC, correlation, stage margins) use OpenRCX extraction at SS as sign-off's stand-in.

CI (`.ci/run`) was rehearsed on a clean clone of commit 3d757ce with an empty HOME: 9 passed, 0 failed, in 17.7 minutes on 8 threads while a flow run shared the machine (flow through global placement 688 s, the bench, coverage and mutants 232 s).

## RTL freeze

The RTL was frozen as of commit f3609e6, which r05 implements. From there an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI with the mutant check (`make function`).

The RTL has changed once since, for two failing cases of the review (rows 14 and 16 of the design review): the stream flush (CONTROL.FLUSH) and the synchronizer on the core-reset flag, with the core's wait for the flag's release. Synthesis of the changed RTL gives 65,094 cells, against 64,381 for the r05 RTL in the same run conditions (4 threads, this machine's tools) and 64,364 recorded at r05. The nine added flip-flops and their gates account for little of the difference, and the rest is the mapper's spread over the datapath. The changed RTL has not been placed or routed, so every layout and sign-off figure in this README is r05's and predates the change. The sign-off's crossings check, run on the synthesized netlist in place of the routed one, passes on the new RTL as it does on the old, where it did not see the 62 direct reads of the flag that `make async-reads` lists.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of every unit with all 17 macros, the self-checking testbench (eleven runs, all passing, coverage 99.6% of lines and 99.2% of branches), the mutant check and coverage in CI, the constraints of both modes, the floorplan, scan stitching, the clock tree with the constraints read again after it, hold repair at both corners, routing to GDS, and the sign-off checks of function, logic equivalence, crossings, timing in both modes at every corner, electrical rules, placement, routing, LVS and power.

Open items and known weaknesses:

- Static IR drop is 8.35% on VDD against 3% (r05). The drop is 45 to 58 mV in the rows between the south macros and 10 to 15 mV elsewhere, because the M8 mesh reaches the M5 straps only through M5-M8 stacked vias. The flow now builds the grid with M7 straps (0.544 um at 10.8 um) joined to M6 and M8 (Sokolovite-SCE specification, Power grid). On the r05 placement, OpenROAD's own analysis (90 mW, without the stated SRAM power) gave 1.04% for that grid against 5.15% for the r05 grid. The run that implements it, r07, is under way and not yet recorded.
- The same stacked vias break two DRC rules (M6.W.2, the M6 landing is 1.5 um tall against 640 nm, and V7.M7.EN.1). Holding the stack to 8 rows clears M6.W.2 in a trial on the floorplan, at the cost of more resistance.
- Clock-pin slew at TT is 106.6 ps on 72 pins (r05): the SRAM clock pins (25 fF each) share leaf buffers with registers, and some cfg_clk leaves span up to 97 um. A scripted change on the routed block stopped after 90 minutes on DRT-1231 at pins of untouched nets (r06). The clock-tree stage now gives each SRAM its own leaf buffer and splits leaves that span more than 40 um, ahead of repair, and the routed-block script is gone. Run r07 is the first to carry it.
- The layer RC table, the path correlation and the stage margins miss their targets at r05 (see the table). The platform's table lies 8 to 14% above extraction on most layers. The flow now loads a project table (`flow/tech/layer_rc.tcl`) whose M2 to M6 capacitance is fitted to r05's extraction. It has not yet been measured on a routed block.
- The clock tree is the tree builder's own H-tree from the west pin, not a designed trunk to the lane row. The 109 clock gates sit on a first-level tree of their own, and the register tree is delayed by four `BUFx16f` to match, so registers see about 430 ps of insertion at SS.
- Two mutants survive the draw (a clock gate's test enable inverted, and a lost reset on the sequencer's job-done flag). Both change nothing at the ports, so no port-level test can see them.
- The locked size (`cells = 96000`) is twice the specification's planned 48,000 cells. `signoff/sce.toml` tightens the size ratio to 0.75 so that the synthesized netlist is held to 72,000 cells, and the row stands in `signoff/pending`.
- The specification's unit cell counts are estimates made before synthesis. The measured block is 33% larger (r01).
- The hand-off views (`make flow-handoff`: abstract LEF and a timing model for each corner, each from a session of its own) were written from the r05 database only, not from a signed-off block.
- The bench drives `cfg_clk` at one fixed phase to `core_clk`, so the crossings are not tried at other phases. The bench builds in Verilator only, since Icarus 13 rejects its string `getc` calls.
- The activation and weight inputs take one beat a cycle plus one idle cycle a chunk, because `tready` drops for a cycle after each chunk's first beat. The output streamer needs 10 to 15 cycles for a dense 32-value chunk, which is a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
- The four-state check reads the kit's fakeram models through a run-time copy without their `specify` blocks, which Icarus 13 cannot parse under `-g2012`.
- Four control and reset cases from a second reading of the architecture are settled (review rows 14 to 17). A stream beat left on an input by a core reset is dropped with the new CONTROL.FLUSH before the next start (`test=stale_beats_after_reset` failed before the change). The core-reset flag now reaches the control logic through a synchronizer, and after its reset the core waits for the flag's release before it takes a start (`make async-reads`: 62 flip-flops read the flag directly before, none after). A start after a cfg reset waits behind the running job, and a 0.6 ns core reset lets no aborted start through, as the RTL already did (`test=start_behind_running_job`, `test=short_core_reset`). These RTL changes are synthesized but not yet placed, routed or signed off, and the block now needs a `cfg_clk` period of more than four `core_clk` periods.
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
| `make flow-handoff` | the abstract and the SS, TT and FF timing models of the routed block (`HANDOFF_VARIANT`, `base` by default) |
| `make flow-ci` | synthesis through global placement with the landing checks |
| `make check-floorplan` | the floorplan and scan rule script on the placed block |
| `make function` | the bench, coverage and mutant checks, as CI runs them |
| `make check-floorplan-final` | the floorplan and scan rules on the routed block |
| `make scan-shift`, `own-checks` | the project's own checks on the routed block |
| `make signoff` | the level from a clean checkout: the flow to GDS, `signoff run signoff/sce.toml`, and the project's own checks |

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
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |
