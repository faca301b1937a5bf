# Dvina-IMD

Dvina-IMD is the intra mode-decision engine of one 4K60 channel of an H.264 High 4:4:4 encoder. It takes 10-bit macroblocks coded as separate colour planes, chooses block size and prediction modes, reconstructs the transform-coded option through an eight-lane loop, costs it against lossless transform bypass as distortion plus estimated CAVLC or CABAC bits, and streams the chosen coefficients and side information to the entropy coder. It is one flat block in ASAP7 at 850 MHz with 20 SRAM macros, in two revisions in one outline: the base `dvina_imd` and the final RTL drop `dvina_imd_final`, which adds per-macroblock adaptive quantization.

![floorplan](runs/13_floorplan.png)

The picture shows the base as handed over in release 1.2, after the hold ECO, drawn in run 13 (run 14 drew it again byte for byte): the density of the placed cells, the SRAMs named by function, the M7 bands kept for the chip's buses (cyan) and the pin edges. `runs/13_routed.png` shows its signal wires and `runs/13_spares.png` its spare groups.

Release 1.2: both revisions are re-implemented for tapeout with 128 spare-cell groups each and the SRAM leaf buffers one level higher in the clock tree, and signed off after the hold ECO. Run 14, one `make signoff` from a clean clone of commit a21c327, built each revision, ran the ECO stage on its routed layout, and ended SIGNOFF PASS for `dvina_imd_eco` (29 checks passed) and for `dvina_imd_final_eco` (29 checks passed), each against its ECO configuration with the `[frozen]` check against the routed layout before the ECO. Every own script passed on both ECO'd layouts, the chip-level read of the views included, every failing copy failed, and `make signoff` exited 0. Run 13 (commit 8b2c1c5) had built the same layouts with the same figures, but its chip-level read of the final failed at `s_axis_tvalid`; the views now carry the mean clock arrival at the registers, to which the chip clocks its facing registers. The base RTL is frozen at commit d88bc03, and the final drop is that RTL with the patches of `eco/`. Release 1.1 is rebuilt by `git checkout 1f5efef && make signoff`.

Release 1.3 is under way: the lossless option's `mb_qp_delta` taken into -32 to 31 modulo 64 in both revisions, as a metal-only fix on the spare cells of release 1.2's layouts (specification, Metal-only fix of release 1.3). `make signoff` now builds release 1.2's hold-ECO'd layouts, checks them against release 1.2's digests, lays the fix out on each with metal and vias alone, and signs off the metal-ECO'd layouts with `signoff/dvina_imd_meco.toml` and `signoff/dvina_imd_final_meco.toml`. Run 15 rebuilt release 1.2's layouts byte for byte, laid the fix out on both revisions and signed it off in a trial (`runs/15_meco.rst`, commit 3d4000e; later commits change only the fix's report and picture, the tools' notes and documents): every check passed on both metal-ECO'd layouts but `record`, which only a run with `--record` can satisfy, and the base's first `frozen`, whose layer list was then corrected and passed. Worst slack with sign-off's extraction stayed at release 1.2's figures: setup at SS +65.6 ps (base) and +37.8 ps (final), hold at SS, TT and FF +39.3, +24.8, +16.8 ps (base) and +32.3, +23.1, +15.1 ps (final) in both modes. Its release run, one `make signoff` from a clean clone with `--record`, has not been made yet, so the table below still gives release 1.2.

## Targets and results

All figures come from run 14, the release run, on the ECO'd layouts of commit a21c327 (`runs/14_release.rst`, `runs/signoff.rst`, `runs/signoff.csv`), unless a run is named. Run 14 rebuilt run 13's layouts with the same DEF and the same sign-off figures, so the figures that `runs/13_release.rst` gives in detail are run 14's too.

| target | specification | base `dvina_imd` | final `dvina_imd_final` | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `signoff run signoff/NAME_eco.toml` |
| throughput, worst-case workload | at most 400 cycles a macroblock | 384 | 385 | testbench, figure `cycles_per_mb` |
| picture boundary | under 1,000 cycles | 371 | 366 | testbench, figure `boundary_cycles` |
| setup, `func`, 1.176 ns | not negative at SS, TT, FF; the ECO's goal +30 ps | +65.6 / +280.5 / +371.8 ps | +37.8 / +326.6 / +401.1 ps | sign-off `slack`, extracted |
| hold, `func` and `scan_shift` | not negative at SS, TT, FF; the ECO's goal +10 ps | +39.3 / +24.8 / +16.8 ps | +32.7 / +24.2 / +16.2 ps | sign-off `slack` |
| SRAM input hold at FF before the ECO | the plan's +10 ps | +9.5 ps (release 1.1: +4.1), listed in `signoff/pending` | +21.1 ps (release 1.1: +1.2) | `scripts/sram_slack.py` on sign-off's extraction |
| hold ECO | cells of the routed layout neither moved nor removed; clock trees, pins and outline kept | 2,052 cells added (1.1: 2,188), 455 resized, 26 of them on SRAM inputs (1.1: 251) | 1,813 added (1.1: 2,299), 404 resized, 1 on an SRAM input (1.1: 234) | sign-off `frozen`, `make eco-endpoints` |
| spare cells | every site within 30 um of a complete group, about 1% of the area | 128 groups, 2,688 cells, 1.55%, farthest site 26.03 um | 128 groups, 2,688 cells, 1.53%, farthest site 26.08 um | `make check-spares` |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | `clk` 309.6 to 336.6 ps (mean of all registers 319.8 ps) at SS | `clk` 313.3 to 334.1 ps (mean of all registers 323.4 ps) at SS | `make clock-report`, sign-off `clocks` |
| size | at most 150,000 synthesized cells | 135,899 synthesized, 155,570 placed | 138,025 synthesized, 158,029 placed | synthesis, sign-off `placement` |
| SLVT share | at most 32% of cells | 7.1% | 7.0% | `scripts/count_vt.py` |
| utilization | 54% at the final drop, base near 50% | 51.6% (24,252 um2 of cells, spares included) | 52.2% (24,703 um2) | `scripts/check_floorplan.py` |
| outline | 2:1, frozen, die at most 86,445 um2 | core 412.56 x 206.28 um, die 414.72 x 208.44 um | the base's, with its macros, pins and grid | `scripts/check_floorplan.py --frozen`, sign-off `frozen` |
| M7 bands | a third of the tracks free of every shape | 14 bands, nothing in them, and a 128-net chip bus crosses on M7 in its own bands with no router violation | the same | `scripts/check_floorplan.py`, `make band-route` |
| chip-level read | the views' port timing within the integration notes' tolerance of 25 ps | passes; largest input difference +13.8 ps (side information, hold at SS), outputs down to -37.1 ps against a limit of -60.0 ps | passes; largest input difference +18.4 ps (`s_axis_tvalid`, setup at SS), outputs down to -39.5 ps | `make chip-read` |
| routing | M2 to M7, no router violation | 0 violations | 0 violations | sign-off `routing` |
| scan | 16 chains, 0 to 14 within one flop | 1,995 to 1,996 flops, chain 15 148; every chain shifts; 256 spare registers outside the chains | 2,033 to 2,034, chain 15 315; every chain shifts; 256 spare registers outside | `make scan-shift` |
| power, workload at TT | | 142.2 mW (1.1: 141.1) | 142.0 mW (1.1: 141.6) | sign-off `power` (estimate: typical-only SRAM views) |
| static IR drop | at most 3% per rail | 1.91% worst rail | 1.90% worst rail | sign-off `ir` |
| coverage | 90% of lines and branches | 99.2% / 99.1% | 99.2% / 99.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | equal, unit by unit and flat | equal, unit by unit and flat | `make equivalence-rtl`, sign-off `equiv` and `rtl` |

## What changes in release 1.3

- The patch set `eco/meco_rtl.patch`, `eco/meco_model.patch`, `eco/meco_cases.patch`, `eco/meco_tb.patch` and `eco/meco_tb_final.patch`, applied to copies by `make meco-sources`, with the new case `meco_wrap`, the model's sweep of QP' 0 to 63 and five cases generated again (`doc/verification.rst`).
- The metal-only ECO stage, `make meco` on each revision (Physical design, Metal-only ECO): the patch derived by script from release 1.2's layout netlist and the patched RTL's netlist (`make meco-patch`), each gate placed on the nearest free spare of its kind with a spare buffer on each register net that it reads (`make meco-pick`), the touched nets routed again on M2 to M5 with every nearby wire held, and a shape check per layer (`make meco-shapes`). In run 15 the fix took 29 spares in the base and 28 in the final, rerouted 54 and 50 nets, and changed no shape from V5 to M9.
- Two-cycle paths from the shadow QP' through the fix's gates (`constraints/func_meco.sdc`), with a monitor in the testbench that asserts their condition in every run of both revisions (`make meco-mcp`, `tests/meco_mcp`).
- `make meco-report` gives the spares taken, the shapes per layer and the slack through the new logic before and after the fix, and the spare check reports the spares taken and left on a metal-ECO'd layout.
- `make signoff-eco` runs release 1.2's configurations on its hold-ECO'd layouts.

## What changed since release 1.1

- Spare-cell groups: 128 groups of 21 cells (18 LVT gates with two full adders and two selects, two RVT scan registers, a tie cell) on a 16 by 8 grid over the core, moved off the macros and packed over several rows in the channels between SRAMs, placed by `flow/spares.tcl` after global placement, held FIRM after legalization, tied low, with their registers on the clock trees and outside the scan chains (Physical design, Spare cells; `runs/12_spare_cells.rst`). `make check-spares` checks them.
- The SRAM leaf buffers hang one level higher in the clock tree, moved by the hook after the tree, and the flow's hold repair aims 10 ps higher at the SRAM clock pins (Physical design, SRAM clock pins one level higher; `runs/12_sram_clock_tree.rst`).
- The ECO stage repairs setup to 35 ps at SS by sizing before it repairs hold, and counts its cells by the endpoint they serve (`make eco-endpoints`).
- The views are read at chip level: `make chip-read` times them in a chip of one instance against the block's own port timing, and `make band-route` routes a 128-net chip bus through the M7 bands of the abstract, each with a failing copy. `make signoff` runs both, the views and the spare check on each handed-over layout.
- The views carry the mean clock arrival at the block's registers at each corner (`TOP_CORNER_clocks.txt`), from which the port budgets count, and the chip-level read clocks the chip's facing registers at it. The midpoint of the Liberty view's earliest and latest clock tree path, used before, lay 10 to 12 ps below the mean at SS, since the SRAM clock pins are now the tree's earliest sinks (Integration, Views).
- The plan of the spares and the SRAM change was reviewed before the layouts were built, and its 14 findings are rows 27 to 40 of `doc/design_review.rst`.

## What is closed and what is open

Closed: the specification with its design reviews (rows 1 to 40 of `doc/design_review.rst`, each with its test or run); the reference model of both revisions and its cases; the base RTL, frozen at d88bc03, and the final drop as patches in `eco/` with their unit benches; the self-checking testbenches of both revisions; coverage, mutants, equivalence, the four-state reset check on the RTL and the netlist, and the scan shift check on both; constraints for `func` and `scan_shift`; synthesis, the floorplan in the frozen outline, scan, spare groups, clock trees with the scan chains reordered by leaf and the SRAM leaves one level higher, routing to M7 with the bands free, the hold ECO, fill and GDS for both revisions, the final in the base's floorplan with every macro, pin and grid shape unchanged; timing at every corner in both modes with the ECO's margins, the clock targets, the electrical limits, static drop and the decks; the hand-off views (`make views`) with their clock arrival files, their band route and their chip-level read on both revisions, and the integration notes (`doc/integration.rst`).

Open:

- Release 1.3's release run: one `make signoff` from a clean clone with `--record`, which also writes the metal-ECO'd configurations' rows of `runs/signoff.csv`. Until it has run, release 1.3 is not signed off.
- The fix's paths from the shadow QP' need two cycles (as one-cycle paths they miss setup at SS by 216.5 ps in the base), which the testbench monitor asserts in simulation only, with no formal proof.
- The fix's input buffers stand up to 51.0 um from their nets, near the reach, because each group has one `BUFx4`, and nine patch wires longer than the reach carry no repeater.
- The base's worst SRAM input holds +9.5 ps at FF before the ECO, 0.5 ps under the plan's +10 ps, after three attempts (`signoff/pending`, `runs/13_release.rst`; run 14 gave the same). The ECO takes it to +17.3 ps.
- SRAM timing, power and drop rest on the SRAMs' typical-only views and 3 mW each, so they are estimates.
- No metal fix has been laid out on the spares, so the reach and timing of a real fix are estimates. A fix that takes a spare register must stitch it into a chain on metal or list its faults as untested.
- The tree's spread at the registers grew to 55.3 ps at SS in the base (38.4 ps in release 1.1), the spare registers included, and scan inputs take most of the ECO's cells.
- The size is 2.6 times the planned 50,000 cells (135,899 and 138,025 synthesized), under the ceiling of 150,000.
- The final sits at 52.2% utilization, below the 54% that the outline was sized for.
- Two mutants survive in both revisions and are shown to change no output at the ports (`doc/verification.rst`).
- The final's rate estimate keeps three known limits of `mb_qp_delta` costing (specification, Final RTL drop, Known limits).
- The views were read at chip level by the layout tool only, at SS and FF (TT was not read), and the bus route leaves crosstalk, the bus's timing and buses on M8 and M9 untried.

## Use

The documents are in `doc/` (reStructuredText): `specification.rst` (the plan with its budgets, floorplan tables and clocking, and the final drop's plan), `interface.rst` (ports, registers, resets), `algorithm.rst` (the exact function), `physical.rst`, `integration.rst` (notes for the chip team), `verification.rst` and `design_review.rst`. Run records are in `runs/`.

| command | result |
|---|---|
| `make ci` | the landing checks of both revisions: model tests, function checks of the sign-off command, synthesis through global placement, equivalence, the early sign-off run and the floorplan check, and for release 1.3 the patched model's tests, a short run of both patched testbenches and the monitor of the two-cycle paths with its failing copy |
| `make finish` | the base from synthesis through routing to the merged GDS, `build/flow/results/asap7/dvina_imd/base/6_final.*` |
| `make REVISION=final finish` | the final drop: the patches of `eco/` applied to a copy of the sources (`build/final/src`), laid out in the base's floorplan under `build/final/` |
| `make eco`, `make REVISION=final eco` | the sign-off command's extraction of the routed layout and the hold ECO on it, `build/.../eco/6_final.*` |
| `make signoff` | both revisions to GDS, through the hold ECO and the metal-only ECO of release 1.3, the whole sign-off run of each metal-ECO'd layout recorded in `runs/signoff.csv`, then the project's own checks on it: floorplan, M7 bands and (final) the base's floorplan, SLVT share, clock figures, scan shift and its failing copy, the four-state reset check on the patched RTL and the netlist, path tables, SRAM hold paths, pictures, the spare check, the views with their chip-level read and band route, the fix's report and the monitor of its two-cycle paths with its failing copy |
| `make meco`, `make REVISION=final meco` | the metal-only ECO of release 1.3 on the hold-ECO'd layout, `build/.../meco/6_final.*`, after `make meco-sources`, `meco-synth`, `meco-patch` and `meco-pick`; `make meco-shapes`, `make meco-size` and `make meco-report` give its figures |
| `make meco-mcp`, `make meco-mcp-bad` | every run of the patched testbench of both revisions with the monitor of the two-cycle paths, and its failing copy |
| `make signoff-eco` | release 1.2's configurations on its hold-ECO'd layouts |
| `make check-spares`, `make eco-endpoints` | the spare check of a layout (`CHECKED`), and the ECO's added cells by the class of endpoint that they serve |
| `make signoff-routed` | the routed layouts' configurations on the layouts before the ECO |
| `make views`, `make REVISION=final views` | the hand-off views of the metal-ECO'd layout (`HANDOFF_VARIANT=eco` for release 1.2's): database, GDS, LEF, Liberty for `func` at SS, TT and FF and for `scan_shift` at SS and FF, netlist, SPEF, the mean clock arrival at the registers at each corner and an SDC for each mode (`doc/integration.rst`) |
| `make band-route`, `make band-route-bad`, `make band-tracks` | a trial top from the views' LEF abstract with a 128-net bus routed through the M7 bands and checked, the same with one band obstructed (which must fail), and a wire drawn on every band track (`doc/integration.rst`) |
| `make chip-read`, `make REVISION=final chip-read` | the views in a chip of one instance against `constraints/chip_func.sdc` and `constraints/chip_scan_shift.sdc`, setup and hold slack at every port at SS and FF in both modes beside the block's own, tabulated by port class; fails beyond the tolerance of `doc/integration.rst` (Chip-level read), and ends with a copy of a view without one port's arcs, which must fail |
| `python3 -m model run tests/cases/NAME` | the reference model on one case, compared with its expected streams |

The test command is `make ci`, which `.ci/run` calls after installing `requirements-test.txt`. A clean clone of commit 2fa6db5 passed it with an empty `HOME` in 13 min 40 s, and one of 3d4000e in 14 min 22 s while a sign-off run shared the machine. `make signoff` runs outside CI and took 3 h 39 min on this machine for both revisions in run 14 and 3 h 26 min in run 13 (15 cores, 47 GB, six sign-off jobs); release 1.1's took 3 h 26 min and release 1.0's 2 h 55 min here and 3 h 33 min on another machine of the same kind, so the time varies between machines. Run one at a time, since each whole run needs up to about 30 GB.

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, Python 3.11 with NumPy (and Pillow from `requirements-layout.txt` for the labelled picture), rsync, and the four tools of synthesis, layout, simulation and equivalence that `tools/README.rst` names with their versions and steps. Everything that names those four tools stands in `tools/`.

`build/` holds every result and is never committed; make it a link to a cache folder if the checkout is on a small disk.
