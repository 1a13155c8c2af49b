p17: sign-off with the map-read reset test
==========================================

Run p17 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit a60cab1 beside the
project folder, with an empty build folder and an empty home folder, at eight threads a flow step. It ran
from 05:54 to 10:05 (250 min) and exited 0. Commit a60cab1 adds a bench test and a sign-off fault, and
changes no RTL, script or constraint, so the run shows that release 1.3 still signs off with them.
``make views`` was not run, because nothing that it reads has changed.

The test
--------

Run ``resets+reset_traffic`` puts a core reset eight ``apb_clk`` cycles into a map read of lane 1 that
waits in the core behind a map clear. The read must end with PSLVERR, and the next read of the same
entry and then every lane's map must complete with the cleared entries. The fault
``eco/faults/map_request_unreset.patch`` takes ``map_rd_req`` out of the core reset in
``rtl/core_regs.v``. The request then stays high, lane 1's allocator reads once after the reset and
holds, and the next read of lane 1 never gets its done.

Before the run, ``signoff run --only lock,design,bench,faults`` was run on two copies of the project
with the new fault listed. With the bench of commit 6e9c271 the ``faults`` check failed::

    FAIL  faults       3 of 4 items passed, 61 s
            fail map_request_unreset: no item of bench went from pass to fail

With the bench of a60cab1 it passed::

    map_request_unreset: caught by bench:run/test=resets+reset_traffic: BENCH FAIL APB transfer to 924 never completed

At 16 repair domains, ``make bench-d16`` passed all 12 runs with the new test, and ``make
bench-d16-fault`` failed as it must (BENCH FAIL, 9 errors). A sweep of the reset point on a scratch copy
showed the fault caught for resets from 4 to 20 ``apb_clk`` cycles into the transfer. At 2 and 3 cycles
the request has not reached the core, and at 30 the read has already completed.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 115 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco3: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` reads ``release: true`` with nothing pending. The rebuilt ``7_eco.v``, ``8_eco1.v``,
``9_eco2.v``, ``10_eco3.v`` and ``10_eco3.def`` have run p16's SHA-256 (``31463c8e...``,
``6374caf1...``, ``ef513340...``, ``47fd72c9...``, ``ec8c2134...``), so the layout is release 1.3's. Every
figure equals run p16's: setup +283.9 ps at SS, hold +8.2 ps at FF, 2 cells added, 0 moved, 53 nets
rerouted, 41.418 mW, IR drop 1.89%, coverage 592 of 594 lines and 300 of 304 branches, mutants 28 of 30
and 18 of 20 with the same four survivors. Every own check of ``make signoff`` passed, and each damaged
copy failed its check.

What failed or went unchecked
-----------------------------

- ``make views`` was not run.
- The flow steps took about 40% longer than in run p16. CI ran on the same machine for the first 20 min.
- Nothing at the ports shows whether the reset came after the request reached the core. The test's
  timing rests on the sweep above, and the bench only checks that the map clear was still running.
- The four mutants of release 1.0 that no port shows still survive.
