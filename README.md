# Dvina-IMD

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 encoder. It takes 10-bit macroblocks coded as separate colour planes, chooses block size and prediction modes, reconstructs the transform-coded option through an eight-lane loop, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and streams the chosen coefficients and side information to the entropy coder. It is one flat block in ASAP7 at 850 MHz with 20 SRAM macros, in two revisions in one outline: the base `dvina_imd` and the final RTL drop `dvina_imd_final`, which adds per-macroblock adaptive quantization.

![floorplan](runs/17_floorplan.png)

The picture shows the base of release 1.5 after the hold ECO, drawn in run 17: the density of the placed cells, the SRAMs named by function, the M7 bands kept for the chip's buses (cyan) and the pin edges. `runs/17_routed.png` shows its signal wires and `runs/17_spares.png` its spare groups.

Release 1.5 lays both revisions out again with one change to the loop's grants, so that planes alternating between 8x8 and 16x16 from one macroblock to the next also take at most 400 cycles a macroblock (specification, Release 1.5). Run 17, one `make signoff` from a clean clone of commit 1842672 with an empty `HOME` and `--record`, built both revisions, ran the hold ECO on each and ended SIGNOFF PASS for `dvina_imd_eco` and for `dvina_imd_final_eco`, 29 checks passed on each and none open (`runs/17_release.rst`, `runs/signoff.rst`). Every own script passed on both ECO'd layouts and every failing copy failed, and `make signoff` exited 0. `signoff/pending` is gone, since no item is open. Later commits change only documents and run records.

Release 1.4 (run 16, commit 1bdf177) ended SIGNOFF OPEN on that content, at 401.1 cycles a macroblock, and was not signed off. Release 1.3, the `mb_qp_delta` fix made on metal alone on the spare cells of release 1.2's layouts, was laid out and tried (run 15, `runs/15_meco.rst`) and not released; its scripts, patches and configurations stay in the tree outside the build and CI and run at commit 10f5029 (`git checkout 10f5029 && make signoff`). Release 1.2 is rebuilt by `git checkout a21c327 && make signoff`, and release 1.1 by `git checkout 1f5efef && make signoff`.

## Targets and results

All figures come from run 17, the release run of release 1.5 on the ECO'd layouts of commit 1842672 (`runs/17_release.rst`, `runs/signoff.rst`, `runs/signoff.csv`), unless a run is named. The bench's figures are cycles at the block's ports in Verilator, the sign-off command's simulator.

| target | specification | base `dvina_imd` | final `dvina_imd_final` | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | `signoff run signoff/NAME_eco.toml` |
| throughput, slowest content | at most 400 cycles a macroblock | 391.7 (`rate_8x8`); the other ten timed cases 340.1 to 391.5, `rate_alternate` 374.4 | 391.7 (`rate_8x8`); the other eleven 340.1 to 391.5, `rate_alternate` 375.0 | testbench, figure `cycles_per_mb`, sign-off `goals` |
| span over two macroblocks | at most 850 cycles | 816 | 820 | testbench, figure `two_mb_cycles` |
| latency, first beat to last coefficient beat | at most 2,000 cycles, 3,000 at a picture boundary | 1,946 (`rate_8x8`); 2,372 at a boundary | 1,952 (`rate_8x8`); 2,378 at a boundary | testbench, figures `latency_cycles`, `boundary_latency_cycles` |
| picture boundary | at most 1,000 cycles more | 358 | 354 | testbench, figure `boundary_cycles` |
| setup, `func`, 1.176 ns | not negative at SS, TT, FF; the ECO's goal +30 ps | +46.0 / +307.3 / +374.5 ps | +40.5 / +335.5 / +410.3 ps | sign-off `slack`, extracted |
| hold, `func` and `scan_shift` | not negative at SS, TT, FF; the ECO's goal +10 ps | +35.6 / +26.8 / +17.3 ps | +35.1 / +24.3 / +17.4 ps | sign-off `slack` |
| SRAM input hold at FF before the ECO | the plan's +10 ps | +15.0 ps | +14.3 ps | `make sram-clock-paths` on sign-off's extraction |
| hold ECO | cells of the routed layout neither moved nor removed; clock trees, pins and outline kept | 2,113 cells added, 556 resized, 4 on SRAM inputs | 2,279 added, 583 resized, 17 on SRAM inputs | sign-off `frozen`, `make eco-endpoints` |
| spare cells | every site within 30 um of a complete group, about 1% of the area | 128 groups, 2,688 cells, 1.56%, farthest site 26.08 um | 128 groups, 2,688 cells, 1.52%, farthest site 26.24 um | `make check-spares` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | 27.5 ps; `clk` port registers 323.7 to 343.5 ps (mean of all registers 335.4 ps) at SS | 27.7 ps; 302.6 to 341.0 ps (mean 320.0 ps) at SS | sign-off `clocks`, `make clock-report` |
| size | at most 150,000 synthesized cells | 133,027 synthesized, 153,734 placed | 138,523 synthesized, 158,845 placed | synthesis, sign-off `placement` |
| SLVT share | at most 32% of cells | 5.3% | 7.5% | `scripts/count_vt.py` |
| utilization | 54% at the final drop, base near 50% | 51.6% (24,200 um2 of cells, spares included) | 52.4% (24,865 um2) | `scripts/check_floorplan.py` |
| outline | 2:1, frozen, die at most 86,445 um2 | core 412.56 x 206.28 um, die 414.72 x 208.44 um | the base's, with its macros, pins and grid | `scripts/check_floorplan.py --frozen`, sign-off `frozen` |
| M7 bands | a third of the tracks free of every shape | 14 bands, nothing in them, and a 128-net chip bus crosses on M7 in its own bands with no router violation | the same | `scripts/check_floorplan.py`, `make band-route` |
| chip-level read | the views' port timing within the integration notes' tolerance | passes; largest input difference +15.1 ps (`side_ready`, hold at SS), outputs down to -40.8 ps | passes; largest input difference +13.3 ps (`side_ready`, hold at SS), outputs down to -39.8 ps | `make chip-read` |
| routing | M2 to M7, no router violation | 0 violations | 0 violations | sign-off `routing` |
| scan | 16 chains, 0 to 14 within one flop | 2,013 to 2,014 flops, chain 15 149; every chain shifts; 256 spare registers outside the chains | 2,052 to 2,053, chain 15 316; every chain shifts; 256 spare registers outside | `make scan-shift` |
| power, workload at TT | | 141.6 mW | 141.9 mW | sign-off `power` (estimate: typical-only SRAM views) |
| static IR drop | at most 3% per rail | 1.90% worst rail | 1.90% worst rail | sign-off `ir` |
| coverage | 90% of lines and branches | 99.2% / 99.1% | 99.2% / 99.1% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | equal, unit by unit and flat | equal, unit by unit and flat | `make equivalence-rtl`, sign-off `equiv` and `rtl` |

## What changed since release 1.4

- In the loop, a younger 16x16 job's DC pass waits in every cycle in which the older job has an 8x8 beat to send, and a 16x16 main pass keeps to its slot's phase of the 13-cycle frame only beside an older 8x8 job (specification, Reconstruction loop; `doc/design_review.rst`, rows 56 and 66). Planes alternating between 8x8 and 16x16 take 374.4 cycles a macroblock in the base, where release 1.4 took 401.1, and `rate_mixed` 384.4 where it took 395.3.
- The loop's unit bench takes 125 cycles a plane-macroblock for back-to-back 16x16 jobs in the base and 124 in the final, within its budget of 130, where release 1.4 took 133.
- The scan reorder traces chains through any cell whose signal pins are `A` and `Y`, so a clock inverter that timing repair puts on a shift path no longer stops it (Physical design, Scan).
- The final's patches were made again against the changed base; ports, registers, model, cases, testbench, constraints, floorplan and the ECO's targets are those of release 1.4.

## What is closed and what is open

Closed: the specification with its design reviews (rows 1 to 66 of `doc/design_review.rst`, each with its test or run); the reference model of both revisions and its cases; the RTL of both revisions, the final drop as patches in `eco/` with their unit benches; the self-checking testbenches of both revisions, with the slowest contents found timed within the budgets and short resets of both domains; coverage, mutants, equivalence, the four-state reset check on the RTL and the netlist, and the scan shift check on both; constraints for `func` and `scan_shift`; synthesis, the floorplan in the frozen outline, scan, spare groups, clock trees with the scan chains reordered by leaf and the SRAM leaves one level higher, routing to M7 with the bands free, the hold ECO, fill and GDS for both revisions, the final in the base's floorplan with every macro, pin and grid shape unchanged; timing at every corner in both modes with the ECO's margins, the clock targets, the electrical limits, static drop and the decks; the hand-off views with their clock arrival files, their band route and their chip-level read on both revisions, and the integration notes (`doc/integration.rst`).

Open:

- The rate of 400 cycles a macroblock is measured, not proven, for every legal content: the bench times eleven contents, and 192 scratch contents with alternating and random block sizes ran in the simulator only before the layouts (worst 392.3). The slowest found, `rate_8x8`, leaves 8.3 cycles.
- No RTL assertion checks that a coefficient slot part is never overwritten before its beats are sent, now that two macroblocks can share a slot; the backpressure run stalls both streams on such content and the streams stay correct.
- A write or read accepted at the `axil_clk` edge that first samples `axil_rst_n` low is never answered, as the interface chapter states; no test shows it.
- SRAM timing, power and drop rest on the SRAMs' typical-only views and 3 mW each, so they are estimates.
- No metal fix has been laid out on release 1.5's spares; release 1.3's metal-only fix was laid out and tried on release 1.2's layouts only (run 15).
- The tree's spread at the registers is 43.0 ps at SS in the base and 46.0 ps in the final (`make clock-report`), the spare registers included, and scan inputs take most of the ECO's cells.
- The size is 2.7 times the planned 50,000 cells (133,027 and 138,523 synthesized), under the ceiling of 150,000.
- The final sits at 52.4% utilization, below the 54% that the outline was sized for.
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

The test command is `make ci`, which `.ci/run` calls after installing `requirements-test.txt`. A clean clone of commit 1842672 passed it with an empty `HOME` in 18 min 14 s, run beside the final's whole sign-off run. `make signoff` runs outside CI and took 5 h 10 min for both revisions in run 17, 2 h 52 min in run 16 and 3 h 39 min in run 14 (15 cores, 47 GB, six sign-off jobs), so the time varies between runs and machines. Run one at a time, since each whole run needs up to about 30 GB.

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3.11 with NumPy (and Pillow from `requirements-layout.txt` for the labelled picture), rsync, and the four tools of synthesis, layout, simulation and equivalence that `tools/README.rst` names with their versions and steps. Everything that names those four tools stands in `tools/`.

`build/` holds every result and is never committed; make it a link to a cache folder if the checkout is on a small disk.
