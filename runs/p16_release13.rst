p16: release 1.3 from a clean checkout
======================================

Run p16 is release 1.3's run in one piece: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
views`` on a fresh clone of commit 6f7dffe beside the project folder, with an empty build folder and an
empty home folder, at eight threads a flow step (``NUM_CORES``). ``make signoff`` ran from 18:33 to 21:32
(178 min) and exited 0. ``make views`` ran from 21:32 to 21:52 (20 min) and exited 0. The layout
and every figure equal those of run p15, which built release 1.3 first under ``--record``.

Releases 1.0 to 1.2
-------------------

The rebuilt netlists ``7_eco.v``, ``8_eco1.v`` and ``9_eco2.v`` and ``9_eco2.def`` have the SHA-256 of
runs p10, p12 and p14 (``31463c8e...``, ``6374caf1...``, ``ef513340...``, ``ba2011d7...``). Release 1.0's
ECO round stopped on DRT-1231 at ``u_lane1/u_pattern/state_q[94]`` SI after 12 min, as in every run since
p7, and the full route of 41,610 signal nets ended in 20 min with no marker. ECO 1 and ECO 2 routed
incrementally in 12 min each with no marker, and neither needed its DRT-1231 retry::

    eco1: cells added: 102, fillers removed: 170, start cells moved: 0
    eco1: incremental route: 666 nets in 12 min, 0 markers
    eco2: cells added: 596, fillers removed: 814, start cells moved: 0
    eco2: nets to route: 1193, 1085 of them had wires
    eco2: incremental route in 12 min, 0 markers

ECO 3
-----

``make eco3`` gave run p15's lines, and its route ended in the first try::

    eco3: 8 synchronizer stages off the APB reset, on 1 spare tie-high cells, farthest 6.78 um (Manhattan, centre to centre)
    eco3: REV bit 0: eco2_rev0_data/A2 from eco2_rev0_tie to eco2_rev0_other, net eco2_rev0_tie_out removed
    eco3: REV 0x0102 to 0x0103
    eco3: cells added: 0, removed: 0, moved: 0, resized: 0
    eco3: nets to route: 3, 0 of them had wires
    eco3: incremental route in 12 min, 0 markers

``10_eco3.v`` and ``10_eco3.def`` have the SHA-256 of run p15's (``47fd72c9...`` and ``ec8c2134...``), so
the layout is p15's.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  crossings    7 of 7 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 71 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco3: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` reads ``release: true`` with nothing pending. The goals read 2 cells added, 0 moved and 53
nets rerouted, against at most 2, 0 and 100. The record check compared run p15's rows of
``runs/signoff.csv`` and passed, so the file was not written again. Sign-off's figures: setup +283.9 ps at
SS and hold +8.2 ps at FF (func and shift), 37,568 synthesized cells, 55.9% utilization, 41.418 mW at TT,
IR drop 1.89% on VDD and 1.81% on VSS, coverage 592 of 594 lines and 300 of 304 branches, mutants 28 of 30
and 18 of 20 (survivors 9, 10, 101 and 109, as before).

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
     - 767 samples from 40 to 1,000 ns, none with an X or Z control output, with the four status
       synchronizers unreset
     - a reset synchronizer that stays X fails (767 samples)
   * - ``vt-hold``
     - SLVT 6.82% of instances, hold buffers 4.10% of cell area (3,271)
     - SLVT 53.39% and hold buffers 18.77% fail
   * - ``check-floorplan``
     - utilization 55.9%, outline, keep-outs, pins, 16 chains with 72 spare flops off them, routing layers
     - not in ``make signoff``; CI runs its damaged copies on the placed database
   * - ``clock-report-final``
     - insertion 280.3 ps, skew 37.4 ps, SRAM offsets -49.5 to -67.9 ps at SS; 179.0 ps and 31.1 ps at FF
     - the microcode SRAM at -166.1 ps fails
   * - ``sram-hold``
     - worst SRAM input hold 65.1 ps at SS (``u_ucode``) and 9.9 ps at FF (``u_lane0/u_count``)
     -
   * - ``eco3-report``
     - setup +276.0 ps at SS and hold +8.2 ps at FF (func), +5.5 ps at FF (shift), no router marker, on
       the block's SPEF
     -
   * - ``eco3-fillers``
     - every one of the 61,724 fillers of release 1.2 in place
     - ``FILLER_26_2399`` removed fails
   * - ``spare-reach``
     - 6,634 registers, worst ``u_lane2/u_alloc/entry_count[26]``, 14.86 um to the farthest cell of c33
     - without c33: 48 registers over 20 um
   * - ``rev-ties``
     - 0x0103 from the tie cells, 16 pairs abutting
     - bit 1's other tie 30 um away fails
   * - ``bench-d16``
     - all 12 runs of the list pass at 16 domains, ``apb_errors+revision+apb_reset_status`` among them
     - ``bench-d16-fault``: BENCH FAIL, 9 errors

The own report's setup of +276.0 ps is from ``flow/route_report.tcl`` in openroad. Sign-off's +283.9 ps
is its own timing.

Hand-off views
--------------

``make views`` exited 0 and every check of the set passed:

- The hand-off SDCs were within 0.88 ps of the project's SDC at every port group of both modes at SS
  and FF (APB inputs at SS), and each damaged SDC failed.
- The late and early models were 0.00 ps from the flat timing at every group, check and corner, and the
  model fault failed its two rows.
- ``make model-compare-off``: the interface's driver (``BUFx4_ASAP7_75t_L``) on every data input gave
  -0.61 to +0.37 ps, 10 fF on every output -0.24 to +0.28 ps, and 20 fF 0.00 ps, as in run p15.
- The pin map came out unchanged (``git status`` of the clone was clean after the run), and every
  damaged LEF was refused.

``build/flow/views/SHA256SUMS`` has run p15's checksum for every view but the GDS and the SPEF, which
carry their write time. The LEF is release 1.2's:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - ``scarban_bist.gds``
     - ``3b55251a5fa7027386228b3e6152b9bbbfecd2fae0651ecaee23b1c791ef74cd``
   * - ``scarban_bist.lef``
     - ``d4f64d81b95ce4454fc5f53afe97d9688c4968af408cf4a861564e070fb14f1d``
   * - ``scarban_bist.v``
     - ``47fd72c920172c615cf8aa4d7ce1ffc1827a59979dc3c21c6d2515ebd1617711``
   * - ``scarban_bist.spef``
     - ``94f207c80175e9345959586d3ad7867015e6783c35a05c7d3947ede932c2053b``
   * - ``scarban_bist_slow_late.lib``
     - ``90f0f9423823c0803dafc75e5c58d81de26c2d332aee063630c7c52d56d3301e``
   * - ``scarban_bist_slow_early.lib``
     - ``3f7a940b3ed2a0303f40f2cc33978d8fa8b2ef5a282babf4bd0fb7d32b251aeb``
   * - ``scarban_bist_typical_late.lib``
     - ``1ae4d2c58406cd5ebe2a06f918745ead3f8b36671ac610186f0a036aa4067922``
   * - ``scarban_bist_typical_early.lib``
     - ``3933d812d8aa516fa44136ea736139020b7445d40366804ce41ae2c8f84bba84``
   * - ``scarban_bist_fast_late.lib``
     - ``b3ca7f0354cf8e4bb3695590bdbc01d9704544dd521ca834df471eca6138a20e``
   * - ``scarban_bist_fast_early.lib``
     - ``062e9abf951c41e4a3bfc35677d8d80ba180edbd1d134c5e517b412d6a297eed``
   * - ``scarban_bist_func.sdc``
     - ``abae3683a6d3be2c7aa38c5cdd618cbb2b0b063dd4ac4f678b814f2a195d4e7f``
   * - ``scarban_bist_shift.sdc``
     - ``16876a53ac691fe54a75875c4ddd1785ac54c431e871a93050d6a9259aee3f48``
   * - ``scarban_bist_scan_chains.rpt``
     - ``44a16155dd0185d0fe84465d1c08e4d17fcc5daf5caa2ee8de9a784a6f0681a4``

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (p14)
     - release 1.3 (p16)
   * - ECO: cells added, start cells moved, nets rerouted (sign-off)
     - 544, 0, 1,181
     - 2, 0, 53
   * - setup at SS, hold at FF (sign-off)
     - +283.8 ps, +8.2 ps
     - +283.9 ps, +8.2 ps
   * - core_clk insertion and skew at SS, SRAM offsets
     - 279.9 ps, 36.9 ps, -49.4 to -67.8 ps
     - 280.3 ps, 37.4 ps, -49.5 to -67.9 ps
   * - core_clk insertion and skew at FF
     - 178.6 ps, 30.6 ps
     - 179.0 ps, 31.1 ps
   * - hold buffers, SLVT share, utilization
     - 4.10%, 6.82%, 55.9%
     - 4.10%, 6.82%, 55.9%
   * - IR drop, power at TT
     - 1.89%, 41.418 mW
     - 1.89%, 41.418 mW
   * - REV, ``sts_busy`` through an APB reset in mid-test
     - 0x0102, low for five ``apb_clk`` cycles
     - 0x0103, high throughout (bench ``apb_reset_status``)

What failed or went unchecked
-----------------------------

- The route retries of ``make eco2`` and ``make eco3`` on DRT-1231 did not run, because each route ended
  in its first try.
- ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` were not run under those names.
  Their steps ran inside this run with the results of p10, p12 and p14.
- Release 1.0's ECO round still ends in a full route after DRT-1231.
- The RTL takes 8 or 16 repair domains only, so no bench runs at 4.
- The SRAM figures rest on their typical-only views and are estimates.
