# Dvina-IMD

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 encoder. It takes 10-bit macroblocks coded as separate colour planes, chooses block size and prediction modes, reconstructs the transform-coded option through an eight-lane loop, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and streams the chosen coefficients and side information to the entropy coder. It is one flat block in ASAP7 at 850 MHz with 20 SRAM macros, in two revisions in one outline: the base `dvina_imd` and the final RTL drop `dvina_imd_final`, which adds per-macroblock adaptive quantization.

![floorplan](runs/11_floorplan.png)

The picture shows the base as handed over in run 11, after the hold ECO: the density of the placed cells, the SRAMs named by function, the M7 bands kept for the chip's buses (cyan) and the pin edges. `runs/11_routed.png` shows its signal wires.

Release 1.1: both revisions are signed off after a hold ECO on their routed layouts. Run 11, one `make signoff` from a clean clone of commit 1f5efef, built each revision to its routed layout, ran the ECO stage on it, and ended SIGNOFF PASS for `dvina_imd_eco` (28 checks passed) and for `dvina_imd_final_eco` (28 checks passed), each against its ECO configuration with the `[frozen]` check against the routed layout before the ECO, and every own script passed. `signoff/pending` is empty. The base RTL is frozen at commit d88bc03, and the final drop is that RTL with the patches of `eco/`.

## Targets and results

All figures come from run 11, the release run (`runs/11_release.rst`, `runs/signoff.rst`, `runs/signoff.csv`), on the ECO'd layouts. Figures before the ECO are those of release 1.0 (run 09), whose routed layouts run 11 rebuilt unchanged before its ECO.

| target | specification | base `dvina_imd` | final `dvina_imd_final` | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `signoff run signoff/NAME_eco.toml` |
| throughput, worst-case workload | at most 400 cycles a macroblock | 384 | 385 | testbench, figure `cycles_per_mb` |
| picture boundary | under 1,000 cycles | 371 | 366 | testbench, figure `boundary_cycles` |
| setup, `func`, 1.176 ns | not negative at SS, TT, FF; the ECO's goal +30 ps | +39.6 / +289.1 / +373.1 ps | +51.6 / +318.4 / +395.9 ps | sign-off `slack`, extracted |
| hold, `func` and `scan_shift` | not negative at SS, TT, FF; the ECO's goal +10 ps | +41.7 / +27.0 / +16.5 ps (1.0: +24.2 / +15.6 / +4.1) | +25.7 / +19.4 / +13.0 ps (1.0: +22.2 / +14.8 / +1.2) | sign-off `slack` |
| `scan_shift` setup, 10 ns | not negative | +5.36 ns at SS | +5.28 ns at SS | sign-off `slack` |
| hold ECO | cells of the routed layout neither moved nor removed; clock trees, pins and outline kept | 2,188 cells added, 483 resized, 0 moved, 4,569 nets rerouted | 2,299 cells added, 488 resized, 0 moved, 4,875 nets rerouted | sign-off `frozen` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | `clk` 314.5 to 331.3 ps (mean of all registers 325.4 ps) at SS | `clk` 299.2 to 335.8 ps (mean of all registers 313.2 ps) at SS | `make clock-report`, sign-off `clocks` |
| size | at most 150,000 synthesized cells | 135,919 synthesized, 153,840 placed | 138,045 synthesized, 157,581 placed | synthesis, sign-off `placement` |
| SLVT share | at most 32% of cells | 8.8% | 8.0% | `scripts/count_vt.py` |
| utilization | 54% at the final drop, base near 50% | 51.3% (23,924 um2 of cells) | 51.9% (24,455 um2) | `scripts/check_floorplan.py` |
| outline | 2:1, frozen, die at most 86,445 um2 | core 412.56 x 206.28 um, die 414.72 x 208.44 um | the base's, with its macros, pins and grid | `scripts/check_floorplan.py --frozen`, sign-off `frozen` |
| M7 bands | a third of the tracks free of every shape | 14 bands, nothing in them, and a 128-net trial bus crosses on M7 in its own bands with no router violation | the same | `scripts/check_floorplan.py`, `make band-route` on run 11's views |
| routing | M2 to M7, no router violation | 0 violations | 0 violations | sign-off `routing` |
| scan | 16 chains, 0 to 14 within one flop | 1,995 to 1,996 flops, chain 15 148; every chain shifts | 2,033 to 2,034, chain 15 315; every chain shifts | `make scan-shift` |
| power, workload at TT | | 141.1 mW (1.0: 141.1) | 141.6 mW (1.0: 141.6) | sign-off `power` (estimate: typical-only SRAM views) |
| static IR drop | at most 3% per rail | 1.91% worst rail | 1.90% worst rail | sign-off `ir` |
| coverage | 90% of lines and branches | 99.2% / 99.1% | 99.2% / 99.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | equal, unit by unit and flat | equal, unit by unit and flat | `make equivalence-rtl`, sign-off `equiv` and `rtl` |

## What changed since release 1.0

- A scripted hold ECO (`make eco`, `flow/eco_hold.tcl`) runs on each revision's routed database after routing and before the final report. It times both modes at SS, TT and FF against the sign-off command's extraction of the routed layout, adds and resizes delay cells in free sites with every other cell locked, and routes only the changed nets again. No RTL, test, clock tree, pin or macro changed.
- `make signoff` signs off the ECO'd layouts with `signoff/dvina_imd_eco.toml` and `signoff/dvina_imd_final_eco.toml`, which include the same limits, freeze the logic, placement, clock trees, pins, pin order and outline against the routed layout, and state the ECO's targets as goals. Release 1.0's configurations run from `make signoff-routed`.
- The cause of the thin hold is recorded (Physical design, SRAM clock arrival; `runs/10_sram_hold.rst`): the SRAM clock pins arrive within 3 to 6 ps of their launching registers at FF, but the two clock paths part after the second of seven levels, so sign-off's 5% early and late derates make the SRAM clock read 21 to 25 ps late against a data path of about 80 ps and a hold time of 50 ps.
- The hand-off views add a `scan_shift` timing view at SS and FF, and the views are built from the ECO'd databases. The four-state reset check also runs on each ECO'd netlist.

## What is closed and what is open

Closed: the specification with its design reviews (rows 1 to 26 of `doc/design_review.rst`, each with its test or run); the reference model of both revisions and its cases; the base RTL, frozen at d88bc03, and the final drop as patches in `eco/` with their unit benches; the self-checking testbenches of both revisions; coverage, mutants, equivalence, the four-state reset check on the RTL and the netlist, and the scan shift check on both; constraints for `func` and `scan_shift`; synthesis, the floorplan in the frozen outline, scan, clock trees with the scan chains reordered by leaf, routing to M7 with the bands free, the hold ECO, fill and GDS for both revisions, the final in the base's floorplan with every macro, pin and grid shape unchanged; timing at every corner in both modes with the ECO's margins, the clock targets, the electrical limits, static drop and the decks; the hand-off views (`make views`), their chip-level read against the block's own port timing, which passed for both revisions on release 1.1's views (run 11), and the integration notes (`doc/integration.rst`).

Open:

- SRAM timing, power and drop rest on the SRAMs' typical-only views and 3 mW each, so they are estimates. The thinnest hold margin of the base is still an SRAM input (+16.5 ps at FF), and in the final the SRAM inputs come next after two port paths (+13.0 and +15.0 ps), from +15.5 ps, so those margins carry the estimate too.
- The SRAM clock pins could hang one level higher in the tree, which would give their inputs about 30 ps more hold at FF and remove their hold cells (Physical design, SRAM clock arrival). It changes the clock trees, so it waits for the next re-implementation.
- In run 11 the `lock` check was not applicable, because the clean clone stood in `/tmp`, where the command finds no lock beside the checkout. `signoff run signoff/NAME_eco.toml --only lock` from the project's checkout, with the same limits as commit 1f5efef, passed for both configurations, and CI runs it on every landing.
- The size is 2.6 times the planned 50,000 cells (135,919 and 138,045 synthesized), under the ceiling of 150,000.
- The final drop added 1.6% of cells instead of the planned 8%, so it sits at 51.9% utilization, below the 54% that the outline was sized for.
- Two mutants survive in both revisions and are shown to change no output at the ports (`doc/verification.rst`).
- The final's rate estimate keeps three known limits of `mb_qp_delta` costing (specification, Final RTL drop, Known limits).
- The views were read at chip level by the layout tool only: its timer read the LEF and Liberty views at SS and FF (`make chip-read`; TT was not read), and its router took a bus through the M7 bands of the abstract (integration notes, Chip-level read and Bus route through the bands). No other chip-level tool has read them, and the bus route leaves crosstalk, the bus's timing and buses on M8 and M9 untried.

## Use

The documents are in `doc/` (reStructuredText): `specification.rst` (the plan with its budgets, floorplan tables and clocking, and the final drop's plan), `interface.rst` (ports, registers, resets), `algorithm.rst` (the exact function), `physical.rst`, `integration.rst` (notes for the chip team), `verification.rst` and `design_review.rst`. Run records are in `runs/`.

| command | result |
|---|---|
| `make ci` | the landing checks of both revisions: model tests, function checks of the sign-off command, synthesis through global placement, equivalence, the early sign-off run and the floorplan check |
| `make finish` | the base from synthesis through routing to the merged GDS, `build/flow/results/asap7/dvina_imd/base/6_final.*` |
| `make REVISION=final finish` | the final drop: the patches of `eco/` applied to a copy of the sources (`build/final/src`), laid out in the base's floorplan under `build/final/` |
| `make eco`, `make REVISION=final eco` | the sign-off command's extraction of the routed layout and the hold ECO on it, `build/.../eco/6_final.*` |
| `make signoff` | both revisions to GDS and through the hold ECO, the whole sign-off run of each ECO'd layout recorded in `runs/signoff.csv`, then the project's own checks on it: floorplan, M7 bands and (final) the base's floorplan, SLVT share, clock figures, scan shift and its failing copy, the four-state reset check on the RTL and the netlist, path tables, SRAM hold paths before and after the ECO, and pictures |
| `make signoff-routed` | release 1.0's configurations on the routed layouts before the ECO |
| `make views`, `make REVISION=final views` | the hand-off views of the ECO'd layout: database, GDS, LEF, Liberty for `func` at SS, TT and FF and for `scan_shift` at SS and FF, netlist, SPEF and an SDC for each mode (`doc/integration.rst`) |
| `make band-route`, `make band-route-bad`, `make band-tracks` | a trial top from the views' LEF abstract with a 128-net bus routed through the M7 bands and checked, the same with one band obstructed (which must fail), and a wire drawn on every band track (`doc/integration.rst`) |
| `make chip-read`, `make REVISION=final chip-read` | the views in a chip of one instance against `constraints/chip_func.sdc` and `constraints/chip_scan_shift.sdc`, setup and hold slack at every port at SS and FF in both modes beside the block's own, tabulated by port class; fails beyond the tolerance of `doc/integration.rst` (Chip-level read), and ends with a copy of a view without one port's arcs, which must fail |
| `python3 -m model run tests/cases/NAME` | the reference model on one case, compared with its expected streams |

The test command is `make ci`, which `.ci/run` calls after installing `requirements-test.txt`. `make signoff` runs outside CI and took 3 h 26 min on this machine for both revisions in run 11 (15 cores, 47 GB, six sign-off jobs); release 1.0's took 2 h 55 min here and 3 h 33 min on another machine of the same kind, so the time varies between machines. Run one at a time, since each whole run needs up to about 30 GB.

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3.11 with NumPy (and Pillow from `requirements-layout.txt` for the labelled picture), rsync, and the four tools of synthesis, layout, simulation and equivalence that `tools/README.rst` names with their versions and steps. Everything that names those four tools stands in `tools/`.

`build/` holds every result and is never committed; make it a link to a cache folder if the checkout is on a small disk.
