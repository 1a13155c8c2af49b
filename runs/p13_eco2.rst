p13: ECO 2 on release 1.1's layout
==================================

Run p13 makes release 1.2 one step at a time on the build of run p12, whose release 1.1 layout
(``8_eco1``) came from a clean checkout. It ran the flow and checks of commit a64bdd9 at eight threads a
flow step: ``make eco2-synth``, ``make eco2`` in a folder of its own with the result copied beside
``8_eco1``, the own checks of ``make signoff``, ``signoff run`` of ``scarban_bist-eco2`` with
``--record`` and then under ``--release``, and ``make views``. It is not a run in one piece from a
clean checkout, so it does not make release 1.2.

ECO 2
-----

``flow/eco2.tcl`` found its points by query and added 596 cells::

    eco2: IDLE state register: u_apb/state[0]
    eco2: REV: 56 cells
    eco2: REV read of 0x018 loads 0x0102 into prdata with PSLVERR low
    eco2: REV cells placed, 49 fillers removed under them
    eco2: repair: 0 cells added or resized, placed in free sites
    eco2: spares: 36 clusters, 540 cells
    eco2: cells added: 596, fillers removed: 814, start cells moved: 0
    eco2: 1085 nets with low wires over or beside new cells
    eco2: nets to route: 1193, 1085 of them had wires
    eco2: incremental route in 18 min, 0 markers

.. list-table::
   :header-rows: 1

   * - cell
     - REV logic
     - REV bits
     - spares
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     -
     - 16 and 16
     - 36 and 36
   * - ``AO22x1_ASAP7_75t_L``
     - 16
     -
     -
   * - ``OR4x1``, ``OR5x1``, ``AND4x1``, ``AND2x2``
     - 2, 1, 1, 2
     -
     -
   * - ``INVx1_ASAP7_75t_L``
     - 2
     -
     - 72
   * - ``SDFHx1_ASAP7_75t_L``
     -
     -
     - 72
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     -
     -
     - 72 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     -
     -
     - 36 each
   * - total
     - 24
     - 32
     - 540

Sign-off counts 544 cells added. That is the 596 less the 52 cells with no signal net at all, the 16
REV ties of the other value and the 36 spare TIEHIs, which it appears to leave out as it leaves out fill.
It counts 1,181 nets rerouted, against the script's 1,193 nets routed, of which 76 are new. How the
command counts a rerouted net was not read, so the difference of 12 is not explained here.

The 36 cluster centres (``clusters.txt`` of the ECO's results), in um from the die's south-west corner,
numbered row by row from the south-west::

    c00 ( 13.16,  10.98)   c01 ( 33.01,  10.98)   c02 ( 52.85,  10.98)   c03 ( 72.70,  10.98)
    c04 ( 92.54,  10.98)   c05 (112.39,  10.98)   c06 (132.23,  10.98)   c07 (152.08,  10.98)
    c08 ( 13.16,  28.62)   c09 ( 33.01,  28.62)   c10 ( 52.85,  28.62)   c11 ( 72.70,  28.62)
    c12 ( 92.54,  28.62)   c13 (112.39,  28.62)   c14 (132.23,  28.62)   c15 (152.08,  28.62)
    c16 ( 33.01,  46.26)   c17 ( 72.70,  46.26)   c18 ( 92.54,  46.26)   c19 (132.23,  46.26)
    c20 ( 33.01,  63.90)   c21 ( 72.70,  63.90)   c22 ( 92.54,  63.90)   c23 (132.23,  63.90)
    c24 ( 33.01,  81.54)   c25 ( 72.70,  81.54)   c26 ( 92.54,  81.54)   c27 (132.23,  81.54)
    c28 ( 13.16,  99.18)   c29 ( 33.01,  99.18)   c30 ( 52.85,  99.18)   c31 ( 72.70,  99.18)
    c32 ( 92.54,  99.18)   c33 (112.39,  99.18)   c34 (132.23,  99.18)   c35 (152.08,  99.18)

The picture shows the 36 clusters in blue on the 8 by 6 grid, with the twelve centres on the SRAM
columns left empty, and the REV cells in red beside the bridge, west and east of the microcode SRAM at the
north edge.

.. image:: eco2.png
   :width: 450

Trials before the run
---------------------

The first ECO 2 run, on the same start layout, showed three faults, each fixed before this run:

- The spare flip-flops' CLK pins were open, because the script tied only signal pins (DR-24). It now
  ties every input and stops if one is open.
- ``equiv`` failed on ``u_apb.prdata[1]``, ``prdata[8]`` and ``u_apb.pslverr``. That patch folded REV
  into the bridge's IDLE branch, and the script ORed it in at the D pins. The check's counterexample was
  not decoded, but constant propagation on both netlists gave a different PSLVERR where the one-hot
  state machine has IDLE and CORE both set. The patch now overrides
  prdata[15:0] and PSLVERR after the case statement, the script builds the same mux, and ``equiv``
  passes (*Scarban-BIST ECO 2*, REV logic).
- The other-value ties lay up to 1.6 um from their bit's tie. They now abut it, and ``make rev-ties``
  requires that.

That first run's route also stopped in its second iteration on
``u_lane1/u_compare/failbits[12]/SE`` without access point (DRT-1231), on a scan-enable net that it had
not touched and with no new cell within 1 um. Routed again in a fresh session with that net's wires
removed too, it ended with 0 markers in 17 min. ``make eco2`` now does this by itself, three tries at
most. This run's placement differs from the first one's only at the REV cells, and its route ended in
the first try, so the retry loop has not run inside ``make eco2`` yet.

Sign-off
--------

The run with ``--record`` passed 30 checks and wrote the new row of ``runs/signoff.csv``. The run under
``--release`` after it compared the row and gave SIGNOFF PASS with ``release: true``::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 124 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco2: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` has ``release: true`` and nothing pending. It gives setup +283.8 ps (func, SS) and
hold +8.2 ps (FF, both modes), 41.418 mW at TT on the workload, 1.89% of static IR drop, 37,457
synthesized cells, 99.66% of lines and 98.68% of branches covered, and 28 of 30 and 18 of 20 mutants
caught, with the same four survivors as release 1.1. Both faults (condition 5 on plane 0, REV at
0x0101) failed the bench. ``make eco2-report`` puts the REV paths at +4,578.6 ps of setup from
``apb_paddr[3]`` at SS and +37.2 ps of hold at FF, on the block's SPEF. ``constrained`` and ``crossings``
passed with no entry for the spare flip-flops, and only ``frozen`` needed their names, for its clock
tree.

Own checks
----------

Every own check of ``make signoff`` passed, and each damaged copy failed its check.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - damaged copy
   * - ``make spare-reach``
     - 6,634 registers, worst ``u_lane2/u_alloc/entry_count[26]``, 14.86 um to the farthest cell of c33
     - without c33: 48 registers over 20 um
   * - ``make rev-ties``
     - 0x0102 from the tie cells, 16 pairs abutting
     - bit 1's other tie 30 um away fails
   * - ``make eco2-fillers``
     - 814 fillers removed, each under one of the 596 new cells
     - ``FILLER_390_2445`` removed far from them fails
   * - ``make own-checks-released``
     - 16 chains flushed, four-state reset clean, SLVT 6.82%, hold buffers 4.10% of cell area, floorplan
       and scan check with 72 spare flops off the chains, clock reports, SRAM hold, routed and hold
       reports
     - every damaged copy failed (as in run p12)
   * - ``make bench-d16``
     - all 12 runs of the list pass at 16 domains
     - ``make bench-d16-fault``: BENCH FAIL, 9 errors

The floorplan check's new item, a spare flop whose clock is not on a tie cell, was shown once to fail on
a copy with ``eco2_spare_c00_sdfh0/CLK`` moved onto ``core_clock``. That copy is not part of the build.

Hand-off views
--------------

``make views`` on ``9_eco2`` took 40 min and exited 2, on ``handoff-sdc-check`` alone. The shift-mode
hand-off SDC holds the SE pins of every scan flop at 1, and the spare flops have SE tied low, so reading
it gave 72 warnings of a propagated 0 against the constraint's 1, which the check counts as failures::

    FAIL  shift SS read_sdc: Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin eco2_spare_c35_sdfh1/SE.

``scripts/handoff_sdc.tcl`` and ``scripts/handoff_sdc_check.tcl`` now leave the spare flops out of
that hold. The hand-off SDCs were written again, their checksums taken again, and ``make
handoff-sdc-check`` and its fault were run alone after the fix: every port group of both modes at SS and
FF within 0.90 ps of the project's SDC (APB at FF, against 0.86 ps in release 1.1), and the damaged SDC
failed. ``make views`` was then run again in one piece with the fix (commit c3f83a9) and exited 0 in
38 min. Every view kept the checksum that the fixed steps had given, and every check passed again.

The other checks of ``make views`` passed in the run:

- The late and early models were 0.00 ps from the flat timing at every group, check and corner, and the
  model fault failed its two rows (command input setup, command output hold at SS).
- ``make model-compare-off``, new in this run, held the same bar off the models' own conditions: the
  interface's driver (``BUFx4_ASAP7_75t_L``) on every data input gave -0.61 to +0.38 ps, 10 fF on every
  output -0.24 to +0.28 ps, and 20 fF, a point of the tables, 0.00 ps.
- The pin map came out unchanged against release 1.1's, with release 1.2's note, and every damaged LEF
  was refused.

The views' models, Verilog and LEF differ from release 1.1's, as the new cells require.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (p11, p12)
     - release 1.2 (p13)
   * - cells added by the ECO
     - 102
     - 596 (24 REV gates, 32 REV ties, 540 spares); 544 in sign-off
   * - start cells moved
     - 0
     - 0
   * - nets rerouted (sign-off)
     - 720
     - 1,181
   * - setup at SS, func
     - +284.2 ps
     - +283.8 ps
   * - hold at FF, both modes
     - +8.2 ps
     - +8.2 ps
   * - core_clk insertion and register skew at SS
     - 279.4 ps and 36.2 ps
     - 279.9 ps and 36.9 ps
   * - SRAM clock offsets at SS
     - -49.4 to -67.8 ps
     - -49.4 to -67.8 ps
   * - hold buffers, of cell area
     - 4.15% (3,271)
     - 4.10% (3,271)
   * - SLVT share of instances
     - 6.92%
     - 6.82%
   * - utilization
     - 55.5%
     - 55.9%
   * - static IR drop, VDD
     - 1.89%
     - 1.89%
   * - power at TT, workload
     - 41.418 mW
     - 41.418 mW

The hold-buffer and SLVT shares fall only because the spares add cells and area.

What failed or went unchecked
-----------------------------

- This is not ``make signoff`` in one piece from a clean checkout. Release 1.2 needs that run under
  ``--release`` and ``make views`` after it, both with exit 0.
- The route retry of ``make eco2`` on DRT-1231 was exercised by hand in the first trial, not inside the
  target.
- ``make views`` exited 2 on the hand-off SDC check the first time. It exited 0 when run again after
  the fix.
- ``make signoff-1.1``, the old ``make signoff`` of release 1.1 under a new name, was not run.
- The RTL takes 8 or 16 repair domains only, so no bench runs at 4.
- The spares' leakage comes from the kit's Liberty tables by hand (*Scarban-BIST plan*, Spare cells).
  Sign-off's power figure did not move at three decimals.
- The SRAM figures rest on their typical-only views and are estimates.
