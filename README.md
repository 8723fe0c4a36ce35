# Sokolovite-SCE

**Not signed off.** Run r14 (`make signoff NUM_CORES=12` in a clean clone of commit 99efa24, brought to bc18a10 and then dfdd6f9 with each stage redone where its inputs' content changed) gives SIGNOFF PASS at sce, and release 1.4 (commit dfdd6f9) holds its views. Three of the project's own checks fail in that same run, in four items: the layer RC table cannot be measured on M7 (3 nets), the stage spreads exceed their limits at placement (63.9 ps on 3 of 200 endpoints, limit 60) and at global route (27.5 ps, 4 of 200 outside 25 ps), and the tree stage's estimate puts one `cfg_clk` flip-flop at 235.8 ps of insertion at SS against a 230 ps bound (225.0 ps extracted, within it). Its RTL carries the core errors' crossing as a toggle per kind, so a job's first error of a kind is reported however soon after its start it comes. The open items are listed below and in `signoff/pending`.

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, scan, repair and report hooks.

![Routed block (r14)](runs/img/r14_final_small.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (locked limits and r13's record compared) | r14, dfdd6f9 |
| Project checks in the same run | all pass | all pass but four items of three checks: layer RC of M7 (3 nets), the stage spreads of placement (63.9 ps on 3 of 200 endpoints, limit 60) and global route (27.5 ps, 4 of 200 outside 25 ps), and the clock tree at the tree stage (`cfg_clk` up to 235.8 ps at SS, bound 230) | r14, dfdd6f9 |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 | r14, dfdd6f9 |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +6.7 ps, TNS 0; both modes pass at SS, TT and FF (-0.5 ps before the ECO stage's repair) | r14, dfdd6f9 |
| Hold at SS and FF | slack >= 0 | +7.4 ps at SS (a scan input), +7.8 ps at FF | r14, dfdd6f9 |
| Clock-pin slew at TT | at most 60 ps | 33.4 ps, no pin over | r14, dfdd6f9 |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 268.6 ps at SS, no pin over | r14, dfdd6f9 |
| Port-register skew | at most 50 ps (core_clk) | 16.7 ps at SS | r14, dfdd6f9 |
| Clock insertion and skew, extracted | core_clk 250 to 410 ps at SS, 150 to 260 at FF, skew at most 100 and 75 ps; cfg_clk 150 to 230 and 85 to 150 ps, skew 60 and 45 ps | core_clk 290.0 to 344.6 ps (skew 54.6) at SS; 176.3 to 216.5 ps (skew 40.2) at FF; cfg_clk 176.8 to 225.0 ps (skew 48.2) at SS | r14, dfdd6f9 |
| Clock insertion and skew, tree stage | as above | core_clk 303.9 to 374.4 ps (skew 70.4) at SS; 185.5 to 241.3 ps (skew 55.8) at FF; cfg_clk 180.1 to 235.8 ps (skew 55.7) at SS, over its bound | r14, dfdd6f9 |
| Standard cells | 48,000 in the requirement's estimate; 65,077 in the specification's plan | 64,188 at synthesis, 66,463 routed | r14, dfdd6f9 |
| SLVT share | at most 32% | 7.2% | r14, dfdd6f9 |
| Utilization | at most 70% routed | 54.6% | r14, dfdd6f9 |
| Outline | die at most 41,460 um2, 1.5:1 | 247.644 x 167.400 um (41,456 um2) | r14, dfdd6f9 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | blockages; no instance, supply shape or signal net inside | r14, dfdd6f9 |
| Static IR drop | at most 3% a rail | 1.28% VDD (8.9 mV), 1.33% VSS (9.3 mV) at 105.6 mW | r14, dfdd6f9 |
| DRC | no class beyond a stock block's | no judged marker | r14, dfdd6f9 |
| Layer RC against extraction | within 5% a layer | M2 -0.5%, M3 -0.6%, M4 +0.8%, M5 +2.3%, M6 -2.1%, unassigned +0.4%, clock +0.7%; M7 not measurable (3 nets) | r14, dfdd6f9 |
| Path correlation, 500 worst | 5% median, 10% p95 | 2.2% median, 2.8% p95 | r14, dfdd6f9 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 63.9 / 28.6 / 27.5 ps (3 / 0 / 4 endpoints outside) | r14, dfdd6f9 |
| Scan | 16 chains | 15 core_clk chains of 579 or 580 flip-flops and one cfg_clk chain of 139 (8,827 in all); the shift simulation passes on the routed netlist, with scan_en switched by the tester's rule | r14, dfdd6f9 |
| Timing models against the block | model slack less block slack from -25 to +2 ps, every port and check, SS, TT and FF, both modes | -0.1 to +0.1 ps at the constraints' conditions, -1.1 to +1.3 ps at 45 ps and 10 fF (release 1.4) | r14, dfdd6f9 |
| Abstract supply pins | the routed block's own | VDD and VSS on the M9 straps (24 shapes), M8 as obstructions; pin check passes 517 pins | r14, dfdd6f9 |
| Coverage, mutants | 90% of lines and branches; 85% caught | 99.6% of lines, 99.2% of branches; 29 of 30 | r14, dfdd6f9 |

Figures through the fakeram macros rest on their typical-only views and the stated SRAM figures, and are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction as the sign-off's stand-in. The run record is `runs/r14_wire_rc_eco.rst`, whose views are release 1.4's; the hand-off views and their figures are described in Sokolovite-SCE integration.

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of all units with the 17 macros (frozen at f3609e6 and changed twice since: for two review findings, and for the core errors' crossing, now a toggle per kind so that a job's first error is never lost), the self-checking bench with coverage and the mutant check in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution, scan, hold repair at both corners, routing to GDS, the ECO stage on the extracted block (slew, capacitance and setup), the hand-off views, every check of the sign-off command, and the global-route estimate's bias (corrected at r11).

Open (detail in `signoff/pending` and in Sokolovite-SCE integration, Open items):

- Layer RC of M7: 3 nets of 5 um run 90% on M7 (r14), 20 are needed; three ways to measure it failed (`signoff/pending`). M2 to M6 lie within 2.3% at r14 (M2 and M5 were off by -5.4% and +6.2% at r13, before the table was recentred).
- Stage spreads at r14: placement 63.9 ps with 3 of 200 endpoints outside 60 ps (51.3 ps at r13), at lane 3's and lane 4's pick logic (`pick_position`, `act_index`), whose slack the placement stage reads up to 83.9 ps above sign-off; global route 27.5 ps with 4 outside 25 ps (11 at r13, 2 at r11), all at the fetch unit's enables from `act_mask_captured[12]`. The tree stage passes (28.6 ps; 40.2 ps at r13).
- Clock insertion at the tree stage: the estimate puts `u_cfg.cfg_rdata[15]` at 235.8 ps at SS against the 230 ps bound (r14; 220.1 ps at r13); extracted it reads 225.0 ps, within the bound.
- The `act_index` endpoints behind the 32-load pick-position distribution read optimistic at every stage before extraction: up to 24.6 ps at global route (r10), and at r14 one of them missed setup by 0.5 ps after routing until the ECO stage swapped one of its buffers to SLVT. The fix tried (fanout 16) cost 2,023 buffers and was not kept.
- Hold is +7.8 ps at FF and +7.4 ps at SS (r14); a flat top may see 4 to 6 ps less.
- The global-route stage report still times with the uncorrected estimate.
- Two engines timed from the release 1.4 models read their links at most 3.8 ps optimistic (a hold at FF, above the 2 ps that the block's own comparison allows; not traced) and up to 18.5 ps pessimistic against their netlists (`make two-engines`, r14); the top's own nets had no parasitics.
- The late arcs of the three reset-gated handshake outputs take the reset release path, pessimistic for a receiver's setup check.
- One mutant survives: a clock gate's test enable inverted (design review, row 29).
- The locked size (96,000 cells) is twice the requirement's estimate; `signoff/sce.toml` tightens it to 72,000 (`signoff/pending`).
- Figures through the fakeram macros rest on typical-only views and are estimates.
- The scan shift simulation checks continuity, length and inversion, not order, and has no timing.
- In test mode a core reset pulse must span a `cfg_clk` edge (design review, row 25).
- The streams take one idle cycle a chunk, and the output streamer's 10 to 15 cycles a dense chunk leave a thin margin for a 1x1 single-chunk layer.

## Release

Release 1.4 is commit dfdd6f9: `signoff run signoff/sce.toml --release` on the r14 database gives SIGNOFF PASS (29 checks passed, with the locked limits and r13's recorded figures compared), and `make handoff` at that commit built the views from it (run record `runs/r14_wire_rc_eco.rst`). Its RTL carries the error crossing as a toggle per kind. Release 1.3 (aeb01fa, r11) predates that change: its views describe a block that can lose a job's first error of a kind (and its interrupt) when the job before raised the same kind, software cleared the bit between the jobs, and `cfg_clk` is slower than about 12 ns. Release 1.2 (bafa649, r11), 1.1 (7b2dfd7, r10) and 1.0 (6da734b, r09) went before it. The hand-off views are built by `make handoff` from the routed database (variant `eco`).

CI (`.ci/run`, which calls `make test`) was rehearsed on a clean clone of 9330430 with an empty HOME and the locked limits beside: 12 passed, 0 failed, in 18.7 minutes on 6 threads, beside other runs. The commits after it change documents only.

## Commands

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs on every landing (the test command) |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO stage on the extracted block, `signoff run signoff/sce.toml`, the hand-off views and every project check with its bad inputs |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final`, `flow-eco` | the flow by stage in `build/flow/`, each stage redone when its inputs' content changes |
| `make handoff`, `handoff-bad` | the hand-off views in `build/handoff/eco/` with the models' comparison against the block, and the rejection of bad abstracts and models |
| `make two-engines` | two engines linked in a small top level, timed from the models and from the netlists with their parasitics (not in CI or `make signoff`) |
| `make own-checks`, `own-checks-bad` | SLVT share, utilization, layer RC, correlation, stage margins, clock insertion and skew on the routed block, and their bad inputs |
| `make scan-shift`, `scan-shift-bad` | the shift simulation through all 16 chains of the routed netlist, and its bad inputs |
| `make check-floorplan-final`, `check-floorplan-chain-bad` | the floorplan and scan rules on the routed block, and a broken chain |
| `make function`, `bench`, `mutants`, `model`, `cases`, `xcheck`, `async-reads`, `next-error-bad` | the bench, coverage and mutants; the reference model; the cases; the four-state reset simulation; the core-reset flag's readers; the lost-error run on the earlier error crossing |
| `make clock-stages`, `estimate-bias`, `layer-fit` | reports on the routed block: clock stage delays, the estimates' bias, the layer table by a fit across layers |

`NUM_CORES` sets the flow's threads, 8 by default as in CI and in the run records from r04 to r12; r13 and r14 ran at 12. Runs repeat exactly at a fixed count.

## The project's own checks

`signoff` judges the design; these scripts cover what it does not. Each was seen to fail on a bad input.

| Check | Command | Bad input that it rejects |
|---|---|---|
| Reference model self-test | `make model` | the model with the requantizer's rounding term dropped (made once) |
| Generated cases equal their generator's output | `make cases-check` | a changed digit and a deleted file (made once) |
| Four-state reset simulation | `make xcheck` | `make xcheck-bad`: the RTL with the first cfg reset removed |
| Only the synchronizer samples the core-reset flag | `make async-reads` | `make async-reads-bad`: control logic reading the flag directly |
| A job's first error of a kind reaches STATUS after a job that raised it (bench run `next_job_errors`, in `make function`) | `make bench` | `make next-error-bad`: the earlier crossing, a per-job level seen on its rising edge (7 second jobs lose their error) |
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
- Python 3.11 (standard library only), make, rsync, jq and patch, which `.ci/run` installs from Debian's packages when they are missing.

## Layout

`rtl/` SystemVerilog; `tb/` benches; `model/` reference model and case generator; `tests/cases/` cases and bad inputs; `flow/` ORFS configuration, constraints and hooks; `scripts/` the project's checks and reports; `signoff/` sign-off configuration, locked limits and open items; `doc/` specification, interface, integration notes, flow set-up, review table; `runs/` the run table and records.
