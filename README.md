# Dvina-IMD

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 encoder. It takes 10-bit macroblocks coded as separate colour planes, chooses block size and prediction modes, reconstructs the transform-coded option through an eight-lane loop, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and streams the chosen coefficients and side information to the entropy coder. It is one flat block in ASAP7 at 850 MHz with 20 SRAM macros, in two revisions in one outline: the base `dvina_imd` and the final RTL drop `dvina_imd_final`, which adds per-macroblock adaptive quantization.

![floorplan](runs/19_floorplan.png)

The picture shows the base of release 1.7 after the hold ECO, drawn in run 19: the density of the placed cells, the SRAMs named by function, the M7 bands kept for the chip's buses (cyan) and the pin edges. `runs/19_routed.png` shows its signal wires and `runs/19_spares.png` its spare groups.

Release 1.7 lays both revisions out again with one change to the input unit: each plane's tile buffer has an arbiter of its own, so that the lossless pass's reads of one plane no longer refuse the front's reads of another, and 16x16 plane-macroblocks that take the lossless option with CABAC also take at most 400 cycles a macroblock in the rows of a picture 120 or more macroblocks wide (specification, Throughput and Release 1.7). The bench now times the rate contents in both entropy modes in pictures of 120 x 2 macroblocks as well, and on the RTL of release 1.6 that timing reads 401.9 in the final. Run 19 built both revisions from a clean clone (the layouts at commit eb8de0f, the sign-off runs at commit 624330b, which adds the cases and the testbench change; the same RTL, constraints and layout scripts) with `--record`, ran the hold ECO on each and ended SIGNOFF PASS for both `dvina_imd_eco` and `dvina_imd_final_eco`, 29 checks passed on each and none open (`runs/19_release.rst`, `runs/signoff.rst`). `signoff/pending` stays absent. It ran the revisions' make targets separately rather than as one `make signoff`, and the base's whole sign-off run twice, since the first was ended by the machine running out of memory beside the final's. Every own script passed on both ECO'd layouts, the base's chip-level read among them, and every failing copy failed. Later commits change documents and run records only.

Release 1.6 (run 18, commit 1d9b386) was signed off, but its rate was timed in rows of 8 and 30 macroblocks only, and its final revision takes 401.9 cycles a macroblock over a row of 120 on 16x16 lossless content with CABAC. Release 1.5 (run 17, commit 1842672) was signed off, but its final revision takes 402.2 cycles a macroblock in the rows after the first on 16x16 lossless content with CAVLC. Release 1.4 (run 16, commit 1bdf177) ended SIGNOFF OPEN on `rate_alternate`. Release 1.3, the `mb_qp_delta` fix made on metal alone on the spare cells of release 1.2's layouts, was laid out and tried (run 15, `runs/15_meco.rst`) and not released; its scripts, patches and configurations stay in the tree outside the build and CI and run at commit 10f5029 (`git checkout 10f5029 && make signoff`). Release 1.6 is rebuilt by `git checkout 1d9b386 && make signoff`, release 1.5 by `git checkout 1842672 && make signoff`, release 1.2 by `git checkout a21c327 && make signoff`, and release 1.1 by `git checkout 1f5efef && make signoff`.

## Targets and results

All figures come from run 19, the release run of release 1.7 on the ECO'd layouts of commit eb8de0f judged at commit 624330b (`runs/19_release.rst`, `runs/signoff.rst`, `runs/signoff.csv`), unless a run is named. The bench's figures are cycles at the block's ports in Verilator, the sign-off command's simulator.

| target | specification | base `dvina_imd` | final `dvina_imd_final` | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | `signoff run signoff/NAME_eco.toml` |
| throughput, slowest content | at most 400 cycles a macroblock, timed from the third macroblock and over the rows after the first, in rows of 120 as well | 390.0 (`rate_narrow`); in rows of 120, 389.9 (`rate_wide_8x8_cavlc`); the other timed cases 330.7 to 389.8, `rate_wide_16x16_lossless` 372.7 | the same figures, case by case | testbench, figure `cycles_per_mb`, sign-off `goals` |
| span over two macroblocks | at most 850 cycles on the timed cases (the project's goal) | 784 | 784 | testbench, figure `two_mb_cycles` |
| latency, first beat to last coefficient beat | at most 2,000 cycles, 3,000 at a picture boundary | 1,897 (`rate_8x8`); 2,335 at a boundary | 1,903 (`rate_8x8`); 2,341 at a boundary | testbench, figures `latency_cycles`, `boundary_latency_cycles` |
| picture boundary | at most 1,000 cycles more | 375 | 371 | testbench, figure `boundary_cycles` |
| setup, `func`, 1.176 ns | not negative at SS, TT, FF; the ECO's goal +30 ps | +32.9 / +235.7 / +344.4 ps | +35.2 / +241.8 / +349.6 ps | sign-off `slack`, extracted |
| hold, `func` and `scan_shift` | not negative at SS, TT, FF; the ECO's goal +10 ps | +26.4 / +25.6 / +17.1 ps | +37.6 / +25.5 / +17.5 ps | sign-off `slack` |
| SRAM input hold at FF before the ECO | the plan's +10 ps | +16.0 ps | +15.0 ps | `make sram-clock-paths` on sign-off's extraction |
| hold ECO | cells of the routed layout neither moved nor removed; clock trees, pins and outline kept | 1,787 cells added, 360 resized, 31 on SRAM inputs | 1,753 added, 300 resized, 28 on SRAM inputs | sign-off `frozen`, `make eco-endpoints` |
| spare cells | every site within 30 um of a complete group, about 1% of the area | 128 groups, 2,688 cells, 1.53%, farthest site 26.06 um | 128 groups, 2,688 cells, 1.51%, farthest site 26.00 um | `make check-spares` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | 25.3 ps; `clk` port registers 309.5 to 335.0 ps (mean of all registers 325.8 ps) at SS | 28.0 ps; `clk` port registers 303.1 to 331.6 ps (mean of all registers 317.7 ps) at SS | sign-off `clocks`, `make clock-report` |
| size | at most 150,000 synthesized cells | 137,884 synthesized, 156,481 placed | 139,259 synthesized, 158,773 placed | synthesis, sign-off `placement` |
| SLVT share | at most 32% of cells | 6.4% | 8.1% | `scripts/count_vt.py` |
| utilization | 54% at the final drop, base near 50% | 52.0% (24,582 um2 of cells, spares included) | 52.5% (25,014 um2) | `scripts/check_floorplan.py` |
| outline | 2:1, frozen, die at most 86,445 um2 | core 412.56 x 206.28 um, die 414.72 x 208.44 um | the base's, with its macros, pins and grid | `scripts/check_floorplan.py --frozen`, sign-off `frozen` |
| M7 bands | a third of the tracks free of every shape | 14 bands, nothing in them, and a 128-net chip bus crosses on M7 in its own bands with no router violation | the same | `scripts/check_floorplan.py`, `make band-route` |
| chip-level read | the views' port timing within the integration notes' tolerance | passes; largest input difference +12.9 ps (`side_ready`, hold at SS), outputs down to -31.9 ps against a bound of -60.4 ps at SS | passes; largest input difference +16.4 ps (`side_ready`, hold at SS), outputs down to -30.1 ps against a bound of -59.5 ps at SS | `make chip-read` |
| routing | M2 to M7, no router violation | 0 violations | 0 violations | sign-off `routing` |
| scan | 16 chains, 0 to 14 within one flop | 2,053 to 2,054 flops, chain 15 149; every chain shifts; 256 spare registers outside the chains | 2,091 to 2,092, chain 15 316; every chain shifts; 256 spare registers outside | `make scan-shift` |
| power, workload at TT | | 141.1 mW | 140.8 mW | sign-off `power` (estimate: typical-only SRAM views) |
| static IR drop | at most 3% per rail | 1.91% worst rail | 1.90% worst rail | sign-off `ir` |
| coverage | 90% of lines and branches | 99.2% / 99.1% | 99.2% / 99.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | equal, unit by unit and flat | equal, unit by unit and flat | `make equivalence-rtl`, sign-off `equiv` and `rtl` |

## What changed since release 1.6

- Each plane's tile buffer has an arbiter of its own, in the order loop, input write, lossless pass, front, and each reader its own read data, so readers of different planes read in the same cycle (specification, Throughput and Release 1.7; `doc/design_review.rst`, row 68). 16x16 full-range noise with the lossless option and CABAC takes 372.7 cycles a macroblock over a row of 120 in both revisions (`rate_wide_16x16_lossless`), where release 1.6 took 401.9 in the final and 384.4 in the base.
- The bench times the contents of `rate_8x8`, `rate_mixed`, `rate_alternate`, `rate_16x16_lossless` and `rate_rows_16x16` in both entropy modes again in pictures of 120 x 2 macroblocks (the ten `rate_wide_` cases), whose second row stands for a row of a 4K picture; on scratch contents rows of 240 came within 0.6 cycles a macroblock of rows of 120.
- The specification gives the rate at LANES = 8 as at most 600 cycles a macroblock, 34 over the slowest content measured, and the interface chapter states that single intervals between macroblocks, the input's wait for a picture's fifth macroblock and one-macroblock pictures sent back to back are not bounded, with the figures measured on release 1.7.

## What is closed and what is open

Closed: the specification with its design reviews (rows 1 to 68 of `doc/design_review.rst`, each with its test or run); the reference model of both revisions and its cases; the RTL of both revisions, the final drop as patches in `eco/` with their unit benches; the self-checking testbenches of both revisions, with the slowest contents found timed within the budgets and short resets of both domains; coverage, mutants, equivalence, the four-state reset check on the RTL and the netlist, and the scan shift check on both; constraints for `func` and `scan_shift`; synthesis, the floorplan in the frozen outline, scan, spare groups, clock trees with the scan chains reordered by leaf and the SRAM leaves one level higher, routing to M7 with the bands free, the hold ECO, fill and GDS for both revisions, the final in the base's floorplan with every macro, pin and grid shape unchanged; timing at every corner in both modes with the ECO's margins, the clock targets, the electrical limits, static drop and the decks; the hand-off views with their clock arrival files, their band route and their chip-level read on both revisions, and the integration notes (`doc/integration.rst`).

Open:

- The rate of 400 cycles a macroblock is measured, not proven, for every legal content: the bench times 22 contents (23 in the final), each over the rows after the first as well, ten of them in pictures 120 macroblocks wide, and scratch contents ran in the simulator only in run 19 (16x16, 8x8, 4x4, mixed and random block sizes in pictures 60, 120 and 240 macroblocks wide, worst 389.9 in both revisions). The slowest timed, `rate_narrow`, leaves 10.0 cycles.
- Single intervals between macroblocks are not bounded, as the interface chapter states: planes whose block sizes change at random put consecutive first coefficient beats up to 488 cycles apart and those two macroblocks apart up to 892 (run 19, simulator, both revisions), beyond the project's goal of 850 cycles that the timed contents keep (784 at most).
- One-macroblock pictures sent back to back take up to 4,620 cycles from first beat to last coefficient beat (final; 4,568 in the base), beyond the 3,000 that pictures after a picture of four or more macroblocks keep; the interface chapter states it and gives no bound.
- The rate at LANES = 8 is given as at most 600 cycles a macroblock from measurements only (565.9 at most, run 19, simulator).
- No RTL assertion checks that a coefficient slot part is never overwritten before its beats are sent, now that two macroblocks can share a slot; the backpressure run stalls both streams on such content and the streams stay correct.
- A write or read accepted at the `axil_clk` edge that first samples `axil_rst_n` low is never answered, as the interface chapter states; no test shows it.
- SRAM timing, power and drop rest on the SRAMs' typical-only views and 3 mW each, so they are estimates.
- No metal fix has been laid out on release 1.7's spares; release 1.3's metal-only fix was laid out and tried on release 1.2's layouts only (run 15).
- The tree's spread at the registers is 51.0 ps at SS in the base and 50.3 ps in the final (`make clock-report`), the spare registers included, and scan inputs take most of the ECO's cells.
- The size is 2.7 times the planned 50,000 cells (137,884 and 139,259 synthesized), under the ceiling of 150,000.
- The final sits at 52.5% utilization, below the 54% that the outline was sized for.
- Two mutants survive in both revisions and are shown to change no output at the ports (`doc/verification.rst`).
- The final's rate estimate keeps three known limits of `mb_qp_delta` costing (specification, Final RTL drop, Known limits).
- The views were read at chip level by the layout tool only, at SS and FF (TT was not read), and the bus route leaves crosstalk, the bus's timing and buses on M8 and M9 untried.

## Use

The documents are in `doc/` (reStructuredText): `specification.rst` (the plan with its budgets, floorplan tables and clocking, and the final drop's plan), `interface.rst` (ports, registers, resets), `algorithm.rst` (the exact function), `physical.rst`, `integration.rst` (notes for the chip team), `verification.rst` and `design_review.rst`. Run records are in `runs/`.

| command | result |
|---|---|
| `make ci` | the landing checks of both revisions: model tests, function checks of the sign-off command, synthesis through global placement, equivalence, the early sign-off run and the floorplan check |
| `make finish` | the base from synthesis through routing to the merged GDS, `build/flow/results/asap7/dvina_imd/base/6_final.*` |
| `make REVISION=final finish` | the final drop: the patches of `eco/` applied to a copy of the sources (`build/final/src`), laid out in the base's floorplan under `build/final/` |
| `make eco`, `make REVISION=final eco` | the sign-off command's extraction of the routed layout and the hold ECO on it, `build/.../eco/6_final.*` |
| `make signoff` | both revisions to GDS through the hold ECO, the whole sign-off run of each ECO'd layout recorded in `runs/signoff.csv`, then the project's own checks on it: floorplan, M7 bands and (final) the base's floorplan, SLVT share, clock figures, scan shift and its failing copy, the four-state reset check on the RTL and the netlist, path tables, SRAM hold paths, the ECO's cells by endpoint, pictures, the spare check, and the views with their chip-level read and band route |
| `make check-spares`, `make eco-endpoints` | the spare check of a layout (`CHECKED`), and the ECO's added cells by the class of endpoint that they serve |
| `make signoff-routed` | the routed layouts' configurations on the layouts before the ECO |
| `make views`, `make REVISION=final views` | the hand-off views of the hold-ECO'd layout: database, GDS, LEF, Liberty for `func` at SS, TT and FF and for `scan_shift` at SS and FF, netlist, SPEF, the mean clock arrival at the registers at each corner and an SDC for each mode (`doc/integration.rst`) |
| `make band-route`, `make band-route-bad`, `make band-tracks` | a trial top from the views' LEF abstract with a 128-net bus routed through the M7 bands and checked, the same with one band obstructed (which must fail), and a wire drawn on every band track (`doc/integration.rst`) |
| `make chip-read`, `make REVISION=final chip-read` | the views in a chip of one instance against `constraints/chip_func.sdc` and `constraints/chip_scan_shift.sdc`, setup and hold slack at every port at SS and FF in both modes beside the block's own, tabulated by port class; fails beyond the tolerance of `doc/integration.rst` (Chip-level read), and ends with a copy of a view without one port's arcs, which must fail |
| `make test-checks-meco` | the checks of the retired metal-only ECO's scripts on their small cases, outside CI |
| `python3 -m model run tests/cases/NAME` | the reference model on one case, compared with its expected streams |

The test command is `make ci`, which `.ci/run` calls after installing `requirements-test.txt`. A clean clone of commit b7749f0 with an empty `HOME` passed the whole `.ci/run` alone in 49 min 54 s, the RTL proof taking 2,959 s of it. On release 1.7 its steps ran one at a time in the release clone of run 19 with the machine's `HOME` and passed: the model tests with the new cases in 164 s, the function step of the base in 1,383 s, the final's bench, the RTL proof in 265 s with six threads, and the steps of the placed design; the whole `.ci/run` was not rehearsed as one command on a clean clone. The workload run of the bench now takes about 90 s of the sign-off bench's time, over the sign-off command's guide of 40 s for all runs, which lengthens its gate-level and mutation checks. `make signoff` runs outside CI and took 5 h 10 min for both revisions in run 17 (15 cores, 47 GB, six sign-off jobs); in run 19 the final's whole sign-off run took 2 h 57 min at four jobs and the base's 2 h 1 min, of which 7 min paused at eight. Run one whole sign-off run at a time and nothing large beside it: the sign-off command's own process holds up to about 25 GB, and in runs 18 and 19 a whole run beside another large job was ended by the machine running out of memory.

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3.11 with NumPy (and Pillow from `requirements-layout.txt` for the labelled picture), rsync, and the four tools of synthesis, layout, simulation and equivalence that `tools/README.rst` names with their versions and steps. Everything that names those four tools stands in `tools/`.

`build/` holds every result and is never committed; make it a link to a cache folder if the checkout is on a small disk.
