Whole sign-off runs
===================

The sign-off command (``signoff``, version 1.6d) judged both revisions of release 1.7 in run 19, the release run, on a clean clone of the project: the make targets of each revision built it from the sources to its routed layout at commit eb8de0f and ran the ECO stage on it, and ``signoff run signoff/NAME_eco.toml --record`` then judged the ECO'd layout at commit 624330b, which adds the ``rate_wide_`` cases and the testbench that times them to the same RTL and layout scripts. The final ran first, with four jobs; the base's first whole run beside it was ended by the machine running out of memory and ran again alone with eight jobs. ``runs/signoff.csv`` holds the recorded figures of both ECO configurations beside the routed layouts' configurations, and ``runs/19_release.rst`` the run, the own scripts and the report lines.

Verdicts
--------

::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both revisions are signed off: every check of the command passed on both, ``goals`` among them, and ``signoff/pending`` stays absent. The bench's worst rate is 390.0 cycles a macroblock on ``rate_narrow`` in both revisions, and 389.9 in rows of 120 (``rate_wide_8x8_cavlc``), timed from the third macroblock and over the rows after the first; the worst latency outside a picture boundary is 1,897 cycles in the base and 1,903 in the final. Every own script passed on both ECO'd layouts, the base's chip-level read among them (``runs/19_release.rst``).

Checks and slack
----------------

.. include:: 19_signoff_tables.rst

Slack is in ps, extracted, with clocks propagated, 5% derates and 10% on the SRAMs, which have a typical view only.

Earlier runs
------------

Release 1.6 was signed off in run 18, the revisions' targets run separately on a clean clone of commit 1d9b386, each whole run with six jobs::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its bench timed rows of 8 and 30 macroblocks only and showed 392.5 cycles a macroblock at worst; over a row of 120 its final takes 401.9 on 16x16 lossless content with CABAC (run 19's record). Its checks and slack are in ``runs/18_signoff_tables.rst`` and its record in ``runs/18_release.rst``.

Release 1.5 was signed off in run 17, ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 1842672, in 5 h 10 min::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its bench timed every case from the third macroblock of an 8 x 3 picture only, a third of which is the faster first row, and showed 391.7 cycles a macroblock at worst; over the rows after the first its final takes 402.2 on 16x16 lossless content with CAVLC (run 18's record). Its checks and slack are in ``runs/17_signoff_tables.rst`` and its record in ``runs/17_release.rst``.

Release 1.4 was judged in run 16, the same command on a clean clone of commit 1bdf177, in 2 h 52 min::

    SIGNOFF OPEN dvina_imd_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dvina_imd_final_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its goals failed on ``rate_alternate``, 401.1 cycles a macroblock in the base and 400.1 in the final against 400, and 2,004 cycles of latency in the base against 2,000, so release 1.4 was not signed off. Its checks and slack are in ``runs/16_signoff_tables.rst`` and its record in ``runs/16_release.rst``.

Release 1.2 was signed off in run 14, the same command on a clean clone of commit a21c327, in 3 h 39 min::

    SIGNOFF PASS dvina_imd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its checks and slack are in ``runs/14_signoff_tables.rst`` and its record in ``runs/14_release.rst``. Its workload run timed only the 4x4 workload (384 and 385 cycles a macroblock). Run 13, on a clean clone of commit 8b2c1c5, built the same layouts, gave the same verdicts and recorded the same figures in 3 h 26 min (``runs/13_release.rst``, ``runs/13_signoff_tables.rst``). Its ``make signoff`` exited with an error because the final's chip-level read failed at ``s_axis_tvalid``; run 14 differs from it only in the views' clock arrival files and the chip-level read that takes them.

Release 1.1 was signed off in run 11, ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 1f5efef in ``/tmp``, in 3 h 26 min::

    SIGNOFF PASS dvina_imd_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable there because the clone stood outside the project's folder, and passed from the project's checkout with ``--only lock``. Its checks and slack are in ``runs/11_signoff_tables.rst`` and its record in ``runs/11_release.rst``.

Release 1.0 was signed off in run 09, ``make signoff SIGNOFF_JOBS=6`` on a clean clone of commit 07db62c with the configurations of the routed layouts (``signoff/NAME.toml``), in 2 h 55 min::

    SIGNOFF PASS dvina_imd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvina_imd_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its checks and slack are in ``runs/09_signoff_tables.rst`` and its record in ``runs/09_release.rst``. The same command on another clean clone of 7a4e584, on another machine of the same kind, repeated every figure in 3 h 33 min.

The whole run on run 07 (commit fbbbd13, 1 h 46 min on eight cores) ended SIGNOFF FAIL with 27 checks passed and only ``structure`` failed, on 13 unread AXI4-Lite input bits that the configuration did not yet list. The list was added and ``structure`` then passed alone. A whole run started from a clean clone of commit 509f3c4 was stopped by the kernel's out-of-memory killer after 36 minutes, with every check finished by then passed, because other sign-off runs had been started beside it. Run 09 ran alone.
