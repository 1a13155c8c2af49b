p4: ECO round on the routed database of p2
===========================================

``make eco FLOW_WORK=build/pnr`` ran ``flow/eco.tcl`` on p2's ``6_final.odb``: timing repair at SS and FF,
detailed placement of the changed cells, incremental global routing and detailed routing of the touched
nets, fill, and the final report and GDS as the ORFS variant ``eco``, copied beside 6_final as 7_eco.
``signoff run signoff/scarban_bist.toml -D work=pnr -D final=7_eco`` then judged the result.

The round added 227 hold buffers (3,660 in all, 4.6% of cell area) and closed the hold miss of p2:

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p4
   * - setup WNS at SS, func (flow's SPEF)
     - +278.6 ps
     - +279.0 ps
   * - hold WNS at FF, func and shift
     - -0.6 ps
     - +6.5 ps
   * - router markers
     - 4
     - 4
   * - pins over the slew limit at FF
     - 2
     - 2
   * - cell area
     - 5,738 um2
     - 5,750 um2

The four M4 markers at the map SRAMs stay, since the round reroutes only touched nets. The two pins
0.2 ps over the 320 ps slew limit at FF were not touched by the repair either. The run still had p2's
pending list, so its only failure is the slack row under which nothing failed any more::

    fail pending/*: nothing fails under the pending row scarban_bist:slack: remove the row
    SIGNOFF FAIL scarban_bist (not signed off): 27 passed; failed: slack; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels

The row was removed in the same commit as this record, which leaves ``routing`` and ``electrical`` open.
The ``record`` check passed against ``runs/signoff.csv`` of run p2b (17 of 17 figures within 2%).
