p12: release 1.1 from a clean checkout
======================================

Run p12 is release 1.1's run in one piece: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
views`` on a fresh clone of commit e6fa000 beside the project folder, at eight threads a flow step
(``NUM_CORES``). ``make signoff`` ran from 15:48 to 19:08 (199 min) and ``make views`` to 19:41
(32 min). The layout and every figure equal those of run p11, which made the same steps one at a
time.

``make signoff`` exited 2. The sign-off command gave SIGNOFF PASS and every own check passed, except
``make bench-d16-fault``, whose build stopped before its test::

    %Error-MODMISSING: build/bench_d16_fault/src/tb/scarban_bist_tb.sv:79:3: Cannot find file containing module: 'scarban_bist'
    bench-d16: build in build/bench_d16_fault/sim failed
    make[1]: *** [scripts/own.mk:187: bench-d16-fault] Error 1

The target copied and damaged the sources and built them in one recipe, and make expands a recipe's
file list (``$(wildcard .../rtl/*.v)``) before its first line runs. On a clean checkout the copy did not
yet exist, so Verilator was given no RTL. In p11 the folder still held an earlier copy, which is how that run found the RTL. The fix
(b8be52c) makes the copy a target of its own ahead of the build and checks that the top's file is
there. We then ran ``make bench-d16-fault`` in the same clone at b8be52c, where it failed the bench as
it must::

    BENCH FAIL full_branch+full_reads+full_reset: 9 errors

CI now runs ``make bench-d16-fault`` too, and ``.ci/run`` passed on a clean clone of b8be52c with an
empty home folder in 1,591 s. ``make signoff`` was not run again in one piece after the
fix, because that takes another four hours.

Release 1.0 and ECO 1
---------------------

The rebuilt release 1.0 netlist ``7_eco.v`` has run p10's SHA-256,
``31463c8e6c4f15d16773e109a01fc03a0ede44b11b27e18c701f50d578f9b5b9``. Its ECO round stopped on DRT-1231
at ``u_lane1/u_pattern/state_q[94]`` SI again, and the full route ended with no marker. ECO 1 then gave
p11's lines::

    eco1: DECODE state register: u_regs/state[4]
    eco1: 102 cells added for the function
    eco1: cells added: 102, fillers removed: 170, start cells moved: 0
    eco1: nets to route: 666, 411 of them had wires
    eco1: incremental route: 666 nets in 18 min, 0 markers

The resynthesized 1.1 netlist differs from p11's only in the checkout path written into its ``src``
attributes.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37491 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5742.1 wire_length_um=1.9132e+05 power_mw=41.418 period_ns=1.25 setup_slack_ns=0.28419 ...
    SIGNOFF PASS scarban_bist-eco1: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` reads ``release: true`` with nothing pending. Against p11's report, only run times,
folder names and the checksums of the databases and GDS, which carry their write time, differ. The
record check compared p11's row of ``runs/signoff.csv`` and passed, so the file was not written again.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 16 of 16 chains shift and capture, 6,619 scan flip-flops, 1 lockup latch
   * - ``four-state``
     - no X or Z control output in 767 samples after reset
   * - ``vt-hold``
     - SLVT 6.92% of instances, hold buffers 4.15% of cell area (3,271)
   * - ``check-floorplan``
     - utilization 55.5%, outline, keep-outs, pins, chains, routing layers
   * - ``clock-report-final``
     - insertion 279.4 ps, skew 36.2 ps, SRAM offsets -49.4 to -67.8 ps at SS
   * - ``sram-hold``
     - worst SRAM input hold 65.6 ps at SS and 9.8 ps at FF (``u_lane2/u_count``)
   * - ``eco1-report``
     - setup +276.4 ps at SS, hold +8.2 ps (func) and +5.5 ps (shift) at FF, no router marker; worst
       setup through the new cells +306.0 ps at SS
   * - ``eco1-fillers``
     - 170 removed fillers, each under one of the 102 added cells
   * - ``bench-d16``
     - BENCH PASS at 16 repair domains
   * - fault demos
     - each damaged copy failed its check (15 of 16 chains, X outputs, SLVT and hold-buffer shares,
       an SRAM offset of -166.1 ps, a filler removed with no cell over it)

Hand-off views
--------------

``make views`` exited 0 and every check of the set passed. The late and early models of each corner
were within the bar of every group and check, with every difference 0.00 ps, and the model fault failed
its two rows::

    model_compare slow: 20 rows, 0 failed, scarban_bist_slow_late.lib and scarban_bist_slow_early.lib against the flat netlist and SPEF, model minus flat slack within +2.0 and -25.0 ps
    model_compare typical: 20 rows, 0 failed, ...
    model_compare fast: 20 rows, 0 failed, ...
    FAIL  slow     command_in   setup      769.82     689.97   -79.85
    FAIL  slow     command_out  hold       334.34     289.08   -45.26

The hand-off SDCs stayed within 0.86 ps of the project's SDC (APB at FF), as in p11, and the pin map
that the views write came out unchanged. ``build/flow/views/SHA256SUMS`` has p11's checksum for every
view but the GDS and the SPEF, which carry their write time:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - ``scarban_bist.gds``
     - ``fdc705923f443450bf8f644522e29a5fda3b27d3f1869f36bc280891889ebe70``
   * - ``scarban_bist.lef``
     - ``d4f64d81b95ce4454fc5f53afe97d9688c4968af408cf4a861564e070fb14f1d``
   * - ``scarban_bist.v``
     - ``6374caf170725f4c37136e7f122394b588a73a33ab0475afb1d6159e979a30cd``
   * - ``scarban_bist.spef``
     - ``8cff84019da809a7bf93a14479abffc7a66dd037e6dc00f2091e98af48ab84bf``
   * - ``scarban_bist_slow_late.lib``
     - ``6530a121adf38a61bca9b6c173be43cc91db5dc45c88c7fc9ebea865fc91a89b``
   * - ``scarban_bist_slow_early.lib``
     - ``54c05f543441414405127a63cb39bcc18dda7c90b941c80e3a914b41b2aaa73d``
   * - ``scarban_bist_typical_late.lib``
     - ``7e78b2fa7ae3e5a58f81999e64bb35eb735d76222b55a367bd74df2ab59e2748``
   * - ``scarban_bist_typical_early.lib``
     - ``8dd381f419a053062b3d57ec9f820fb1e1a34d309a43756528dbed8db493974e``
   * - ``scarban_bist_fast_late.lib``
     - ``d47f651a111e63dd5117b502301d7217d68af389e82e377cc757facb0e77891c``
   * - ``scarban_bist_fast_early.lib``
     - ``8ac167fb02c85849fd7311f935d194fdc96aeee1e02509b5e475b44516d49970``
   * - ``scarban_bist_func.sdc``
     - ``6949750bb9e6b694d5d2db44903d92224373d33fb08fbbd2205669c7a38b8004``
   * - ``scarban_bist_shift.sdc``
     - ``afbd7cac3214489c8bd16092fae4cadab297c4ba0942218e37d0fa099979cbde``
   * - ``scarban_bist_scan_chains.rpt``
     - ``44a16155dd0185d0fe84465d1c08e4d17fcc5daf5caa2ee8de9a784a6f0681a4``

Release 1.0 against release 1.1
-------------------------------

Every release 1.1 figure of the table in the record of run p11 came out the same in this run, so that
table stands for p12 as well: 102 cells added, none moved, 720 nets rerouted, setup +284.2 ps at SS,
hold +8.2 ps at FF, insertion 279.4 ps and skew 36.2 ps, offsets -49.4 to -67.8 ps, hold buffers 4.15%,
SLVT 6.92%, IR drop 1.89% and 41.418 mW, against release 1.0's +284.4 ps, +8.2 ps, 278.9 and 36.2 ps,
-49.6 to -67.9 ps, 4.16%, 6.93%, 1.89% and 41.417 mW (run p10).

What failed or went unchecked
-----------------------------

- ``make signoff`` exited 2 for ``bench-d16-fault`` alone, a fault of that target on a clean checkout.
  After the fix that target was run by itself, and ``make signoff`` was not repeated in one piece.
- The SRAM figures rest on their typical-only views and are estimates.
