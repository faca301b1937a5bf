# Dvina-IMD

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 encoder. It takes 10-bit macroblocks coded as separate colour planes, chooses block size and prediction modes, reconstructs the transform-coded option through an eight-lane loop, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and streams the chosen coefficients and side information to the entropy coder. It is one flat block in ASAP7 at 850 MHz with 20 SRAM macros, in two revisions in one outline: the base `dvina_imd` and the final RTL drop `dvina_imd_final`, which adds per-macroblock adaptive quantization.

![floorplan](runs/16_floorplan.png)

The picture shows the base of release 1.4 after the hold ECO, drawn in run 16: the density of the placed cells, the SRAMs named by function, the M7 bands kept for the chip's buses (cyan) and the pin edges. `runs/16_routed.png` shows its signal wires and `runs/16_spares.png` its spare groups.

Release 1.4 lays both revisions out again from RTL that carries three changes: the lossless option's `mb_qp_delta` costed as `-QP'` taken into -32 to 31 modulo 64, a rate of at most 400 cycles a macroblock on every block size but one order of sizes, and port handshakes held through a reset shorter than its pipeline (specification, Release 1.4). Run 16, one `make signoff` from a clean clone of commit 1bdf177 with an empty `HOME` and `--record`, built both revisions, ran the hold ECO on each and ended SIGNOFF OPEN for `dvina_imd_eco` and for `dvina_imd_final_eco`: 28 checks passed on each, and only `goals` is open, on the slowest content of the testbench (`runs/16_release.rst`). Planes that alternate between 8x8 and 16x16 from one macroblock to the next take 401.1 cycles a macroblock in the base and 400.1 in the final against the budget of 400, and one of their macroblocks 2,004 cycles of latency in the base against 2,000; `signoff/pending` lists both. Release 1.4 is therefore not signed off. Every own script passed on both ECO'd layouts and every failing copy failed, and `make signoff` exited 0. Later commits change only documents, comments and run records.

Release 1.3, the same `mb_qp_delta` fix made on metal alone on the spare cells of release 1.2's layouts, was laid out and tried (run 15, `runs/15_meco.rst`) and not released. Its scripts, patches and configurations stay in the tree outside the build and CI and run at commit 10f5029 (`git checkout 10f5029 && make signoff`); its patches no longer apply to the sources, which now carry the fix. Release 1.2 is rebuilt by `git checkout a21c327 && make signoff`, and release 1.1 by `git checkout 1f5efef && make signoff`.

## Targets and results

All figures come from run 16, the release run of release 1.4 on the ECO'd layouts of commit 1bdf177 (`runs/16_release.rst`, `runs/signoff.rst`, `runs/signoff.csv`), unless a run is named.

| target | specification | base `dvina_imd` | final `dvina_imd_final` | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, `goals` open | SIGNOFF OPEN, 28 checks passed, `goals` open | `signoff run signoff/NAME_eco.toml` |
| throughput, slowest content | at most 400 cycles a macroblock | 401.1 (`rate_alternate`), a miss listed in `signoff/pending`; the other ten timed cases 340.1 to 399.3 | 400.1 (`rate_alternate`), listed; the others 340.1 to 400.0 | testbench, figure `cycles_per_mb`, sign-off `goals` |
| span over two macroblocks | at most 850 cycles | 837 | 837 | testbench, figure `two_mb_cycles` |
| latency, first beat to last coefficient beat | at most 2,000 cycles, 3,000 at a picture boundary | 2,004 (`rate_alternate`), listed; 2,372 at a boundary | 1,999; 2,378 at a boundary | testbench, figures `latency_cycles`, `boundary_latency_cycles` |
| picture boundary | at most 1,000 cycles more | 358 | 354 | testbench, figure `boundary_cycles` |
| setup, `func`, 1.176 ns | not negative at SS, TT, FF; the ECO's goal +30 ps | +35.5 / +273.8 / +378.8 ps | +41.8 / +283.9 / +360.4 ps | sign-off `slack`, extracted |
| hold, `func` and `scan_shift` | not negative at SS, TT, FF; the ECO's goal +10 ps | +36.4 / +24.2 / +17.3 ps | +37.4 / +25.5 / +17.7 ps | sign-off `slack` |
| SRAM input hold at FF before the ECO | the plan's +10 ps | +19.1 ps | +13.9 ps | `make sram-clock-paths` on sign-off's extraction |
| hold ECO | cells of the routed layout neither moved nor removed; clock trees, pins and outline kept | 2,046 cells added, 511 resized, 5 on SRAM inputs | 1,987 added, 403 resized, 11 on SRAM inputs | sign-off `frozen`, `make eco-endpoints` |
| spare cells | every site within 30 um of a complete group, about 1% of the area | 128 groups, 2,688 cells, 1.56%, farthest site 25.97 um | 128 groups, 2,688 cells, 1.52%, farthest site 26.00 um | `make check-spares` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | 27.5 ps; `clk` port registers 330.7 to 353.6 ps (mean of all registers 342.2 ps) at SS | 27.9 ps; 309.5 to 349.7 ps (mean 325.2 ps) at SS | sign-off `clocks`, `make clock-report` |
| size | at most 150,000 synthesized cells | 136,343 synthesized, 154,139 placed | 138,442 synthesized, 158,549 placed | synthesis, sign-off `placement` |
| SLVT share | at most 32% of cells | 4.7% | 7.2% | `scripts/count_vt.py` |
| utilization | 54% at the final drop, base near 50% | 51.5% (24,155 um2 of cells, spares included) | 52.4% (24,883 um2) | `scripts/check_floorplan.py` |
| outline | 2:1, frozen, die at most 86,445 um2 | core 412.56 x 206.28 um, die 414.72 x 208.44 um | the base's, with its macros, pins and grid | `scripts/check_floorplan.py --frozen`, sign-off `frozen` |
| M7 bands | a third of the tracks free of every shape | 14 bands, nothing in them, and a 128-net chip bus crosses on M7 in its own bands with no router violation | the same | `scripts/check_floorplan.py`, `make band-route` |
| chip-level read | the views' port timing within the integration notes' tolerance | passes; largest input difference +8.0 ps (`s_axis_tuser`, hold at SS), outputs down to -40.2 ps | passes; largest input difference +11.1 ps (`side_ready`, hold at SS), outputs down to -39.4 ps | `make chip-read` |
| routing | M2 to M7, no router violation | 0 violations | 0 violations | sign-off `routing` |
| scan | 16 chains, 0 to 14 within one flop | 2,013 to 2,014 flops, chain 15 149; every chain shifts; 256 spare registers outside the chains | 2,052 to 2,053, chain 15 316; every chain shifts; 256 spare registers outside | `make scan-shift` |
| power, workload at TT | | 141.2 mW | 142.3 mW | sign-off `power` (estimate: typical-only SRAM views) |
| static IR drop | at most 3% per rail | 1.90% worst rail | 1.90% worst rail | sign-off `ir` |
| coverage | 90% of lines and branches | 99.2% / 99.1% | 99.2% / 99.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | equal, unit by unit and flat | equal, unit by unit and flat | `make equivalence-rtl`, sign-off `equiv` and `rtl` |

## What changed since release 1.2

- The sources carry release 1.3's fix: `qp_delta_bits` and `qp_delta_bypass` take the magnitude of the wrapped delta in both revisions, the model and its tests sweep QP' 0 to 63, the knife-edge cases were generated again, and `meco_wrap` runs in both bench lists.
- Each plane takes and returns its own third of a coefficient slot, so a macroblock no longer holds its slot until its last plane has been committed (specification, Pipeline).
- In the loop, a 16x16 main pass beside an 8x8 job keeps to its slot's phase of the 13-cycle frame, as 4x4 blocks do (specification, Reconstruction loop).
- The estimator's coefficient fifo holds eight beats, so the next 8x8 group is read while one is costed.
- Each reset drives a hold register for every unit with ports, set from the first cycle after its port is sampled low until the reset has acted, which holds `s_axis_tready`, `coef_valid`, `side_valid` and the AXI4-Lite readies and responses low (interface, Resets).
- The workload run of both testbenches times ten cases (eleven in the final), among them the slowest contents found, and reports the worst mean, two-macroblock span and latency, which sign-off's goals hold to 400, 850 and 2,000 cycles (3,000 at a picture boundary). The resets run pulses each reset for one to four cycles, across output traffic, at beat 94 and with AXI4-Lite requests in flight. The unit benches follow the new ports.
- The metal-only ECO of release 1.3 is out of `make signoff` and CI, and `make signoff` again builds, ECOs and signs off both revisions from the sources with the ECO configurations, and records the run (`--record`).
- The review of these changes is rows 56 to 65 of `doc/design_review.rst`.

## What is closed and what is open

Closed: the specification with its design reviews (rows 1 to 65 of `doc/design_review.rst`, each with its test or run); the reference model of both revisions and its cases; the RTL of both revisions, the final drop as patches in `eco/` with their unit benches; the self-checking testbenches of both revisions, with the slowest contents timed and short resets of both domains; coverage, mutants, equivalence, the four-state reset check on the RTL and the netlist, and the scan shift check on both; constraints for `func` and `scan_shift`; synthesis, the floorplan in the frozen outline, scan, spare groups, clock trees with the scan chains reordered by leaf and the SRAM leaves one level higher, routing to M7 with the bands free, the hold ECO, fill and GDS for both revisions, the final in the base's floorplan with every macro, pin and grid shape unchanged; timing at every corner in both modes with the ECO's margins, the clock targets, the electrical limits, static drop and the decks; the hand-off views with their clock arrival files, their band route and their chip-level read on both revisions, and the integration notes (`doc/integration.rst`).

Open:

- The throughput budget on one order of block sizes: planes that alternate between 8x8 and 16x16 from one macroblock to the next take 401.1 cycles a macroblock in the base and 400.1 in the final, and one macroblock 2,004 cycles of latency in the base, because the loop's two slots then always hold an 8x8 and a 16x16 job, which share its transform units at about 133 cycles a job (`signoff/pending`, `runs/16_release.rst`). 401.1 cycles still give 2.12 M macroblocks a second at 850 MHz against the 1.944 M of 4K60. Seven loop rules were tried; meeting the budget on this content needs more of the loop's schedule than its 16x16 bookings. Until then release 1.4 is not signed off.
- The loop's unit bench takes 133 cycles a plane-macroblock for back-to-back 16x16 jobs, over its own budget of 130, since the 16x16 main pass keeps to its phase beside an 8x8 job (`make -f tools/sim.mk unit-imd_qrl` fails; the block's rate at the ports is the figure above).
- No RTL assertion checks that a coefficient slot part is never overwritten before its beats are sent, now that two macroblocks can share a slot; the backpressure run stalls both streams on such content and the streams stay correct.
- A write or read accepted at the `axil_clk` edge that first samples `axil_rst_n` low is never answered, as the interface chapter now states; no test shows it.
- SRAM timing, power and drop rest on the SRAMs' typical-only views and 3 mW each, so they are estimates.
- No metal fix has been laid out on release 1.4's spares; release 1.3's metal-only fix was laid out and tried on release 1.2's layouts only (run 15).
- The tree's spread at the registers is 41.3 ps at SS in the base and 48.3 ps in the final, the spare registers included, and scan inputs take most of the ECO's cells.
- The size is 2.7 times the planned 50,000 cells (136,343 and 138,442 synthesized), under the ceiling of 150,000.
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

The test command is `make ci`, which `.ci/run` calls after installing `requirements-test.txt`. A clean clone of commit 1bdf177 passed it with an empty `HOME` in 10 min 18 s, and one of 7e03b16 in 9 min 31 s. `make signoff` runs outside CI and took 2 h 52 min on this machine for both revisions in run 16, 3 h 39 min in run 14 and 3 h 26 min in run 13 (15 cores, 47 GB, six sign-off jobs), so the time varies between runs and machines. Run one at a time, since each whole run needs up to about 30 GB.

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3.11 with NumPy (and Pillow from `requirements-layout.txt` for the labelled picture), rsync, and the four tools of synthesis, layout, simulation and equivalence that `tools/README.rst` names with their versions and steps. Everything that names those four tools stands in `tools/`.

`build/` holds every result and is never committed; make it a link to a cache folder if the checkout is on a small disk.
