p11: ECO 1 on release 1.0's layout
===================================

Release 1.0 was rebuilt from a clean checkout of 2ab273d with ``make final`` and ``make eco`` at eight
threads (140 min, shared with other work). Its netlist ``7_eco.v`` has run p10's SHA-256,
``31463c8e6c4f15d16773e109a01fc03a0ede44b11b27e18c701f50d578f9b5b9``. The ECO round's incremental
route stopped on DRT-1231 at ``u_lane1/u_pattern/state_q[94]`` SI again, after 22 min, and the full
route ended with no marker, as in p9 and p10.

In the same checkout, updated to commits 985c28d to 4f732b3, which leave release 1.0's flow as it was,
we then ran the steps that ``make signoff`` runs after release 1.0: ``make eco1-synth``, ``make eco1``,
``make own-checks-released``, ``make eco1-report``, ``make eco1-fillers eco1-fillers-fault`` and
``signoff run signoff/scarban_bist_eco1.toml``, first under ``--release``, then with ``--record`` and
under ``--release`` again (section Sign-off), and ``make views`` at d4ada74. This is not ``make signoff`` in one piece from
a clean checkout. That run (about four hours at eight threads) was not made in this session.

ECO 1
-----

``flow/eco1.tcl`` found every point by query and added 102 cells::

    eco1: DECODE state register: u_regs/state[4]
    eco1: 102 cells added for the function
    eco1: 102 cells placed, 170 fillers removed under them
    eco1: repair: 0 cells added or resized, placed in free sites
    eco1: cells added: 102, fillers removed: 170, start cells moved: 0
    eco1: 411 nets with low wires over or beside new cells
    eco1: nets to route: 666, 411 of them had wires
    eco1: incremental route: 666 nets in 18 min, 0 markers

Eight loads of instruction[27] in the sequencer moved to the flipped bit, and the one load that reaches
only ``u_regs/rdata[27]`` stayed on the SRAM's bit. The new cells sit between the lanes' SRAM columns,
below the microcode SRAM, beside the pool registers and the sequencer (``eco1.png``, new cells in red).

.. image:: eco1.png
   :width: 450

The incremental route ran in the session of the edits and ended with no marker. An earlier trial on
release 1.0's ``6_final``, in a scratch folder, had routed 655 nets the same way in 28 min.

DRT-1231
--------

Every incremental route of release 1.0's ECO round stopped on the SI pin of
``u_lane1/u_pattern/state_q[94]``. We dumped the access points of that pin and of every pin within 1 um
(``flow/access_points.tcl``) on ``6_final`` and on the round's ``7_eco_unrouted``, just before its
route. The pin kept its one preferred access point, on M2, and its net kept its wires. What changed
around it was that all 35 filler and decap cells within 1 um were gone, because the round runs
``remove_fillers`` on the whole die, and that eight neighbouring pins had lost their wires. The router
stops in its second optimization iteration, when it reroutes around markers and meets that untouched
pin. ECO 1 removes only the fillers under its new cells, none near that pin. The same dump on ``7_eco``
and on ECO 1's ``eco1_unrouted`` is identical, and ECO 1's route ended with 0 markers after its 6th
iteration without DRT-1231. We did not run the round again with the fillers kept, so which of the two
changes takes the access point away is not shown, and ``flow/eco.tcl`` stays as release 1.0 built it.

Sign-off
--------

The first sign-off run passed 30 checks and failed ``record`` alone, because ``runs/signoff.csv`` had no
row for ``scarban_bist-eco1``. It was run again with ``--record``, and the row was committed.

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for scarban_bist-eco1: run once with --record, and commit it
    SIGNOFF FAIL scarban_bist-eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The run with ``--record`` gave SIGNOFF PASS with 30 checks (``record`` not applicable while it writes
the file), and the run under ``--release`` after it compared the new row::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco1: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` of that run has ``release: true`` and nothing pending. Static IR drop was 1.89% on VDD and
1.81% on VSS, both at ``u_lane2/u_map/u_macro``.

Hand-off views
--------------

``make views`` at d4ada74 took 38 min (against 8 min in p10), most of it in the input-check slew sweep
of the new timing models. Every check of the set passed: the hand-off SDCs against the project's SDC
within 0.86 ps (APB input hold at FF), the late and early models of each corner against the netlist and
SPEF with every difference 0.00 ps, each fault target, and the pin map, which came out unchanged.

::

    model_compare slow: 20 rows, 0 failed, scarban_bist_slow_late.lib and scarban_bist_slow_early.lib against the flat netlist and SPEF, model minus flat slack within +2.0 and -25.0 ps
    model_compare typical: 20 rows, 0 failed, ...
    model_compare fast: 20 rows, 0 failed, ...

The models that release 1.0's ``flow/views.tcl`` writes were compared with the same bar once, in a
scratch tree on release 1.0's rebuilt ``7_eco``, with that script taken from commit 4f54525. They failed
50 of the 51 timed rows, for example::

    FAIL  slow     page_out     hold       288.78     338.28   +49.50
    FAIL  slow     apb_in       setup     4768.42    4798.85   +30.43
    PASS  slow     apb_out      setup     4865.58    4867.47    +1.89

That comparison is not part of ``make views``.

SHA-256 of the set, from ``build/flow/views/SHA256SUMS``. The abstract LEF equals release 1.0's. The GDS
and the SPEF carry the time they were written.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - ``scarban_bist.gds``
     - ``084dc1f06c20a7cd17bc37676f1354d10546ad2766eb3867529cab231bdc4822``
   * - ``scarban_bist.lef``
     - ``d4f64d81b95ce4454fc5f53afe97d9688c4968af408cf4a861564e070fb14f1d``
   * - ``scarban_bist.v``
     - ``6374caf170725f4c37136e7f122394b588a73a33ab0475afb1d6159e979a30cd``
   * - ``scarban_bist.spef``
     - ``b63f9ad8e694a01161fc96e8278c707c9ccaa2e0d8e769dda9c7d26a6e31c5f8``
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

Release 1.0 is run p10. Release 1.1 figures are from this run: the sign-off report, ``make eco1-report``
(SS and FF, block SPEF), the clock reports and ``make own-checks-released``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (p10)
     - release 1.1 (p11)
   * - cells added, moved, resized, removed
     -
     - 102, 0, 0, 0 (170 fillers removed, 158 placed again)
   * - nets rerouted (goal at most 1,000)
     -
     - 720 of 41,532 (``signoff`` frozen); the script routed 666
   * - instances without fill, cell area (sign-off)
     - 40,940, 5,730.7 um2
     - 41,042, 5,742.1 um2
   * - setup slack, SS func (sign-off)
     - +284.4 ps
     - +284.2 ps
   * - hold slack, FF (sign-off)
     - +8.2 ps
     - +8.2 ps
   * - worst setup through the new cells, SS
     -
     - +306.0 ps, ``u_lane3/u_alloc/pool_count[6]`` to ``u_ucode/u_macro/addr_in[3]``
   * - core_clk insertion and register skew, SS
     - 278.9 ps, 36.2 ps
     - 279.4 ps, 36.2 ps
   * - SRAM clock offsets, SS (schedule -60 +- 15 ps)
     - -49.6 to -67.9 ps
     - -49.4 to -67.8 ps
   * - hold buffers, of cell area
     - 4.16% (3,271)
     - 4.15% (3,271)
   * - SLVT share of instances
     - 6.93%
     - 6.92%
   * - static IR drop, VDD
     - 1.89%
     - 1.89%
   * - power, workload at TT
     - 41.417 mW
     - 41.418 mW

Release 1.0's instance count is release 1.1's less the 102 added cells, since none was removed, and
its cell area is that of ``runs/signoff.csv``. The SRAM figures rest on their typical-only views and
are estimates.

What failed or went unchecked
-----------------------------

- ``make signoff`` in one piece from a clean checkout was not run for release 1.1, nor ``make views``
  after it.
- The hold of the new paths was not repaired in the ECO. Sign-off found hold met at every corner.
- The D = 16 build runs only the full-domain test (``make bench-d16``). The older ``latency+map_reads``
  test keeps eight spares a domain in its own bookkeeping and fails at 16 domains.
