p19: release 1.3 from a clean checkout with the transfer reset sweeps
=====================================================================

Run p19 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3e310e5 beside the project
folder, with an empty build folder and an empty home folder, at eight threads a flow step. It ran from
15:51 to 19:49 (238 min) and exited 0. Run p18 ran its check half on run p17's build at the same time for
the first 35 min, and CI ran on the same machine for 23 min. Commit 3e310e5 adds the transfer reset
sweeps, the random starts and two sign-off faults (run p18 describes them), and changes no RTL, flow
script or constraint. ``make views`` was not run, because nothing that it reads has changed.

Layout
------

The release 1.0 ECO round's incremental route stopped on a pin without access point (DRT-1231) after
18 min, and every signal net was routed again in a session of its own, as in runs p9, p10, p16 and p17.
ECO 1, ECO 2 and ECO 3 routed in their first try. The rebuilt ``7_eco.v``, ``8_eco1.v``, ``9_eco2.v``,
``10_eco3.v`` and ``10_eco3.def`` have run p16's SHA-256 (``31463c8e...``, ``6374caf1...``,
``ef513340...``, ``47fd72c9...``, ``ec8c2134...``), so the layout is release 1.3's.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 416 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 170 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco3: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` reads ``release: true`` with nothing pending. The six faults were caught by the same
runs as in p18: ``access_state_unreset`` and ``start_pulse_unreset`` by
``reset_sweep+reset_cycles_start_map``. Every figure equals run p18's: setup +283.9 ps at SS, hold
+8.2 ps at FF, 2 cells added, 0 moved, 53 nets rerouted, 41.418 mW, IR drop 1.89%, coverage 592 of 594
lines and 302 of 304 branches, mutants 28 of 30 and 18 of 20 with the same four survivors. Every own
check of ``make signoff`` passed, and each damaged copy failed its check.

What failed or went unchecked
-----------------------------

- ``make views`` was not run.
- The misses of run p18 stand: five reset edits of the core registers pass the bench, the sweeps run
  with the sequencer stopped and at one phase between the clocks, and ``workload`` starts from zeros.
- The four mutants of release 1.0 that no port shows still survive.
