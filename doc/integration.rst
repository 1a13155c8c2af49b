Scarban-BIST integration notes
==============================

Scarban-BIST is delivered as one flat block for the logic wafer of the bonded die. These notes list what
the die must provide around it and what the block assumes of the die. Port timing and behaviour are in
*Scarban-BIST interface*, and the floorplan and clocking in *Scarban-BIST plan*.

Die requirements
----------------

The block's correct operation rests on four rules that the die's own logic must keep.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - Each page buffer returns its beat pointer to 0 while ``core_rst_n`` is low and after 1,024
       strobes.
     - The page-buffer port has no start signal. A core reset can cut a stream short, and without this
       rule the next stream would start in mid-page and every failing column would be counted under
       the wrong address.
   * - The array controller never acknowledges a request that fell before its acknowledge, and
       acknowledges a request only for that request's own operation.
     - A core reset withdraws a running command. A late acknowledge of an erase would otherwise complete
       the next read.
   * - Both resets stay low for at least 40 ns with ``core_clk`` and ``apb_clk`` running.
     - Each domain synchronizes its own reset, and each side of the APB handshake must see the other's
       reset (the plan, section *Clocks, resets and modes*).
   * - Scan capture uses the functional clocks. All clocks are held low while ``scan_mode`` and
       ``scan_en`` change, then one domain's clock is pulsed a counted number of times.
     - Capture on ``scan_clk`` would time paths between the two trees that functional timing never
       checks, and switching the clock muxes with ``core_clk`` running can cut a pulse short.

Power
-----

The block's grid ends on M7. M8 and M9 belong to the die grid, which is assumed to land on the block's M7
straps with one VDD and one VSS strap every 20 um on M8. The static IR drop of the block is analysed with
those straps as the only feed points. The block's drop must be added to the die grid's own, and the 3%
per rail of the specification is the block's share.

The SRAM power figures used for the analysis are 2.5 mW for each 256x64 macro, 1.0 mW for the 256x32 and
0.5 mW for each 64x28, since the kit's macros have no power view of their own.

Clocks
------

``core_clk`` enters at the north edge, within 4 um east of the microcode SRAM (x 87.8 to 91.8 um in the
die). The die's clock generator sees the block's tree as one load whose insertion delay is at most 350 ps
at SS. ``apb_clk`` and ``scan_clk`` also enter on the
north edge. ``apb_clk`` is asynchronous to ``core_clk``, and every crossing between them is bounded to
one ``core_clk`` period.

Hand-off views
--------------

``make views`` writes the hand-off set of the released layout (``7_eco``, the database after the ECO
round) into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is written
   * - layout
     - ``scarban_bist.gds``
     - the flow's merged GDS of the released layout
   * - abstract
     - ``scarban_bist.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the slow corner's session
   * - timing, one a corner
     - ``scarban_bist_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in a session with only that corner's libraries loaded, from the functional
       SDC without ``set_driving_cell`` (the copy used is written beside it as
       ``scarban_bist_model_CORNER.sdc``), propagated clocks, source latency zero
   * - netlist
     - ``scarban_bist.v``
     - the flow's netlist of the released layout
   * - parasitics
     - ``scarban_bist.spef``
     - the flow's extraction; the kit has one set of extraction rules, so one SPEF serves every corner
   * - constraints, one a mode
     - ``scarban_bist_func.sdc``, ``scarban_bist_shift.sdc``
     - the project's mode SDC, which names ports and leaf pins only

Each timing model is written in a session of its own corner, since with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the die level. The models are
written without the port driving cell, which would otherwise be counted into every arc. The SRAM
timing is from the kit's typical-only view, so every figure that includes an SRAM path is an estimate.
