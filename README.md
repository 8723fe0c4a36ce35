# Sokolovite-SCE

**Not signed off.** Run r16 (r15's routed block through the ECO stage again at commit 8f1253f, then `signoff run`) gives SIGNOFF PASS at sce, with setup +5.2 ps at SS and hold +11.2 ps at SS and +8.3 ps at FF. r15 (`make signoff NUM_CORES=12` at commit d1cc362, in r14's clone, whose synthesis, floorplan and global placement were up to date by the digest of their inputs) built that block and also gave SIGNOFF PASS, with hold +1.5 ps at SS on a scan input, which the ECO stage then read from the flow's written constraints and missed. Two items of one project check fail on both: the layer RC table cannot be measured on M7 (3 nets), and M6 reads -6.5% against the 5% limit, new at r15. The placement and global-route stage spreads and the tree stage's `cfg_clk` insertion, which failed at r14, pass. Neither run is a release; release 1.4 (commit dfdd6f9, run r14) holds the hand-off views. The RTL of all three carries the core errors' crossing as a toggle per kind, so a job's first error of a kind is reported however soon after its start it comes. The open items are listed below and in `signoff/pending`.

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, scan, repair and report hooks.

![Routed block (r15)](runs/img/r15_final_small.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (locked limits and r14's record compared); r15 the same | r16, 8f1253f |
| Project checks in the same run | all pass | all pass but two items of the layer RC check: M7 not measurable (3 nets) and M6 at -6.5% (limit 5%) | r16, 8f1253f (r15 the same) |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 | r15, d1cc362 |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +5.2 ps, TNS 0; both modes pass at SS, TT and FF (-12.1 ps before the ECO stage's repair) | r16, 8f1253f |
| Hold at SS and FF | slack >= 0 | +11.2 ps at SS (a scan input), +8.3 ps at FF (r15: +1.5 ps at SS); release 1.4: +7.4 ps and +7.8 ps | r16, 8f1253f |
| Clock-pin slew at TT | at most 60 ps | 33.5 ps, no pin over | r15, d1cc362 |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 278.7 ps at SS, no pin over | r15, d1cc362 |
| Port-register skew | at most 50 ps (core_clk) | 19.8 ps at SS | r15, d1cc362 |
| Clock insertion and skew, extracted | core_clk 250 to 410 ps at SS, 150 to 260 at FF, skew at most 100 and 75 ps; cfg_clk 150 to 230 and 85 to 150 ps, skew 60 and 45 ps | core_clk 306.9 to 353.0 ps (skew 46.0) at SS; 188.0 to 221.6 ps (skew 33.6) at FF; cfg_clk 161.2 to 199.0 ps (skew 37.8) at SS, 93.8 to 119.7 ps at FF | r15, d1cc362 |
| Clock insertion and skew, tree stage | as above | core_clk 324.2 to 376.1 ps (skew 51.9) at SS; 198.3 to 242.8 ps (skew 44.5) at FF; cfg_clk 165.4 to 218.7 ps at SS, 97.4 to 136.4 ps at FF | r15, d1cc362 |
| Standard cells | 48,000 in the requirement's estimate; 65,077 in the specification's plan | 64,188 at synthesis, 66,258 routed | r15, d1cc362 |
| SLVT share | at most 32% | 7.5% | r15, d1cc362 |
| Utilization | at most 70% routed | 54.6% | r15, d1cc362 |
| Outline | die at most 41,460 um2, 1.5:1 | 247.644 x 167.400 um (41,456 um2) | r15, d1cc362 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | blockages; no instance, supply shape or signal net inside | r14, dfdd6f9 |
| Static IR drop | at most 3% a rail | 1.28% VDD (8.95 mV), 1.33% VSS (9.29 mV) at 105.7 mW | r15, d1cc362 |
| DRC | no class beyond a stock block's | no judged marker | r15, d1cc362 |
| Layer RC against extraction | within 5% a layer | M2 +1.4%, M3 +0.1%, M4 +0.6%, M5 -1.1%, M6 -6.5% (fails), unassigned +0.2%, clock -0.2%; M7 not measurable (3 nets) | r15, d1cc362 |
| Path correlation, 500 worst | 5% median, 10% p95 | 2.3% median, 3.0% p95 | r15, d1cc362 |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 40.5 / 24.4 / 20.1 ps (none outside; r14: 63.9 / 28.6 / 27.5 ps) | r15, d1cc362 |
| Scan | 16 chains | 15 core_clk chains of 579 or 580 flip-flops and one cfg_clk chain of 139 (8,827 in all); the shift simulation passes on the routed netlist, with scan_en switched by the tester's rule | r14, dfdd6f9 |
| Timing models against the block | model slack less block slack from -25 to +2 ps, every port and check, SS, TT and FF, both modes | -0.1 to +0.1 ps at the constraints' conditions, -1.1 to +1.3 ps at 45 ps and 10 fF (release 1.4) | r14, dfdd6f9 |
| Abstract supply pins | the routed block's own | VDD and VSS on the M9 straps (24 shapes), M8 as obstructions; pin check passes 517 pins | r14, dfdd6f9 |
| Coverage, mutants | 90% of lines and branches; 85% caught | 99.6% of lines, 99.2% of branches; 29 of 30 | r15, d1cc362 |

Figures through the fakeram macros rest on their typical-only views and the stated SRAM figures, and are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction as the sign-off's stand-in. The run records are `runs/r16_eco_hold.rst`, `runs/r15_margins_cfg_tree.rst` (the routed block and the rows marked r15) and, for release 1.4's views and the rows marked r14, `runs/r14_wire_rc_eco.rst`; the hand-off views and their figures are described in Sokolovite-SCE integration (release 1.4).

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of all units with the 17 macros (frozen at f3609e6 and changed twice since: for two review findings, and for the core errors' crossing, now a toggle per kind so that a job's first error is never lost), the self-checking bench with coverage and the mutant check in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution, scan, hold repair at both corners, routing to GDS, the ECO stage on the extracted block (slew, capacitance and setup), the hand-off views, every check of the sign-off command, and the global-route estimate's bias (corrected at r11).

Open (detail in `signoff/pending` and in Sokolovite-SCE integration, Open items):

- Layer RC: M7 is not measurable (3 nets of 5 um run 90% on it at r15; 20 are needed; three ways to measure it failed), and M6 reads -6.5% at r15 (sampling interval 3.9%; -2.1% at r14 with the same factor), its first miss; a factor recentred on M6's six readings since r09 would still read r15 at -5.1%, so the table is unchanged (`signoff/pending`). M2 to M5 lie within 1.4% at r15.
- The `act_index` endpoints behind the 32-load pick-position distribution read optimistic at every stage before extraction, and the fetch unit's enables from `act_mask_captured` at global route: at r15 four of the latter missed setup by up to 12.1 ps after routing until the ECO stage resized 12 cells (r14: one `act_index` endpoint, 0.5 ps). The fix tried for the distributions (fanout 16) cost 2,023 buffers and was not kept.
- Hold: at r15 +1.5 ps at SS on `scan_in[9]`, which the ECO stage read from the flow's written constraints (their port-budget reference is the tree stage's register) at +6.7 ps and left; from r16 the stage reads the constraints as sign-off does and repairs hold under 5 ps, and r16 reads +11.2 ps at SS and +8.3 ps at FF. Release 1.4 (r14) has +7.4 ps and +7.8 ps; a flat top may see 4 to 6 ps less.
- The stage spreads and the tree stage's `cfg_clk` insertion failed at r14, whose views release 1.4 holds (placement 63.9 ps, global route 27.5 ps, `cfg_clk` 235.8 ps at SS against 230); they pass at r15.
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

Release 1.4 is commit dfdd6f9: `signoff run signoff/sce.toml --release` on the r14 database gives SIGNOFF PASS (29 checks passed, with the locked limits and r13's recorded figures compared), and `make handoff` at that commit built the views from it (run record `runs/r14_wire_rc_eco.rst`). Its RTL carries the error crossing as a toggle per kind. Release 1.3 (aeb01fa, r11) predates that change: its views describe a block that can lose a job's first error of a kind (and its interrupt) when the job before raised the same kind, software cleared the bit between the jobs, and `cfg_clk` is slower than about 12 ns. Release 1.2 (bafa649, r11), 1.1 (7b2dfd7, r10) and 1.0 (6da734b, r09) went before it. The hand-off views are built by `make handoff` from the routed database (variant `eco`). Runs r15 (commit d1cc362) and r16 (8f1253f) also give SIGNOFF PASS (29 checks passed, with r14's recorded figures compared) but are not releases: r15's hold margin at SS is +1.5 ps against release 1.4's +7.4 ps, and r16, which mends it (+11.2 ps), has no hand-off views and no `--release` run. Release 1.4 keeps the hand-off, and `runs/signoff.csv` keeps r14's figures.

CI (`.ci/run`, which calls `make test`) was rehearsed on a clean clone of 26ce39f (code of 8f1253f) with an empty HOME and the locked limits beside: 12 passed, 0 failed, in 20.0 minutes on 6 threads, beside other runs (0d40c88: 12 passed in 20.0 minutes). The commits after it change documents only.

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

`NUM_CORES` sets the flow's threads, 8 by default as in CI and in the run records from r04 to r12; r13 to r15 ran at 12. Runs repeat exactly at a fixed count.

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
