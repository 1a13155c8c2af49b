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

Pin map
-------

*Scarban-BIST pin map* gives the edge, layer, bit order and position range of every bus and single pin,
as ``scripts/pin_map.py`` (``make pin-map``) reads them from the released abstract. Every bus lies on one
edge. The page-buffer ports take the south edge in four stretches, plane 0 furthest west, and the command
port sits on the east edge below lane 3's SRAM stack. APB, status, scan, the clocks and the resets are on
the north edge. Most buses are not in bit order along their edge, because the pin placer puts each pin
nearest the cells it connects to. The abstract's blockage starts at x 3.24 um, since the west strip of the die
outside the core holds no cell, wire or pin, so the die router may use that strip.

Clocks
------

``core_clk`` enters at the north edge, within 4 um east of the microcode SRAM. ``apb_clk`` and
``scan_clk`` also enter on the north edge. ``apb_clk`` is asynchronous to ``core_clk``, and every crossing
between them is bounded to one ``core_clk`` period. The die's clock generator sees each tree as one load
with the insertion delays below, measured in run p10 on the released layout with its extracted
parasitics by ``flow/clock_report.tcl`` (``make clock-report-final`` and ``make clock-report-final-ff``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival (ps)
     - latest register (ps)
     - register skew (ps)
   * - ``core_clk``
     - SS
     - 260.0
     - 278.9
     - 36.2
   * - ``core_clk``
     - FF
     - 161.0
     - 177.9
     - 29.9
   * - ``apb_clk``
     - SS
     - 138.7
     - 141.7
     - 7.0
   * - ``apb_clk``
     - FF
     - 83.8
     - 85.3
     - 3.9

The plan's limit is 350 ps of insertion and 80 ps of skew at SS. The port budgets in *Scarban-BIST
interface* count from the mean register arrival, so a die that balances its own registers to the mean
arrival above meets them as written. The hand-off SDCs name the register whose clock pin stands for
that mean.

The nine SRAM clock pins are clocked early on purpose (*Scarban-BIST skew schedule*). Their measured
offsets from the mean register arrival are:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - scheduled (ps)
     - SS (ps)
     - FF (ps)
   * - ``u_lane0/u_count/u_macro/clk``
     - -60
     - -57.9
     - -37.0
   * - ``u_lane0/u_map/u_macro/clk``
     - -60
     - -55.6
     - -35.5
   * - ``u_lane1/u_count/u_macro/clk``
     - -60
     - -56.6
     - -37.2
   * - ``u_lane1/u_map/u_macro/clk``
     - -60
     - -58.0
     - -37.7
   * - ``u_lane2/u_count/u_macro/clk``
     - -60
     - -53.6
     - -34.8
   * - ``u_lane2/u_map/u_macro/clk``
     - -60
     - -59.0
     - -38.9
   * - ``u_lane3/u_count/u_macro/clk``
     - -60
     - -67.9
     - -43.6
   * - ``u_lane3/u_map/u_macro/clk``
     - -60
     - -58.7
     - -37.7
   * - ``u_ucode/u_macro/clk``
     - -60
     - -49.6
     - -30.8

The schedule is set at SS, and at FF the whole tree is faster, so the offsets shrink with it. The die
needs no allowance for them at its own registers, because every SRAM path starts and ends inside the
block.

Power
-----

The block's grid ends on M7. M8 and M9 belong to the die grid, which is assumed to land on the block's M7
straps with one VDD and one VSS strap every 20 um on M8. Sign-off's static IR-drop analysis feeds the
grid only at those crossings (``signoff/power_sources.toml``, written by ``scripts/power_sources.tcl``),
and in run p10 it read 1.89% on VDD and 1.81% on VSS at 41.42 mW (TT, the workload's activity).
That drop is the block's share of the 3% per rail of the specification, and the die grid's own drop
comes on top of it.

The SRAM power figures used for the analysis are 2.5 mW for each 256x64 macro, 1.0 mW for the 256x32 and
0.5 mW for each 64x28, since the kit's macros have no power view of their own. The IR drop and the power
are therefore estimates.

Resets
------

Both resets are asynchronous at the pins and synchronized by two flip-flops in their own domain. Each
must stay low for at least 40 ns (four ``apb_clk`` periods) with both clocks running. They can be
asserted and released in either order or together. After a scan load both must be asserted for that
length with ``scan_mode`` and ``scan_en`` low before functional use. *Scarban-BIST interface*, section
*Reset, clocks and modes*, gives the outcome of each reset.

Scan
----

Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop in one of 16 chains, ``scan_in[N]`` to
``scan_out[N]``. In run p10 the chains hold 6,619 flip-flops in all, 413 to 414 a chain, with 1 lockup
latch. Each stage passes its bit on from QN, so a bit is inverted once at every flip-flop it passes.
Chains 0 to 10 (414 flip-flops) therefore return a pattern upright at ``scan_out`` and chains 11 to 15
(413) return it inverted. The chain report among the views (``scarban_bist_scan_chains.rpt``) lists
each chain's first and last flip-flop, and the netlist gives the order. Where a chain passes from the
core tree to the APB tree it goes through a lockup latch (``DLLx1``, clocked by the launching
flip-flop's clock).

Shift holds ``scan_mode`` and ``scan_en`` high, and both clock trees then run on ``scan_clk`` (10 ns).
Every timed port has 2.5 ns each way against ``scan_clk`` in shift. Capture uses the functional clocks.
The die's clock control must hold ``core_clk``, ``apb_clk`` and ``scan_clk`` low while ``scan_mode`` and
``scan_en`` change, then pulse one domain's functional clock a counted number of times with the other
clocks held low, and hold them low again before shift resumes. ``make scan-shift`` simulates a shift
through every chain and one capture on the released netlist.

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
     - ``scripts/handoff_sdc.tcl`` from the project's mode SDC, with the reference register of every port
       budget written out and no ``source`` line (see below)
   * - scan chains
     - ``scarban_bist_scan_chains.rpt``
     - the chain report of the scan stitch
   * - pin map
     - ``doc/pin_map.rst``
     - ``scripts/pin_map.py`` from the abstract

Each timing model is written in a session of its own corner, since with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the die level. The models are
written without the port driving cell, which would otherwise be counted into every arc.

The project's SDCs pick the register that stands for the mean clock arrival when they are read, through
a helper of the sign-off installation. The hand-off SDCs name that register instead. It is picked with
SS, TT and FF loaded together, so a single SDC serves every corner, and in shift the scan flip-flops'
SE pins are held at 1 in place of the ``scan_en`` port, because OpenSTA passes no clock edge through a
clock gate whose SE pin is held. ``make handoff-sdc-check`` reads each hand-off SDC in plain OpenSTA with
only the views and the kit's libraries, and compares the worst slack of every port group with the
project's SDC on the same layout at SS and FF. In run p10 the largest difference was 0.89 ps.

The timing models are optimistic against the netlist and SPEF. ``make model-compare`` times every port
group both ways at each corner, with the port budgets counted from the clock at the port, and the
model gave more slack at every group. ``write_timing_model`` leaves the 5% OCV derate out of the input
check arcs, and each output has one clock-to-output arc taken from the latest arrival, which the die
reads for hold as well. The die must allow for the differences below when it times the block from its
models. The figures are the largest over the three corners in run p10, nearly all of them at SS, and
die-level sign-off should read the block's netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - port group
     - setup (ps)
     - hold (ps)
   * - page buffer in
     - 20.4
     - 16.1
   * - page buffer out
     - 7.6
     - 49.5
   * - command in
     - 17.9
     - 17.2
   * - command out
     - 8.0
     - 46.2
   * - APB in
     - 30.4
     - 10.0
   * - APB out
     - 2.4
     - 41.3
   * - status
     - 3.5
     - 42.0
   * - scan in
     - 20.1
     - no check
   * - scan out
     - 9.2
     - no check
   * - resets
     - 6.6
     - no check

The SRAMs have only a typical timing view, derated by 10% each way at every corner, so every figure
that includes an SRAM path is an estimate. That covers the SRAM input hold slacks and offsets of the
skew schedule, the count and map read paths, and the power and IR-drop figures above.
