p5: first rebuild from a clean checkout, with the frozen outline
===================================================================

``make signoff`` ran on a clean clone of commit 8047e54, which froze the outline (core 158.76 x 105.84 um,
die 165.24 x 110.16 um), lifted each map SRAM one M4 pitch off its count SRAM and put the ECO round into
the target. Eight threads a flow step (``NUM_CORES``). Synthesis to ``6_final`` took 55 minutes.

The run did not reach its verdict in one piece. The ECO round stopped in detailed routing::

    [ERROR DRT-1231] Pin u_lane0/u_pattern\/expected\[73\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 139 DRT-1231
    make: *** [Makefile:57: signoff] Error 2

The SE net had not been touched by the repair. Commit a3595ab made ``flow/eco.tcl`` route every signal net
again from the incremental global route's guides, and ``make eco`` then ran in the same clone on the same
``6_final`` (26 minutes, 0 markers after three optimization passes). The remaining steps of the target
ran there by hand, one ``make`` each: ``own-checks``, ``own-checks-fault``, ``check-floorplan`` on
``7_eco``, ``clock-report-final``, ``clock-report-fault``, ``sram-hold`` and ``eco-report``. All returned 0.
Run p6 is the rebuild in one piece.

Before the ECO round
--------------------

``signoff run -D final=6_final`` on the routed database, with the pending list of p4 still in place:

- routing passed (no marker), so the routing row was stale: the 48 nm gap removed the M4 markers;
- ``slew/func/FF`` and ``slew/shift/FF``: 13 pins over the 320 ps limit, worst ``u_lane3/_13204_/A2`` at
  331.8 ps, all on one BUFx10 net of 100 loads;
- ``hold/shift/FF``: -0.17 ps, ``arr_fail[3]`` to ``u_seq/fail_sampled[3]``;
- ``record``: core and die area 4% over the record of the old outline.

The ECO round
-------------

From ``build/flow/logs/asap7/scarban_bist/base/7_eco.log``::

    worst slack max 269.20
    worst slack min 1.84
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 128 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 131 hold buffers.
    eco: 265 nets touched, 132 of them still had wires
    eco: wires of 41649 more signal nets removed, every signal net is routed again
    [INFO DRT-0199]   Number of violations = 0.

Routed figures of the released layout
-------------------------------------

``make eco-report`` (the flow's SPEF, one OpenROAD session per mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +268.1
     - +29.1
   * - func, FF
     - +395.8
     - +9.2
   * - shift, SS
     - +1,199.3
     - +29.1
   * - shift, FF
     - +1,223.4
     - +9.2

Router markers 0, utilization 55.6%, 5,755.6 um2 of standard cells (41,249 cells), hold buffers 4.6% of
cell area (3,598), SLVT 6.9% of cells (2,834).

The project's own checks on ``7_eco``
-------------------------------------

- ``scan-shift``: 16 of 16 chains pass (413 to 414 flops, every bit shifted out as loaded; chains 11 to
  15 come out inverted, as their count of inverting stages predicts), and the capture step changed 1,243
  of 6,514 core flops and no APB flop. The damaged copy (chain 3
  skips a flop) fails chain 3 alone, as it must.
- ``four-state``: 767 samples from 40 to 1,000 ns, none with an X or Z control output; the damaged copy
  (reset synchronizer tied to its own output) has X on every sample and fails.
- ``vt-hold``: SLVT 6.87% of instances (limit 32%), hold buffers 4.56% of cell area (limit under 8%). The
  damaged copies read 53.43% SLVT and 19.28% hold buffers, and fail.
- ``check-floorplan``: utilization 55.6% (5,828 um2 of cells with taps, 3,511 um2 of SRAM, 16,803 um2 of
  core), outline 3:2 with the long side south, SRAMs abutted within one row or flush, pins on their sides,
  16 chains of 413 to 414 flops, M2 to M7.
- ``clock-report-final`` (extracted tree at SS): insertion 273.7 ps (limit 350), register skew 35.3 ps
  (limit 80), SRAM offsets -53.4 to -66.3 ps against -60 +- 15. ``clock-report-fault`` moves the microcode
  SRAM's clock pin onto the root and fails it at -165.6 ps.
- ``sram-hold``: worst input hold at an SRAM 62.3 ps at SS and 9.3 ps at FF (``u_lane1/u_count``).

Sign-off
--------

The pending list was emptied (commit 4e5d899), and ``signoff run signoff/scarban_bist.toml --record
--out build/signoff/p5`` judged ``7_eco``::

    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37607 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5755.6 wire_length_um=1.9125e+05 power_mw=41.394 period_ns=1.25 setup_slack_ns=0.2734 hold_slack_ns=0.008933 timed_endpoints=28676 exceptions=16 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS scarban_bist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` was not compared, since the clone had no locked limits beside it, and ``record`` wrote
``runs/signoff.csv`` instead of comparing it. Setup +273.4 ps at SS (``pb3_rdata[112]`` to its read
register), hold +8.9 ps at FF in shift mode (``pb0_rdata[102]``) and +9.2 ps in func mode, slew at most
268.8 ps at FF after the ECO's two buffers, IR drop 1.89% on VDD and 1.81% on VSS at the die-grid feed
points, 41.39 mW at TT on the workload, DRC and LVS clean.

``make views`` in the same clone then wrote the hand-off set; its sessions read worst slack +276.2 and
+27.1 ps (slow), +356.4 and +16.5 ps (typical), +399.6 and +9.2 ps (fast), setup and hold, with the flow's
SPEF.
