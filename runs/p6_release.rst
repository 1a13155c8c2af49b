p6: make signoff in one piece from a clean checkout
=====================================================

``make signoff`` ran on a fresh clone of commit 64f1182, with an empty ``build/`` and eight threads a flow
step, and exited 0 after 1 h 19 min (peak memory 16.7 GB, in detailed routing). It ran synthesis to GDS,
the ECO round, the project's own checks on ``7_eco`` and their damaged copies, the clock reports, the SRAM
hold report, the routed figures, and the sign-off run::

    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37607 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5755.6 wire_length_um=1.9125e+05 power_mw=41.394 period_ns=1.25 setup_slack_ns=0.2734 hold_slack_ns=0.008933 timed_endpoints=28676 exceptions=16 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS scarban_bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against p5, the lock was compared (2 of 2 items) and the record held (17 of 17 figures). The rebuild is
exact: ``7_eco.v`` and the layout picture are byte for byte those of p5, and every figure of the routed
report, the clock report and the own checks equals p5's (``runs/p5_release.rst``).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - 0:38
   * - global placement
     - 1:40
   * - clock tree and repair
     - 4:34
   * - global route
     - 4:14
   * - detailed route
     - 19:47
   * - final report
     - 3:45
   * - ECO round, all signal nets routed again
     - about 26 min
   * - own checks, reports and sign-off run
     - about 15 min

The own checks in this run: 16 of 16 scan chains shift and capture, no X or Z control output in 767
four-state samples, SLVT 6.87% of instances and hold buffers 4.56% of cell area, the floorplan check at
55.6% with the 3:2 outline and its pin sides, core_clk insertion 273.7 ps and skew 35.3 ps with the nine
SRAM offsets within 15 ps of -60 ps. Each damaged copy failed as it must (chain 3 alone, 767 samples with
an X, 53.43% SLVT, 19.28% hold buffers, the microcode SRAM's clock on the root at -165.6 ps). The clock-pin
slew item of the own checks does not apply, because no SDC sets ``set_max_transition -clock_path``.

``make views`` in the same checkout then wrote the hand-off set into ``build/flow/views``.
