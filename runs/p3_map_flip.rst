p3: map SRAMs flipped upside down (failed)
===========================================

Run p2 left four M4 spacing markers, one per lane, where the wire from the map SRAM's ``rd_out[0]`` pin
passes the count SRAM's obstruction 48 nm below it. Run p3 flipped each map SRAM upside down (R180 in
lanes 0 and 1, MX in lanes 2 and 3), so that the pin nearest the abutment would be ``clk``, 120 nm above
it. Everything else was as in p2, and the run started from synthesis in a clean build folder
(``make final``, 8 threads).

Placement, the tree and global routing went as in p2 (no overflow, 15.1% of resources). Detailed
routing stopped in its first iteration::

    Failed to find a path between pin u_lane0/u_map\/u_macro/addr_in[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_lane0/map_addr\[0\] in worker of routeBox ( 15960 79800 ) ( 19950 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_lane1/map_wdata\[25\] in worker of routeBox ( 55860 79800 ) ( 59850 83790 ).

Both nets end on map SRAM pins in lanes 0 and 1, whose pins face east in a 2.09 um notch between the
map's pin edge and the count SRAM's edge. We did not find out in this session why the router can reach
those pins in the MY orientation and not in R180. The flip was taken back, so the flow is again p2's,
and the four markers stay open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - run
     - map orientation
     - detailed routing
   * - p2
     - MY (lanes 0, 1), R0 (lanes 2, 3)
     - 4 markers after 64 iterations
   * - p3
     - R180 (lanes 0, 1), MX (lanes 2, 3)
     - stopped with DRT-0255 in the first iteration
