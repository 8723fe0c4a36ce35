# Sokolovite-SCE

**Not signed off.** Run r17 (`make flow-eco NUM_CORES=12` at commit 8c5e56a on a clean clone, then `signoff run`, `make handoff` and the project checks at a4e231e) gives SIGNOFF PASS at sce, with setup +6.9 ps at SS and hold +9.4 ps at SS and +11.6 ps at FF, and its hand-off views are release 1.5. Its RTL carries the core errors' crossing as a toggle per kind, so a job's first error of a kind is reported however soon after its start it comes, and the core-reset flag clears that crossing's control side as the pin falls, so a core reset sets no error bit. Project checks fail on r17 in five items: the layer RC table reads M2 -5.9% and M5 -7.9% against the 5% limit and cannot be measured on M7, and the placement and tree-stage spreads exceed their limits on input-port paths that the tree stage's hold repair lengthens. M6, which missed at r15 and r16, passes (+0.7%). The open items are listed below and in `signoff/pending`.

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, clock-tree, scan, repair and report hooks.

![Routed block (r17)](runs/img/r17_final_small.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (locked limits and r14's record compared) | r17, a4e231e |
| Project checks in the same run | all pass | all pass but five items: layer RC of M2 (-5.9%) and M5 (-7.9%), M7 not measurable (0 nets), and the placement and tree-stage spreads | r17, a4e231e |
| Matched MACs a cycle, workload | at least 15.5 | 16.00 | r17, a4e231e |
| Setup at SS, func, 1000 ps | slack >= 0 after extraction | +6.9 ps, TNS 0; both modes pass at SS, TT and FF | r17, 8c5e56a |
| Hold at SS and FF | slack >= 0 | +9.4 ps at SS (a scan input), +11.6 ps at FF | r17, 8c5e56a |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps, no pin over | r17, 8c5e56a |
| Data-pin slew, every corner | at most 320 ps (Liberty) | 294.4 ps at SS, no pin over | r17, 8c5e56a |
| Port-register skew | at most 50 ps (core_clk) | 17.7 ps at SS | r17, 8c5e56a |
| Clock insertion and skew, extracted | core_clk 250 to 410 ps at SS, 150 to 260 at FF, skew at most 100 and 75 ps; cfg_clk 150 to 230 and 85 to 150 ps, skew 60 and 45 ps | core_clk 279.1 to 345.0 ps (skew 65.9) at SS; 172.3 to 215.2 ps (skew 42.9) at FF; cfg_clk 160.6 to 186.7 ps (skew 26.1) at SS, 94.5 to 110.6 ps at FF | r17, 8c5e56a |
| Clock insertion and skew, tree stage | as above | core_clk 300.8 to 377.9 ps (skew 77.1) at SS; 185.5 to 244.4 ps (skew 58.9) at FF; cfg_clk 176.6 to 208.2 ps at SS, 108.2 to 133.2 ps at FF | r17, 8c5e56a |
| Standard cells | 48,000 in the requirement's estimate; 65,077 in the specification's plan | 64,531 at synthesis, 66,667 routed | r17, 8c5e56a |
| SLVT share | at most 32% | 8.4% | r17, 8c5e56a |
| Utilization | at most 70% routed | 54.7% | r17, 8c5e56a |
| Outline | die at most 41,460 um2, 1.5:1 | 247.644 x 167.400 um (41,456 um2) | r17, 8c5e56a |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | blockages; no instance, supply shape or signal net inside | r17, 8c5e56a |
| Static IR drop | at most 3% a rail | 1.26% VDD (8.79 mV), 1.38% VSS (9.63 mV) at 105.8 mW | r17, 8c5e56a |
| DRC | no class beyond a stock block's | no judged marker | r17, 8c5e56a |
| Layer RC against extraction | within 5% a layer | M2 -5.9% (fails), M3 -0.8%, M4 +0.9%, M5 -7.9% (fails), M6 +0.7%, unassigned +0.6%, clock +0.2%; M7 not measurable (0 nets) | r17, 8c5e56a |
| Path correlation, 500 worst | 5% median, 10% p95 | 2.6% median, 3.5% p95 | r17, 8c5e56a |
| Stage margins, 200 worst | 60 / 40 / 25 ps | 231.6 (fails, 8 outside) / 52.8 (fails, 1 outside) / 23.5 ps; r15: 40.5 / 24.4 / 20.1 ps | r17, 8c5e56a |
| Scan | 16 chains | 15 core_clk chains of 579 or 580 flip-flops and one cfg_clk chain of 127 (8,815 in all); the shift simulation passes on the routed netlist, with scan_en switched by the tester's rule | r17, 8c5e56a |
| Timing models against the block | model slack less block slack from -25 to +2 ps, every port and check, SS, TT and FF, both modes | -0.2 to +0.2 ps at the constraints' conditions, -1.2 to +1.4 ps at 45 ps and 10 fF (release 1.5) | r17, a4e231e |
| Abstract supply pins | the routed block's own | VDD and VSS on the M9 straps (24 shapes), M8 as obstructions; pin check passes 517 pins | r17, a4e231e |
| Coverage, mutants | 90% of lines and branches; 85% caught | 99.6% of lines, 99.2% of branches; 29 of 30 | r17, a4e231e |

Figures through the fakeram macros rest on their typical-only views and the stated SRAM figures, and are estimates. The own figures (layer RC, correlation, stage margins, clock insertion) use OpenRCX extraction as the sign-off's stand-in. The run record is `runs/r17_core_reset_errors.rst`; the hand-off views and their figures are described in Sokolovite-SCE integration (release 1.5).

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of all units with the 17 macros (frozen at f3609e6 and changed three times since: for two review findings, for the core errors' crossing, now a toggle per kind so that a job's first error is never lost, and for the core reset's effect on that crossing, which the core-reset flag now clears as the pin falls), the self-checking bench with coverage and the mutant check in CI, the constraints of both modes, the fixed outline and floorplan, the power grid, the designed clock distribution, scan, hold repair at both corners, routing to GDS, the ECO stage on the extracted block (slew, capacitance and setup), the hand-off views, every check of the sign-off command, and the global-route estimate's bias (corrected at r11).

Open (detail in `signoff/pending` and in Sokolovite-SCE integration, Open items):

- Layer RC: at r17 M2 reads -5.9% and M5 -7.9% (samples of 188 and 81 nets, sampling intervals 5.6% and 6.9%; +1.4% and -1.1% at r15 with the same factors), new misses, and M7 is not measurable (0 nets of 5 um run 90% on it; 20 are needed; three ways to measure it failed). M6 passes (+0.7%) after its factor was recentred on its readings from r09 to r15 (-6.5% at r15). `make layer-segments`, which charges every signal net's RC segments to their layers, reads M2 +10.4% and M7 -9.6% against the same table, so the fit basis of the table is itself open (`signoff/pending`).
- Stage spreads at r17: placement 231.6 ps on 8 of 200 endpoints (limit 60 ps) and the tree stage 52.8 ps on one (limit 40 ps), new misses (r15: 40.5 and 24.4 ps). The placement outliers are input-port paths that the tree stage's hold repair lengthens (746 hold buffers, 278 at r15): at FF the port budgets' reference register, behind a gate copy, is clocked about 40 ps before the ungated capture registers. Why r17 needed three times r15's buffers is not traced (`signoff/pending`).
- The `act_index` endpoints behind the 32-load pick-position distribution and the fetch unit's enables from `act_mask_captured` read optimistic before extraction; at r15 the ECO stage had to repair four of the latter (up to 12.1 ps), at r17 none missed. The fix tried for the distributions (fanout 16) cost 2,023 buffers and was not kept.
- Hold is +9.4 ps at SS and +11.6 ps at FF (r17); a flat top may see 4 to 6 ps less.
- The global-route stage report still times with the uncorrected estimate.
- Two engines timed from the release 1.5 models read their links at most 0.9 ps optimistic and up to 16.9 ps pessimistic against their netlists (`make two-engines`, r17); the top's own nets had no parasitics. The 3.8 ps optimism of release 1.4's models was not traced.
- The late arcs of the three reset-gated handshake outputs take the reset release path, pessimistic for a receiver's setup check.
- One mutant survives: a clock gate's test enable inverted (design review, row 29).
- The locked size (96,000 cells) is twice the requirement's estimate; `signoff/sce.toml` tightens it to 72,000 (`signoff/pending`).
- Figures through the fakeram macros rest on typical-only views and are estimates.
- The scan shift simulation checks continuity, length and inversion, not order, and has no timing.
- In test mode a core reset pulse must span a `cfg_clk` edge (design review, row 25).
- The streams take one idle cycle a chunk, and the output streamer's 10 to 15 cycles a dense chunk leave a thin margin for a 1x1 single-chunk layer.

## Release

Release 1.5 is commit 98099c6: `signoff run signoff/sce.toml --release` on the r17 database from a clone of that commit gives SIGNOFF PASS (29 checks passed, with the locked limits and r14's recorded figures compared, 1,047 s), and `make handoff` at a4e231e built the views from it (ECO database sha256 b20313b2089f, flow inputs those of 8c5e56a, run record `runs/r17_core_reset_errors.rst`). Its RTL carries both error-crossing mends. Release 1.4 (dfdd6f9, r14) went before it: its RTL carries the toggle per kind, but a core reset there can set the error bits of kinds raised by earlier jobs. Release 1.3 (aeb01fa, r11) predates the toggles: its views describe a block that can lose a job's first error of a kind (and its interrupt) when the job before raised the same kind, software cleared the bit between the jobs, and `cfg_clk` is slower than about 12 ns. Release 1.2 (bafa649, r11), 1.1 (7b2dfd7, r10) and 1.0 (6da734b, r09) went before them. The hand-off views are built by `make handoff` from the routed database (variant `eco`). Runs r15 (d1cc362) and r16 (8f1253f) gave SIGNOFF PASS but were not released. `runs/signoff.csv` holds r17's figures, written by `signoff run signoff/sce.toml --record` on the r17 database at 98099c6 (SIGNOFF PASS, 28 passed).

CI (`.ci/run`, which calls `make test`) was rehearsed on a clean clone of 6aafbe4 with an empty HOME and the locked limits beside: 13 passed, 0 failed, in 15.4 minutes on 6 threads, beside other runs. The commits after it change documents only.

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
| `make function`, `bench`, `mutants`, `model`, `cases`, `xcheck`, `async-reads`, `next-error-bad`, `core-reset-errors` | the bench, coverage and mutants; the reference model; the cases; the four-state reset simulation; the core-reset flag's readers; the lost-error run on the earlier error crossing; the core-reset run with the flag at the third `cfg_clk` edge |
| `make clock-stages`, `estimate-bias`, `layer-fit`, `layer-segments` | reports on the routed block: clock stage delays, the estimates' bias, the layer table by a fit across layers and by every net's RC segments |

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
| A core reset sets no error bit, with the core-reset flag at the second (bench run `core_reset`, in `make function`) or the third `cfg_clk` edge after the pin's fall (`tests/core_reset_errors/sce_flag_hold_tb.sv`, at 4.002, 10 and 20 ns) | `make core-reset-errors` | the same, on a copy whose error crossing sees the flag only through its synchronizer (6 reads with error bits at each period) |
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
