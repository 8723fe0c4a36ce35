# Sokolovite-SCE

**Not signed off.** Run r11 (`make signoff` on a clean checkout of commit 823cf19) gives SIGNOFF PASS at sce, but two of the project's own checks fail in that same run: M7 of the layer RC table carries too little wire to measure (one net), and the global-route stage spread lies 0.9 ps over its 25 ps limit on 2 of the 200 worst endpoints. Release 1.3 is commit aeb01fa, on the r11 database (rebuilt by run r12), with early and late timing models that lie within 0.1 ps of the routed block and supply pins on the block's own M9 straps. The open items are listed below and in `signoff/pending`.

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, scan, repair and report hooks.

![Routed block (r11)](runs/img/r11_final_small.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (r10's record compared) | r11, 823cf19 |
| Project checks in the same run | all pass | all pass but two: layer RC of M7 (1 net) and the global-route stage spread (25.9 ps on 2 of 200 endpoints) | r11, 823cf19 |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 | r11, 823cf19 |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +10.2 ps, TNS 0; both modes pass at SS, TT and FF | r11, 823cf19 |
| Hold at SS and FF | slack >= 0 | +8.5 ps at SS (a scan input), +8.0 ps at FF (a scan link) | r11, 823cf19 |
| Clock-pin slew at TT | at most 60 ps | 34.7 ps, no pin over | r11, 823cf19 |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 287.4 ps at SS, no pin over | r11, 823cf19 |
| Port-register skew | at most 50 ps (core_clk) | 24.7 ps at SS | r11, 823cf19 |
| Clock insertion and skew, extracted | core_clk 250 to 410 ps at SS, 150 to 260 at FF, skew at most 100 and 75 ps; cfg_clk 150 to 230 and 85 to 150 ps, skew 60 and 45 ps | core_clk 289.8 to 341.1 ps (skew 51.3) at SS; 176.6 to 216.4 ps (skew 39.9) at FF; cfg_clk 174.6 to 194.4 ps at SS | r11, 823cf19 |
| Clock insertion and skew, tree stage | as above | core_clk 313.5 to 381.9 ps (skew 68.5) at SS; 191.3 to 248.2 ps (skew 56.9) at FF | r11, 823cf19 |
| Standard cells | 48,000 in the requirement's estimate; 65,077 in the specification's plan | 65,077 at synthesis, 68,010 routed | r11, 823cf19 |
| SLVT share | at most 32% | 7.3% | r11, 823cf19 |
| Utilization | at most 70% routed | 55.1% | r11, 823cf19 |
| Outline | die at most 41,460 um2, 1.5:1 | 247.644 x 167.400 um (41,456 um2) | r11, 823cf19 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | blockages; no instance, supply shape or signal net inside | r11, 823cf19 |
| Static IR drop | at most 3% a rail | 1.24% VDD (8.7 mV), 1.32% VSS (9.2 mV) at 105.7 mW | r11, 823cf19 |
| DRC | no class beyond a stock block's | no judged marker | r11, 823cf19 |
| Layer RC against extraction | within 5% a layer | M2 -2.1%, M3 +0.5%, M4 +1.3%, M5 +2.1%, M6 +2.2%, unassigned +0.5%, clock -0.5%; M7 not measurable (1 net) | r11, 823cf19 |
| Path correlation, 500 worst | 5% median, 10% p95 | 3.0% median, 3.9% p95 | r11, 823cf19 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 34.8 / 28.4 / 25.9 ps (0 / 0 / 2 endpoints outside) | r11, 823cf19 |
| Scan | 16 chains | 15 core_clk chains of 578 or 579 flip-flops and one cfg_clk chain of 139; the shift simulation passes on the routed netlist, with scan_en switched by the tester's rule | r11, 823cf19 |
| Timing models against the block | model slack less block slack from -25 to +2 ps, every port and check, SS, TT and FF, both modes | -0.1 to +0.1 ps at the constraints' conditions, -1.3 to +1.5 ps at 45 ps and 10 fF | r12, aeb01fa |
| Abstract supply pins | the routed block's own | VDD and VSS on the M9 straps (24 shapes), M8 as obstructions; pin check passes 517 pins | r12, aeb01fa |
| Coverage, mutants | 90% of lines and branches; 85% caught | 99.6% of lines, 99.2% of branches; 29 of 30 | r11, 823cf19 |

Figures through the fakeram macros rest on their typical-only views and the stated SRAM figures, and are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction as the sign-off's stand-in. The run record is `runs/r11_closing_pass.rst`, and that of the release 1.3 views `runs/r12_handoff_models.rst`; the hand-off views and their figures are described in Sokolovite-SCE integration.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of all units with the 17 macros (frozen at f3609e6 and changed once since, for two review findings), the self-checking bench with coverage and the mutant check in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution, scan, hold repair at both corners, routing to GDS, the slew ECO stage, the hand-off views, every check of the sign-off command, and the global-route estimate's bias (corrected at r11).

Open (detail in `signoff/pending` and in Sokolovite-SCE integration, Open items):

- Layer RC of M7: one net of 5 um runs 90% on M7; three ways to measure it failed (`signoff/pending`).
- Global-route stage spread: 25.9 ps on two endpoints against 25 ps, after the estimate's pin-tie bias was corrected (101 outside at r10).
- The `act_index` endpoints behind the 32-load pick-position distribution read up to 24.6 ps optimistic at global route (r10); the fix tried (fanout 16) cost 2,023 buffers and was not kept.
- Hold is +8.0 ps at FF and +8.5 ps at SS; a flat top may see 4 to 6 ps less.
- The global-route stage report still times with the uncorrected estimate.
- Two engines timed from the models read their links at most 1.9 ps optimistic and up to 17.4 ps pessimistic against their netlists at SS (`make two-engines`, r12); the top's own nets had no parasitics.
- The late arcs of the three reset-gated handshake outputs take the reset release path, pessimistic for a receiver's setup check.
- One mutant survives: a clock gate's test enable inverted (design review, row 29).
- The locked size (96,000 cells) is twice the requirement's estimate; `signoff/sce.toml` tightens it to 72,000 (`signoff/pending`).
- Figures through the fakeram macros rest on typical-only views and are estimates.
- The scan shift simulation checks continuity, length and inversion, not order, and has no timing.
- In test mode a core reset pulse must span a `cfg_clk` edge (design review, row 25).
- The streams take one idle cycle a chunk, and the output streamer's 10 to 15 cycles a dense chunk leave a thin margin for a 1x1 single-chunk layer.

## Release

Release 1.3 is commit aeb01fa: `signoff run signoff/sce.toml --release` on the r11 database gives SIGNOFF PASS (29 checks passed, with the locked limits and r11's recorded figures compared), and `make handoff` from a clean checkout of it built the views (run record `runs/r12_handoff_models.rst`). Its flow inputs are those of 823cf19, from which `make signoff` built that database, here rebuilt bit for bit on a new machine. It is not signed off, for the open items above. Release 1.2 (bafa649, r11), 1.1 (7b2dfd7, r10) and 1.0 (6da734b, r09) went before it; 1.3 changes the hand-off views alone. The hand-off views are built by `make handoff` from the routed database (variant `eco`).

CI (`.ci/run`, which calls `make test`) was rehearsed on a clean clone of aeb01fa with an empty HOME: 11 passed, 0 failed, in 18.3 minutes on 8 threads beside the two-engine timing. The commits after aeb01fa change documents and records only.

## Commands

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs on every landing (the test command) |
| `make signoff` | from a clean checkout: the flow to GDS, the slew ECO stage, `signoff run signoff/sce.toml`, the hand-off views and every project check with its bad inputs |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-eco` | the flow by stage in `build/flow/`, each stage redone when its inputs' content changes |
| `make handoff`, `handoff-bad` | the hand-off views in `build/handoff/eco/` with the models' comparison against the block, and the rejection of bad abstracts and models |
| `make two-engines` | two engines linked in a small top level, timed from the models and from the netlists with their parasitics (not in CI or `make signoff`) |
| `make own-checks`, `own-checks-bad` | SLVT share, utilization, layer RC, correlation, stage margins, clock insertion and skew on the routed block, and their bad inputs |
| `make scan-shift`, `scan-shift-bad` | the shift simulation through all 16 chains of the routed netlist, and its bad inputs |
| `make check-floorplan-final`, `check-floorplan-chain-bad` | the floorplan and scan rules on the routed block, and a broken chain |
| `make function`, `bench`, `mutants`, `model`, `cases`, `xcheck`, `async-reads` | the bench, coverage and mutants; the reference model; the cases; the four-state reset simulation; the core-reset flag's readers |
| `make clock-stages`, `estimate-bias`, `layer-fit` | reports on the routed block: clock stage delays, the estimates' bias, the layer table by a fit across layers |

`NUM_CORES` sets the flow's threads, 8 by default as in CI and in every run record from r04 on; runs repeat exactly at a fixed count.

## The project's own checks

`signoff` judges the design; these scripts cover what it does not. Each was seen to fail on a bad input.

| Check | Command | Bad input that it rejects |
|---|---|---|
| Reference model self-test | `make model` | the model with the requantizer's rounding term dropped (made once) |
| Generated cases equal their generator's output | `make cases-check` | a changed digit and a deleted file (made once) |
| Four-state reset simulation | `make xcheck` | `make xcheck-bad`: the RTL with the first cfg reset removed |
| Only the synchronizer samples the core-reset flag | `make async-reads` | `make async-reads-bad`: control logic reading the flag directly |
| Floorplan and scan rules | `make check-floorplan` (CI: `check-floorplan-ci`), `check-floorplan-final` | `make check-floorplan-bad`, `check-floorplan-chain-bad` |
| Scan shift through all 16 chains, with the tester's `scan_en` rule | `make scan-shift` | `make scan-shift-bad`: a cut chain, a moved SI, a wrong length, a late `scan_en` |
| SLVT share, utilization, layer RC, correlation, stage margins, clock insertion and skew | `make own-checks` | `make own-checks-bad`: an SLVT copy, a 50% utilization limit, an M3 table 10% high, an estimate from a table 1.5 times the platform's, the SLVT copy as the placement stage, clock targets of 1 ps of skew |
| Hand-off LEF pins, supply pins included, against the routed block | `make handoff` | `make handoff-bad`: a pin on another layer, of the other direction, left out, supply pins on M8 |
| Timing models against the routed block, every port and check, both modes, three corners | `make handoff` | `make handoff-bad`: early tables equal to the late ones, checks without the block's derate |
| Landing checks after global placement | `make flow-ci` | a misspelled port, missing output delays, an R90 or unplaced macro, a disconnected VDD pin (each made once) |

The shift-mode endpoint check of `flow-ci` prints NOT CHECKED, because OpenSTA gives no clock edge to registers behind a clock gate whose test enable is held at 1; `signoff run --early` covers those endpoints in the same CI run.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and Yosys with read_slang.
- ImageMagick's `convert`, Verilator 5, Icarus Verilog 13.
- Python 3.11 (standard library only), make, rsync and jq, which `.ci/run` installs from Debian's packages when they are missing.

## Layout

`rtl/` SystemVerilog; `tb/` benches; `model/` reference model and case generator; `tests/cases/` cases and bad inputs; `flow/` ORFS configuration, constraints and hooks; `scripts/` the project's checks and reports; `signoff/` sign-off configuration, locked limits and open items; `doc/` specification, interface, integration notes, flow set-up, review table; `runs/` the run table and records.
