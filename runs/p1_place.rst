p1: first placement at REPAIR_DOMAINS = 8
==========================================

The whole RTL with all nine SRAMs was synthesized at SS and taken through scan replacement, the
floorplan, the power grid, global and detailed placement with timing repair, at 1.25 ns from the start
(``make place``, then ``make place-report``, 8 threads).

Size. Synthesis gave 37,607 cells (4,884 um2) at D = 8 and 32,561 (4,249 um2) at D = 16, with about
8,700 cells a lane at D = 8. As placed, D = 8 has 39,277 instances with taps and port buffers. Neither
setting comes near the planned 48,000, and D = 8 is the nearer, so the design keeps D = 8 and the plan's
size is corrected (see the plan, section *Size*).

.. list-table::
   :header-rows: 1

   * - unit
     - cells at D = 8
     - flip-flops
     - cells at D = 16
   * - each ``plane_lane``
     - 8,583 to 8,797
     - 1,550
     - 7,322 to 7,399
   * - the rest
     - 2,841
     - 419
     - 3,139
   * - total
     - 37,607
     - 6,619
     - 32,561

Outline. After the scan swap the cells take 5,367.5 um2 and the SRAMs 3,511.2 um2. At 56% that needs
15,855 um2, and with the height rounded to 2.16 um steps the core is 155.52 x 103.68 um inside a die of
162.00 x 108.00 um. The floorplan script prints this derivation::

    Outline
      cells after the scan swap     5367.5 um2
      SRAM macros                   3511.2 um2
      core at 56% utilization      15855.2 um2 (154.2 x 102.8 um at 0.6667)
      core on 2.16 um steps        16124.4 um2 (155.52 x 103.68 um, 55.1% utilization)

Timing after placement (ideal clocks, placement parasitics, OCV and uncertainty in)::

    func at SS: setup WNS 345.0 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
    u_lane1/u_alloc/entry_count[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1177.49  832.50  344.99 (MET)

The worst core path is the allocate stage, from the count word register to a queued map entry, at
832 ps. The global-route estimate had no overflow on any layer (14% of resources used, 240 mm of wire).
``scripts/check_floorplan.tcl`` passed every item (utilization 55.2%, outline 3:2, keep-outs,
orientation, pin sides, 16 chains of 413 or 414 flip-flops with one lockup latch, M2 to M7).

Not checked here: the clock tree, hold after the tree, routing and every sign-off check past
``--early``.

.. image:: place.png
