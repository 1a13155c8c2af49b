Runs
====

Every run that decided something, in order. ``signoff.csv`` holds the main figures of run p7b for ``scarban_bist``, written
by ``signoff run --record`` (it held run p5's before, and run p2b's until the outline was frozen), those of run p11 for
``scarban_bist-eco1``, those of run p13 for ``scarban_bist-eco2`` and those of run p15 for ``scarban_bist-eco3``, against which the sign-off check ``record`` holds later runs. Slack is at the SS corner in func mode unless a record says
otherwise. Placement slack is with ideal clocks and placement parasitics. Figures that rest on the SRAMs'
typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p1
     - f787c27
     - detailed placement, global-route estimate
     - +345.0
     - 0
     - +9.6
     - 0
     - not routed
     - 5,395
     - `p1_place.rst <p1_place.rst>`_
   * - p2
     - 3ba2ebc with the tree and routing settings of this commit
     - routed, whole sign-off run (FAIL)
     - +278.6
     - 0
     - -0.6 (FF)
     - 0
     - 4
     - 5,738
     - `p2_signoff.rst <p2_signoff.rst>`_
   * - p3
     - 7a6357b
     - global route; detailed routing stopped (DRT-0255)
     - not timed
     -
     -
     - 0
     - not routed
     -
     - `p3_map_flip.rst <p3_map_flip.rst>`_
   * - p2b
     - f001e41, layout of p2
     - whole sign-off run again, with ``--record`` (OPEN)
     - +278.6
     - 0
     - -0.6 (FF)
     - 0
     - 4
     - 5,738
     - `p2_signoff.rst <p2_signoff.rst>`_
   * - p4
     - ECO on p2's layout (``flow/eco.tcl``)
     - routed, ECO round, whole sign-off run
     - +279.0
     - 0
     - +6.5 (FF)
     - 0
     - 4
     - 5,750
     - `p4_eco.rst <p4_eco.rst>`_
   * - p5
     - 8047e54 to 6_final, a3595ab for the ECO round, 4e5d899 for sign-off
     - rebuilt from a clean checkout with the frozen outline, ECO round, whole sign-off run (PASS)
     - +273.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 5,756
     - `p5_release.rst <p5_release.rst>`_
   * - p6
     - 64f1182
     - ``make signoff`` in one piece from a clean checkout, whole sign-off run (PASS)
     - +273.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 5,756
     - `p6_release.rst <p6_release.rst>`_
   * - p7
     - 446f138
     - ``make signoff`` from a clean checkout with the pin, exception and incremental ECO changes; ECO
       retries left 501 router markers, own-checks-fault stopped, sign-off FAIL on ``record``
     - +284.3
     - 0
     - +8.2 (FF)
     - 0
     - 501 (router)
     - 5,731
     - `p7_closure.rst <p7_closure.rst>`_
   * - p7b
     - p7's ``6_final``, ECO round of a46f441, damage script of the next commit
     - ECO round mended, own checks, whole sign-off run with ``--record``
     - +284.4
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,731
     - `p7_closure.rst <p7_closure.rst>`_
   * - p9
     - 9b4bdf2
     - ``make signoff`` in one piece, SIGNOFF PASS with the lock compared
     - +284.4
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,731
     - `p9_signoff.rst <p9_signoff.rst>`_
   * - p10
     - 4f54525
     - release 1.0: ``make signoff`` under ``--release`` and ``make views``, SIGNOFF PASS
     - +284.4
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,731
     - `p10_release.rst <p10_release.rst>`_
   * - p11
     - release 1.0 from 2ab273d, then ECO 1 at 985c28d to d4ada74
     - ECO 1 on release 1.0's ``7_eco``, own checks, sign-off of ``scarban_bist-eco1`` with ``--record``
       and then ``--release``, ``make views``
     - +284.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,742
     - `p11_eco1.rst <p11_eco1.rst>`_
   * - p12
     - e6fa000, b8be52c
     - release 1.1 from a clean checkout: ``make signoff`` under ``--release`` and ``make views``,
       SIGNOFF PASS; ``bench-d16-fault`` failed to build and was fixed and run again
     - +284.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,742
     - `p12_release11.rst <p12_release11.rst>`_
   * - p13
     - p12's build, then ECO 2 with the flow of a64bdd9
     - ECO 2 on release 1.1's ``8_eco1``, own checks, sign-off of ``scarban_bist-eco2`` with ``--record``
       and then ``--release``, ``make views``
     - +283.8
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p13_eco2.rst <p13_eco2.rst>`_
   * - p14
     - 53c9bbe
     - release 1.2 from a clean checkout: ``make signoff`` under ``--release`` and ``make views``, both
       with exit 0, SIGNOFF PASS
     - +283.8
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p14_release12.rst <p14_release12.rst>`_
   * - p15
     - 9c8ae59
     - release 1.3 from a clean checkout: ``make signoff`` with ``--record`` (SIGNOFF FAIL on two ECO 3
       goals, set before the run and since revised) and ``make views``
     - +283.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p15_eco3.rst <p15_eco3.rst>`_
   * - p16
     - 6f7dffe
     - release 1.3 from a clean checkout: ``make signoff`` under ``--release`` and ``make views``, both
       with exit 0, SIGNOFF PASS
     - +283.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p16_release13.rst <p16_release13.rst>`_
   * - p17
     - a60cab1
     - ``make signoff`` under ``--release`` from a clean checkout with the map-read reset test and its
       fault, SIGNOFF PASS with p16's layout
     - +283.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p17_map_read_reset.rst <p17_map_read_reset.rst>`_
   * - p18
     - 3e310e5, layout of p17
     - the check half of ``make signoff`` under ``--release`` with the transfer reset sweeps, random
       starts and two more faults, SIGNOFF PASS with p17's layout
     - +283.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p18_transfer_resets.rst <p18_transfer_resets.rst>`_
   * - p19
     - 3e310e5
     - release 1.3 from a clean checkout with the transfer reset sweeps: ``make signoff`` under
       ``--release``, exit 0, SIGNOFF PASS with p16's layout
     - +283.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,813
     - `p19_release13_sweeps.rst <p19_release13_sweeps.rst>`_
