p14: release 1.2 from a clean checkout
======================================

Run p14 is release 1.2's run in one piece: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
views`` on a fresh clone of commit 53c9bbe beside the project folder, with an empty build folder, at
eight threads a flow step (``NUM_CORES``). ``make signoff`` ran from 02:00 to 06:18 (258 min) and exited
0. ``make views`` ran from 06:18 to 06:56 (38 min) and exited 0. The layout and every figure
equal those of run p13, which made the same ECO 2 one step at a time on run p12's build.

Release 1.0 and release 1.1
---------------------------

The rebuilt release 1.0 netlist ``7_eco.v`` has run p10's SHA-256,
``31463c8e6c4f15d16773e109a01fc03a0ede44b11b27e18c701f50d578f9b5b9``. Its ECO round stopped on DRT-1231
at ``u_lane1/u_pattern/state_q[94]`` SI after 19 min, as in runs p10 to p12, and the full route of
41,610 signal nets ended in 28 min with no marker. ECO 1 gave run p11's lines again, and ``8_eco1.v``
has run p12's SHA-256 (``6374caf1...``)::

    eco1: cells added: 102, fillers removed: 170, start cells moved: 0
    eco1: nets to route: 666, 411 of them had wires
    eco1: incremental route: 666 nets in 18 min, 0 markers

ECO 2
-----

``make eco2`` gave run p13's lines, and its route ended in the first try, so the retry on DRT-1231 did
not run::

    eco2: IDLE state register: u_apb/state[0]
    eco2: REV: 56 cells
    eco2: REV read of 0x018 loads 0x0102 into prdata with PSLVERR low
    eco2: REV cells placed, 49 fillers removed under them
    eco2: repair: 0 cells added or resized, placed in free sites
    eco2: spares: 36 clusters, 540 cells
    eco2: cells added: 596, fillers removed: 814, start cells moved: 0
    eco2: nets to route: 1193, 1085 of them had wires
    eco2: incremental route in 21 min, 0 markers

``9_eco2.v`` and ``9_eco2.def`` have the SHA-256 of run p13's (``ef513340...`` and ``ba2011d7...``), so
the layout is p13's. The route took 21 min against p13's 18, with the same result.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 505 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 138 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37457 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5812.9 wire_length_um=1.9197e+05 power_mw=41.418 period_ns=1.25 setup_slack_ns=0.28381 hold_slack_ns=0.008183 ...
    SIGNOFF PASS scarban_bist-eco2: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` reads ``release: true`` with nothing pending. The record check compared run p13's row of
``runs/signoff.csv`` and passed, so the file was not written again. The goals read 544 cells added, 0
moved, 0 removed or resized and 1,181 nets rerouted, as in p13.

Own checks
----------

Every own check of ``make signoff`` passed, and each damaged copy failed its check.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - damaged copy
   * - ``scan-shift``
     - 16 of 16 chains shift and capture, 6,619 scan flip-flops, 1 lockup latch
     - chain 3 skipping a flop fails
   * - ``four-state``
     - no X or Z control output after the reset release
     - a reset synchronizer that stays X fails
   * - ``vt-hold``
     - SLVT 6.82% of instances, hold buffers 4.10% of cell area (3,271)
     - SLVT 53.39% and hold buffers 18.77% fail
   * - ``check-floorplan``
     - utilization 55.9%, outline, keep-outs, pins, 16 chains with 72 spare flops off them, routing layers
     - not in ``make signoff``; CI runs its damaged copies on the placed database
   * - ``clock-report-final``
     - insertion 279.9 ps, skew 36.9 ps, SRAM offsets -49.4 to -67.8 ps at SS; 178.6 ps and 30.6 ps at FF
     - the microcode SRAM at -166.1 ps fails
   * - ``sram-hold``
     - worst SRAM input hold 65.1 ps at SS (``u_ucode``) and 9.9 ps at FF (``u_lane2/u_count``)
     -
   * - ``eco2-report``
     - setup +276.0 ps at SS and hold +8.2 ps at FF (func), +5.4 ps at FF (shift), no router marker, on
       the block's SPEF
     -
   * - ``eco2-fillers``
     - 814 fillers removed, each under one of the 596 new cells
     - ``FILLER_390_2445`` removed far from them fails
   * - ``spare-reach``
     - 6,634 registers, worst ``u_lane2/u_alloc/entry_count[26]``, 14.86 um to the farthest cell of c33
     - without c33: 48 registers over 20 um
   * - ``rev-ties``
     - 0x0102 from the tie cells, 16 pairs abutting
     - bit 1's other tie 30 um away fails
   * - ``bench-d16``
     - all 12 runs of the list pass at 16 domains
     - ``bench-d16-fault``: BENCH FAIL, 9 errors

The own report's setup of +276.0 ps is from ``flow/route_report.tcl`` in openroad. Sign-off's +283.8 ps
is its own timing. Run p13's build gave the same +276.0 ps in that report.

Hand-off views
--------------

``make views`` exited 0 and every check of the set passed:

- The hand-off SDCs were within 0.90 ps of the project's SDC at every port group of both modes at SS
  and FF (APB at FF), as in run p13, and each damaged SDC failed.
- The late and early models were 0.00 ps from the flat timing at every group, check and corner, and the
  model fault failed its two rows (command input setup, command output hold at SS).
- ``make model-compare-off``: the interface's driver (``BUFx4_ASAP7_75t_L``) on every data input gave
  -0.61 to +0.38 ps, 10 fF on every output -0.24 to +0.28 ps, and 20 fF 0.00 ps, as in run p13.
- The pin map came out unchanged (``git status`` of the clone was clean after the run), and every
  damaged LEF was refused.

``build/flow/views/SHA256SUMS`` has run p13's checksum for every view but the GDS and the SPEF, which
carry their write time:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - ``scarban_bist.gds``
     - ``147d54e86fbcdede22b94c7cf52b1b58cddf6f34391cc7039fefddab96311344``
   * - ``scarban_bist.lef``
     - ``d4f64d81b95ce4454fc5f53afe97d9688c4968af408cf4a861564e070fb14f1d``
   * - ``scarban_bist.v``
     - ``ef513340cb4c976e4c48e104a084473fcec689fae6d193f19dce35794f6ee783``
   * - ``scarban_bist.spef``
     - ``56570167bbbf4efc52133a160d260793f77ab6de46421d83b2fe8e7a8438ed05``
   * - ``scarban_bist_slow_late.lib``
     - ``3e5cd91620d6d2cc34f3524c613674ad383964d88917e271e42202572a2b13a5``
   * - ``scarban_bist_slow_early.lib``
     - ``a1d8fa1ca4d5720b0e2ebb3a82b6d785ecb27400aebdf77fe0b7739ebff46847``
   * - ``scarban_bist_typical_late.lib``
     - ``387d09b78787f108152fd0bd4ccae447208471a7e424703bcacd80cf5dd7698b``
   * - ``scarban_bist_typical_early.lib``
     - ``788c01ba88bff4e5ce6db3a973036cc937ca192f8f1741f2a47329f7fbbbf0e4``
   * - ``scarban_bist_fast_late.lib``
     - ``e464f85681ff7fbdec4414c2672cd8cb57f2738d907b3b0d53e5b752c6b2c3dd``
   * - ``scarban_bist_fast_early.lib``
     - ``ff4fc88d4ee726bfed881285050416b99d285aacf5aad1d8b8fc2e8256614d93``
   * - ``scarban_bist_func.sdc``
     - ``7c7fa04d37cd12a3e62248aef9e8b24da41c94372b126fb6b8e44e636ff9bb0c``
   * - ``scarban_bist_shift.sdc``
     - ``a5df15edfc1346e588180114b21fbc0eeb653e303e59bafa63c0e22ce1e3c179``
   * - ``scarban_bist_scan_chains.rpt``
     - ``44a16155dd0185d0fe84465d1c08e4d17fcc5daf5caa2ee8de9a784a6f0681a4``

Release 1.1 against release 1.2
-------------------------------

Every release 1.2 figure of the table in the record of run p13 came out the same in this run, so that
table stands for p14 as well: 596 cells added (544 in sign-off), none moved, 1,181 nets rerouted, setup
+283.8 ps at SS, hold +8.2 ps at FF, insertion 279.9 ps and skew 36.9 ps, offsets -49.4 to -67.8 ps,
hold buffers 4.10%, SLVT 6.82%, utilization 55.9%, IR drop 1.89% and 41.418 mW, against release 1.1's
102, 720, +284.2 ps, +8.2 ps, 279.4 and 36.2 ps, -49.4 to -67.8 ps, 4.15%, 6.92%, 55.5%, 1.89% and
41.418 mW (runs p11 and p12).

What failed or went unchecked
-----------------------------

- The route retry of ``make eco2`` on DRT-1231 did not run, because the route ended in its first try. It
  was exercised by hand in the first ECO 2 trial (record of run p13), not inside the target.
- ``make signoff-1.1`` and ``make signoff-1.0`` were not run under those names. Release 1.1's steps ran
  inside this run with the results of p12.
- Release 1.0's ECO round still ends in a full route after DRT-1231.
- The RTL takes 8 or 16 repair domains only, so no bench runs at 4.
- The SRAM figures rest on their typical-only views and are estimates.
