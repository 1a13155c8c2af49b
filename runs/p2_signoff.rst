p2: first routed design and first whole sign-off run
=====================================================

The placed design of run p1 was taken through the clock tree, repair after the tree at SS and FF,
global and detailed routing, fill and the final report (``make cts route final`` in a copy of p1's build
folder, 8 threads). ``signoff run signoff/scarban_bist.toml -D work=pnr`` then ran every check on the
result. It took 14 minutes.

Clock tree. The nine SRAM clock pins were taken off the tree before clock_tree_synthesis and hung on the
register tree after it, about 60 ps early. In the extracted tree at SS (``flow/clock_report.tcl`` with the
flow's SPEF) the register insertion is 273.3 ps and the register skew 33.7 ps, and every SRAM offset lies
between -52.1 and -63.0 ps against a schedule of -60 ps. Hold buffers are 4.4% of cell area and SLVT
cells 6.8% of instances (after the tree, ``scripts/vt_hold.tcl``).

Routing. Global routing had no overflow (15.3% of resources). Detailed routing took 46 minutes and
stopped after 64 iterations with 4 violations::

    violation type: Metal Spacing
        srcs: inst:u_lane0/u_count\/u_macro net:u_lane0/map_rdata\[0\]
        bbox = (17.8340, 78.7200) - (17.8910, 78.7680) on Layer M4

The same marker sits in every lane. The map SRAM abuts the top of its count SRAM, and its first pin
(``rd_out[0]``) lies 48 nm above the map's south edge. The wire that leaves that pin on M4 is then closer
to the count SRAM's M4 obstruction than the spacing rule allows, and no route can avoid it. The fix is in
``flow/macros.tcl``: the map SRAM is flipped upside down (R180 or MX), so the pin nearest the count SRAM
is ``clk``, 120 nm above the boundary. It needs a new layout (run p3).

Sign-off verdict::

    SIGNOFF FAIL scarban_bist (not signed off): 25 passed; failed: structure, routing, slack, electrical,
    record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - structure
     - 5 unread inputs
     - ``apb_paddr[1:0]`` and ``apb_pprot`` are unread by design; now listed under ``[[allow]]``
   * - routing
     - 4 M4 spacing markers
     - the map SRAM's first pin at the abutment, above
   * - slack
     - hold -0.6 ps at FF, one endpoint in func and shift
     - ``u_lane0/u_pattern/seed_q[6]`` to the scan input of ``u_seq/arr_block[5]``, a scan path the
       flow's hold repair left 0.6 ps short
   * - electrical
     - slew 320.2 ps against 320 ps at FF, two pins
     - ``u_lane2/_11487_/A`` and ``_11485_/A``, a net that repair left at its limit
   * - record
     - no ``runs/signoff.csv``
     - the figures are recorded once the design passes

Figures of the run: setup slack +278.6 ps at SS in func (+359.2 at TT, +402.4 at FF), hold +25.1 ps at
SS, 1.94% IR drop (13.6 mV) with the die-grid feed points, 41.3 mW on the workload (33.5 mW of it the
SRAMs' stated power), 57.8% utilization, 41,136 placed cells, 0 DRC markers from the kit's deck on the
38 windows it ran, LVS clean on metal and vias (the kit has no device deck), equivalence, gate-level
simulation, crossings, coverage (99.7% of lines, 98.7% of branches) and mutants (28 of 30, 18 of 20)
passed.

Not done in this run: the ECO stage on the routed database, and the hand-off views.

Second run (p2b). With the unread APB bits listed under ``[[allow]]`` and the three remaining misses in
``signoff/pending``, the same layout gave::

    SIGNOFF OPEN scarban_bist (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

and its figures were recorded in ``runs/signoff.csv``.

.. image:: final.png
