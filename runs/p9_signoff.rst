p9: make signoff in one piece
=============================

Run p9 is ``make signoff`` on a fresh clone of commit 9b4bdf2 that lies beside the project
folder, so ``lock`` was compared. It used eight threads a flow step and ran from 02:57 to 04:58 (120 min
of wall time). Its flow inputs equal run p7's, and the ECO round is the mended one of a46f441 with the
damage script of ef51072, so this is the run that p7b stood in for. Nothing was run by hand.

ECO round
---------

Repair touched 359 nets. The round added the nets with wires near the changed cells, on their
neighbours' pins and the scan-enable nets, and routed 1,390 nets again. That route stopped on the same
pin as in p7, and the full route in a session of its own ended with no marker::

    eco: 1390 nets to route again, 1210 of them had wires
    [ERROR DRT-1231] Pin u_lane1/u_pattern\/state_q\[94\]$_DFFE_PP_/SI does not have access point
    eco: incremental route of 1390 nets stopped on a pin without access point after 13 min, every signal net is routed again in a new session
    [INFO DRT-0199]   Number of violations = 0.
    eco: full route, 41610 signal nets routed again in 20 min

The released ``7_eco`` is the same layout as p7b's. Its DEF differs only in the header, the netlists are
equal, and ``make picture-final`` gave the same picture byte for byte.

Own checks
----------

Every step after the ECO round passed, ``make`` exited 0, and each own check failed on its damaged copy.

- ``own-checks``: 16 of 16 chains shift and capture, no X or Z control output in 767 samples after reset,
  SLVT 6.93% of instances, hold buffers 4.16% of cell area (3,271).
- ``check-floorplan``: utilization 55.4%, the outline, keep-outs, pins, chains and routing layers.
- ``clock-report-final``: insertion 278.9 ps, register skew 36.2 ps, SRAM offsets -49.6 to -67.9 ps
  against -60 +- 15. ``clock-report-fault`` failed at -166.1 ps on the moved microcode SRAM pin.
- ``sram-hold``: worst SRAM input hold 65.5 ps at SS and 9.8 ps at FF (``u_lane2/u_count``).
- ``eco-report``: setup +276.6 ps at SS, hold +8.2 ps (func) and +5.7 ps (shift) at FF with the flow's
  SPEF, no router marker.
- ``hold-report`` and ``scan-flop-proof`` passed.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 75 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37607 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5730.7 wire_length_um=1.9075e+05 power_mw=41.417 period_ns=1.25 setup_slack_ns=0.2844 hold_slack_ns=0.008158 timed_endpoints=28676 exceptions=17 excepted_endpoints=6818 max_delays_ns=1.25
    SIGNOFF PASS scarban_bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal p7b's, so ``record`` passed against ``runs/signoff.csv`` and the file was not written
again. The pending list is empty.

Before and after the closure round
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - p6
     - p9
   * - setup WNS at SS, sign-off
     - +273.4 ps
     - +284.4 ps
   * - hold WNS at FF, sign-off
     - +8.9 ps
     - +8.2 ps
   * - hold buffers
     - 3,598 (4.56%)
     - 3,271 (4.16%)
   * - standard-cell area
     - 5,755.6 um2
     - 5,730.7 um2
   * - core_clk insertion and skew, extracted, SS
     - 273.7 and 35.3 ps
     - 278.9 and 36.2 ps
   * - power at TT
     - 41.39 mW
     - 41.42 mW
   * - die area (locked goal at most 18,203 um2)
     - 18,202.8 um2
     - 18,202.8 um2

What was not done
-----------------

The ECO round's incremental route failed again, so the released layout is a full route of every signal
net (the record of run p7 gives the three attempts). ``make views`` was not run in this clone.
