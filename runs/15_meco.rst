Metal-only fix of release 1.3, trial
====================================

Run 15 lays out release 1.3's fix of the lossless option's ``mb_qp_delta`` (specification, Metal-only fix of release 1.3) on both revisions and signs it off in a trial, on the build folder of one session, from commits 3d4000e to the commit of this record. ``make eco`` and ``make REVISION=final eco`` first rebuilt release 1.2's hold-ECO'd layouts from an empty folder, and the patch step found their DEF and netlist equal byte for byte to the digests of run 14 (``eco/release_1.2.sha256``). The release run from a clean clone is still to be made, so no figure here is a release figure.

Patch
-----

``make meco-patch`` derived the patch from release 1.2's layout netlist and the patched RTL's netlist (Physical design, Metal-only ECO, Patch). Run on release 1.2's own synthesized netlist instead of the patched one, the derivation found no endpoint that differs on either revision ("nothing to patch").

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - changed endpoints
     - ``header_fixed[5..9]``, ``rate_lossless[5..12]``
     - bits 6 to 8 of ``delta_bits`` and ``delta_bypass`` (bits 1 to 3 of entry 1)
   * - register group
     - shadow QP', ``u_ctrl.settings[80..85]``
     - the same
   * - cut
     - 16 pins on 6 cells, 4 gates cloned (shared with ``u_bits.init_product``)
     - 17 pins on 4 cells, none cloned
   * - patch gates by kind
     - 23: AOI22 1, INVx2 5, NAND2 6, NOR2 8, XNOR2 1, XOR2 2
     - 22: AO22 1, AOI21 1, INVx2 6, NAND2 5, NOR2 5, OAI21 1, XNOR2 2, XOR2 1
   * - input buffers
     - 6 ``BUFx4``, one on each shadow QP' net
     - the same
   * - check by simulation
     - equal at 97 endpoints, 4 rounds of 512 patterns, every value of the group
     - equal at 40 endpoints
   * - old gates left without a load
     - 0
     - 0
   * - cells in the fan-in cones of the changed endpoints, release 1.2's synthesized netlist against the patched RTL's (``make meco-size``)
     - 637 against 643
     - 15 against 27

Spares taken
------------

Each gate took the free spare of its kind nearest its connections (``scripts/meco_pick.py``, reach 51.57 um). No spare register was taken.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - spares taken
     - 29 in 9 groups: 007 (1), 008 (6), 009 (1), 023 (2), 024 (8), 025 (4), 040 (1), 041 (2), 042 (4)
     - 28 in 8 groups: 005 (2), 006 (7), 007 (5), 008 (2), 022 (2), 023 (3), 040 (3), 041 (4)
   * - greatest distance from a gate's target, logic gates
     - 25.7 um
     - 24.5 um
   * - greatest distance, input buffers
     - 50.7 um (one ``buf0`` a group, six needed around the shadow)
     - 51.0 um
   * - patch wires longer than the reach
     - 5, up to 82.2 um, none split
     - 4, up to 155.9 um, none split
   * - spares left
     - 2,531
     - 2,532

Wiring
------

The ECO session connected the spares and moved the cut pins, the touched nets lost their wires, and the scratch session routed them on M2 to M5 with 26,932 (base) and 26,634 (final) nearby nets held as special shapes. The router left no violation and changed no held shape. Eight nets of the base and five of the final had wires on M6 or M7 and kept them, losing only their branches to cut pins. In the base two of those branches ran through M6, and a first trim that removed them changed 6 shapes on M6 and 4 on V5. The trim now leaves the part of such a branch on or beside M6 as a stub of its net, and sign-off's ``routing`` and ``drc`` pass with the stubs.

.. image:: 15_fix_base.png

The picture (``make meco-picture``, ``scripts/meco_picture.py``) shows the base's touched nets by layer, with the spares taken in white and the cells whose pins were cut in red. The long M6 and M7 wires at the upper right belong to a kept net and are release 1.2's.

``make meco-shapes``, shapes removed and added per layer against release 1.2:

.. list-table::
   :header-rows: 1

   * - layer
     - base removed
     - base added
     - final removed
     - final added
   * - M1 / V1
     - 132 / 132
     - 169 / 169
     - 156 / 156
     - 191 / 191
   * - M2 / V2
     - 492 / 129
     - 784 / 301
     - 554 / 142
     - 796 / 274
   * - M3 / V3
     - 323 / 56
     - 858 / 236
     - 281 / 26
     - 707 / 174
   * - M4 / V4
     - 119 / 13
     - 658 / 185
     - 53 / 2
     - 501 / 150
   * - M5
     - 19
     - 279
     - 3
     - 225
   * - V5 to M9
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - nets routed again
     - 54
     - 50
   * - their wire before and after
     - 722.3 um, 2,030.2 um (+1,308.0 um)
     - 420.5 um, 2,017.8 um (+1,597.4 um)
   * - cells added, removed, moved or resized
     - 0 of 404,076 components
     - 0 of 407,939

Timing
------

Three attempts were made, each judged on the routed database with the final report's extraction before sign-off ran.

.. list-table:: Worst setup slack at SS in ``func``, ps, final report's extraction
   :header-rows: 1

   * - attempt
     - base, through the patch
     - base, whole block
     - final, through the patch
     - final, whole block
   * - release 1.2, through the cut pins
     - +163.5
     - +47.3
     - +207.2
     - +29.6
   * - 1: the patch as a one-cycle path
     - -310.3
     - -310.3
     - -161.6
     - -161.6
   * - 2: two cycles from the shadow QP' through the patch
     - +928.7
     - +16.0
     - +986.7
     - +11.7
   * - 3: and a spare buffer on each shadow QP' net
     - +928.7
     - +47.3
     - +986.7
     - +29.6

In attempt 1 the patch's eight levels of x1 spares and its long wires took about 500 ps from the shadow register, where the path to the cut pins had about 160 ps, so no choice of spares could close it. The shadow QP' changes only at a picture start with no macroblock in flight (Physical design, Metal-only ECO, Timing), so attempt 2 gave the paths from it through the patch's nets two cycles (``constraints/func_meco.sdc``). The whole block then stood at +16.0 and +11.7 ps on paths that do not cross the patch: the shadow registers' own paths into the CABAC context initialization (``u_bits.init_product``) and the analysis (``u_front.u_analysis.delta``), which the patch's long wires on the registers' output nets had slowed by up to 150 ps. With a spare buffer on each of those nets (attempt 3) the registers see one added pin, their worst paths that do not cross the patch hold +100.1 ps (base) and +44.5 ps (final), and each revision's worst path is release 1.2's own, in ``u_qrl`` and the plane predictor.

The monitor of the two-cycle paths (``make meco-mcp``) passed on every run of both patched testbenches: 12 runs with 72 changes of the shadow QP' in the base and 11 runs with 103 in the final, the costing starting no earlier than 431 cycles after a change. Its failing copy, whose shadows load with macroblocks in flight, failed at cycle 2009 with ``u_ctrl.outstanding is 4``. The timer lists the registers that the patch reaches: ``rate_transform``, ``rate_lossless`` and ``header_fixed`` of the costing in the base, ``delta_bits``, ``delta_bypass`` and ``delta_nonzero`` in the final, and bit 5 of the three commit engines' ``op`` in both, each covered by the monitor's idle costing and idle engines.

Sign-off
--------

``make signoff-revision`` ran the whole sign-off run of each metal-ECO'd layout with its configuration (without ``--record``) and then every own script, ``make meco-report`` and the monitor among them.

::

    SIGNOFF FAIL dvina_imd_meco (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dvina_imd_final_meco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The base ran first. Its ``frozen`` failed because the configuration then listed the layers that changed (M1 to V4 and M5) under ``[frozen] layers``, which sign-off holds unchanged. The configurations now list V5 to M9, and ``signoff run signoff/dvina_imd_meco.toml --only frozen`` then passed 14 of 14 items: base layers, placement, clock tree, pins, pin order, outline and the eight layers. The final ran with the corrected list and passed ``frozen`` in the whole run. ``record`` failed on both because ``runs/signoff.csv`` has no row for the new configurations before a run with ``--record``, which the release run makes. Every other check passed on both, ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``drc``, ``lvs``, ``slack``, ``exceptions`` and ``goals`` (0 cells added, removed, resized and moved) among them. The whole sign-off run took about 116 min for the base, beside a CI run for part of it, and about 130 min for the final.

.. list-table:: Worst slack of the metal-ECO'd layouts from sign-off's extraction, ps (release 1.2 in brackets)
   :header-rows: 1

   * - revision
     - check
     - SS
     - TT
     - FF
   * - base
     - setup, ``func``
     - +65.6 (+65.6)
     - +281.6 (+280.5)
     - +371.6 (+371.8)
   * - base
     - hold, ``func`` and ``scan_shift``
     - +39.3 (+39.3)
     - +24.8 (+24.8)
     - +16.8 (+16.8)
   * - final
     - setup, ``func``
     - +37.8 (+37.8)
     - +325.5 (+326.6)
     - +402.3 (+401.1)
   * - final
     - hold, ``func`` and ``scan_shift``
     - +32.3 (+32.7)
     - +23.1 (+24.2)
     - +15.1 (+16.2)

.. list-table:: Worst slack through the new logic in ``func``, ps (``make meco-report``), setup and hold at SS, then at FF
   :header-rows: 1

   * - layout and extraction
     - base SS
     - base FF
     - final SS
     - final FF
   * - release 1.2, through the cut pins, final report's extraction
     - +163.5 / +229.0
     - +626.4 / +101.4
     - +207.2 / +173.3
     - +659.8 / +79.3
   * - metal-ECO'd, final report's extraction
     - +928.7 / +252.0
     - +1,595.9 / +119.8
     - +986.7 / +207.1
     - +1,655.7 / +95.5
   * - metal-ECO'd, sign-off's extraction
     - +959.5 / +243.8
     - +1,610.5 / +115.7
     - +1,023.0 / +198.9
     - +1,672.0 / +92.0
   * - the same as one-cycle paths
     - -216.5 / +243.8
     - +434.5 / +115.7
     - -153.0 / +198.9
     - +496.0 / +92.0

The base's own scripts all passed on the metal-ECO'd layout: floorplan and chains, clock report, scan shift through all 16 chains and its failing copy, the four-state reset check on the patched RTL and the metal-ECO'd netlist with their failing copies, path tables, SRAM hold paths, pictures, the spare check, the views, the chip-level read (largest output difference -37.1 ps at SS, as in release 1.2, against a limit of -60.0 ps) with its failing copy, and the band route (128 nets, 0 violations) with its failing copy. The spare check reported 29 spares taken and the farthest site from a free ``BUFx4`` 64.7 um away, since the fix took six of the 128. The final's own scripts passed alike: the views, the chip-level read (largest difference -32.7 ps at SS against the limit of -60.0 ps) and the band route with their failing copies, scan shift, the four-state reset checks and the spare check (28 taken, the farthest site 77.5 um from a free ``BUFx4``).

.. image:: 15_fix_final.png

Not yet run
-----------

The release run, one ``make signoff`` from a clean clone with ``--record``, has not been made, so ``runs/signoff.csv`` has no row for the metal-ECO'd configurations and no figure here is a release figure. ``make signoff-eco``, which runs release 1.2's configurations on its layouts, was not run.
