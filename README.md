# Sokolovite-SCE

The SCE is a dual-sparse INT8 convolution engine for an edge vision NPU. Activations and weights arrive on 128-bit AXI4-Stream ports as 32-channel chunks, each an occupancy mask followed by the nonzero values. Eight lanes AND the two masks, locate every matched pair by prefix counts and multiply two pairs a cycle into saturating 24-bit accumulators, so the engine peaks at 16 matched multiply-accumulates a cycle. Two requantizers, ReLU and a magnitude threshold produce the output chunks, which leave on a third stream. The block is implemented flat on ASAP7 at 1.0 GHz with 17 fakeram macros, through OpenROAD-flow-scripts with the project's own floorplan, power-grid, scan and report hooks.

**The block is not signed off.** The design has been placed, not yet routed: clock tree, routing, GDS and the full sign-off run come with the first full pass.

![Placed block (r04)](runs/img/r04_place.png)

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Matched MACs a cycle, workload | at least 15.5 | 16.00 (3-cycle steps: 16.00) | bench test=workload, 4a82be8 |
| Setup at SS, func, 1000 ps | slack >= 0 after routing | +27.9 ps, TNS 0, at placement (estimate, placement parasitics) | r04, 378e403 |
| Hold at SS and FF | slack >= 0 | not run yet (no clock tree) | due: first full pass |
| Standard cells | about 48,000 planned | 63,877 at synthesis, 71,295 placed (8,800 of them scan-input ties) | r01 f2f7330, r04 378e403 |
| SLVT share | at most 32% | 7.2% of placed cells | r04, 378e403 |
| Starting utilization | 54% | 54.3% at the floorplan, 55.1% placed | r04, 378e403 |
| Outline | 1.5:1 rectangle | core 242.946 x 160.920 um (1.51:1), die 247.266 x 165.240 um | r04, 378e403 |
| Keep-out | south-east, 20% x 30%, M6 and M7 only | placement and routing blockages; rule script passes | r04, 378e403 |
| Static IR drop | at most 3% a rail | not run yet | due: first full pass |
| Layer RC, path correlation, stage margins | 5%, 5% median and 10% p95, 60/40/25 ps | not run yet | due: first full pass |
| Scan | 16 chains | 8,814 flip-flops swapped to scan cells, chains not yet stitched | r04, 378e403 |

Figures marked as placement figures use placement parasitics and the fakeram timing views, which are typical-only, so they are estimates.

CI (`.ci/run`) was rehearsed on a clean clone of commit e624362 with an empty HOME: 9 passed, 0 failed, in about 16 minutes on 8 threads (flow through global placement 613 s, the bench and mutants 203 s, the early sign-off run 116 s).

## Closed and open

Closed: the specification, interface and review table (`doc/`), the bit-exact model and its cases, the RTL of every unit with all 17 macros, the self-checking testbench (eleven runs, all passing), the mutant check in CI, the constraints of both modes, the designed floorplan, and placed timing at SS within the trial target.

Open items and known weaknesses:

- Two mutants survive the draw (a clock gate's test enable inverted, and a lost reset on the sequencer's job-done flag). Both change nothing at the ports, so no port-level test can see them.
- The locked size (`cells = 96000`) is twice the specification's planned 48,000 cells. `signoff/sce.toml` tightens the size ratio to 0.75 so that the synthesized netlist is held to 72,000 cells, and the row stands in `signoff/pending`.
- The specification's unit cell counts are the plan's estimates. The measured block is 33% larger (r01).
- Not yet written or run: scan stitching and the scan shift simulation, the clock tree and the hook that reads the constraints again after it, hold repair, routing, GDS, the hand-off views, IR drop, coverage and the full `signoff` run.
- The power grid is untested for drop. M6 and M8 both run horizontally, so the mesh steps from M8 to M5, and the via cut pitches come from the tool notes, not from a DRC run.
- The fetch's cycle-2 launch decision is the worst placed path (+27.9 ps, r04) and the first risk once the clock tree adds skew. The sequencer's 32-bit counters map to a 20-level chain (+32.8 ps).
- The bench drives `cfg_clk` at one fixed phase to `core_clk`, so the crossings are not tried at other phases.
- The activation and weight inputs take one beat a cycle plus one idle cycle a chunk, because `tready` drops for a cycle after each chunk's first beat. The output streamer needs 10 to 15 cycles for a dense 32-value chunk, which is a thin margin against a 1x1 single-chunk layer's 16-cycle pixel.
- The four-state check reads the kit's fakeram models through a run-time copy without their `specify` blocks, which Icarus 13 cannot parse under `-g2012`.

## The project's own checks

`signoff` judges the design; these scripts cover what it does not. Each was seen to fail on a bad input.

| Check | Command | Bad input that it rejects |
|---|---|---|
| Reference model self-test | `make model` | a copy of the model with the requantizer's rounding term dropped (4 failures), made once while the model was written |
| Generated cases equal their generator's output | `make cases-check` | a changed digit in one case and a deleted file, made once |
| Four-state reset simulation (Icarus) | `make xcheck` | `make xcheck-bad`, in CI: a copy of the RTL with the first cfg reset removed |
| Floorplan and scan rules | `make check-floorplan` (CI: `check-floorplan-ci`) | `make check-floorplan-bad`, in CI: `tests/cases/floorplan_bad/` (R90 and off-grid macros, a flip-flop and rows in the keep-out, wrong pin edges, M9 allowed) |
| Landing checks after global placement (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) | `make flow-ci` | a misspelled port in the SDC, missing output delays, an R90 or unplaced macro and a disconnected VDD pin, each made once while the checks were written |

The shift-mode endpoint check of `flow-ci` prints NOT CHECKED, because OpenSTA gives no clock edge to registers behind a clock gate whose test enable is held at 1. In the same CI run, `signoff run --early` on the placed database checks unconstrained endpoints in both modes (items endpoints/func and endpoints/shift of its constrained check), and they pass. The scan-chain rule prints NOT CHECKED until the chains are stitched.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs on every landing (the README's test command) |
| `make model` | the reference model's self-test |
| `make cases` | regenerates the testbench cases in `tests/cases/` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the testbench, then the mutant check |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make flow-synth`, `flow-floorplan`, `flow-place` | the flow by stage, in `build/flow/` |
| `make flow-ci` | synthesis through global placement with the landing checks |
| `make check-floorplan` | the floorplan and scan rule script on the placed block |
| `make signoff` | the full sign-off run |

`NUM_CORES` sets the thread count of the flow (4 by default, 8 in CI); runs repeat exactly at a fixed count.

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
