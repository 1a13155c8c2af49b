Scarban-BIST integration notes
==============================

Scarban-BIST is delivered as one flat block for the logic wafer of the bonded die. These notes list what
the die must provide around it and what the block assumes of the die. Port timing and behaviour are in
*Scarban-BIST interface*, and the floorplan and clocking in *Scarban-BIST plan*.

Release 1.3 keeps ``sts_busy``, ``sts_done``, ``sts_fail`` and STATUS.CORE_RESET following the core
through an APB reset alone, and REV reads 0x0000_0103 (*Scarban-BIST ECO 3*). It is a change of the metal
layers alone, so its ports, pins, outline, clock-tree cells and power grid are release 1.2's, and the pin map is
unchanged. Release 1.2 added the REV register at 0x018 (*Scarban-BIST interface*, Register map), which
firmware reads to tell the release, and 36 clusters of spare cells for metal-only changes (*Scarban-BIST
plan*, Spare cells). Release 1.1 added FLAGS[3] FULL_DOMAIN and branch condition 5 and the late and early
timing models (Hand-off views below). The die's floorplan, routing to the block and clock plan have stayed
as they were since release 1.0. The clock figures below are release 1.3's, from run p16.

A metal-only release changes only the block's routing metal and vias, so the logic wafer's base-layer
masks stay, and the die takes the block's GDS again for those metal and via masks alone. No cell, pin or
port moves. In release 1.3's layout the changed nets have wires on M2 to M6 and vias V1 to V5, and M1
changes only where a new VIA12 lands on a cell pin (read from the routes in run p15's DEF).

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
with the insertion delays below, measured in run p16 on the released layout of release 1.3 with its extracted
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
     - 260.6
     - 280.3
     - 37.4
   * - ``core_clk``
     - FF
     - 161.4
     - 179.0
     - 31.1
   * - ``apb_clk``
     - SS
     - 139.6
     - 142.7
     - 7.1
   * - ``apb_clk``
     - FF
     - 84.3
     - 86.0
     - 4.2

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
     - -36.9
   * - ``u_lane0/u_map/u_macro/clk``
     - -60
     - -55.6
     - -35.5
   * - ``u_lane1/u_count/u_macro/clk``
     - -60
     - -56.8
     - -37.3
   * - ``u_lane1/u_map/u_macro/clk``
     - -60
     - -58.4
     - -38.0
   * - ``u_lane2/u_count/u_macro/clk``
     - -60
     - -53.7
     - -34.8
   * - ``u_lane2/u_map/u_macro/clk``
     - -60
     - -59.4
     - -39.3
   * - ``u_lane3/u_count/u_macro/clk``
     - -60
     - -67.9
     - -43.6
   * - ``u_lane3/u_map/u_macro/clk``
     - -60
     - -58.8
     - -37.7
   * - ``u_ucode/u_macro/clk``
     - -60
     - -49.5
     - -30.8

The schedule is set at SS, and at FF the whole tree is faster, so the offsets shrink with it. The die
needs no allowance for them at its own registers, because every SRAM path starts and ends inside the
block.

Power
-----

The block's grid ends on M7. M8 and M9 belong to the die grid, which is assumed to land on the block's M7
straps with one VDD and one VSS strap every 20 um on M8. Sign-off's static IR-drop analysis feeds the
grid only at those crossings (``signoff/power_sources.toml``, written by ``scripts/power_sources.tcl``),
and in run p16 it read 1.89% on VDD and 1.81% on VSS at 41.42 mW (TT, the workload's activity).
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
``scan_out[N]``. In run p11 the chains hold 6,619 flip-flops in all, 413 to 414 a chain, with 1 lockup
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

The SRAMs' chip and write enables come from scan flip-flops and their clocks from the core tree, so a
scan load or capture can write the microcode, count and map SRAMs. Microcode is therefore loaded after
the last scan pattern and the reset that follows it.

Hand-off views
--------------

``make views`` writes the hand-off set of the released layout (``10_eco3``, release 1.2's layout after
ECO 3) into ``build/flow/views``:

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
   * - timing, a late and an early model a corner
     - ``scarban_bist_slow_late.lib``, ``scarban_bist_slow_early.lib``, and the same for ``typical`` and
       ``fast``
     - ``write_timing_model`` for the pins and arcs, then every arc timed on the netlist and SPEF (see
       Timing models below)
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

The project's SDCs pick the register that stands for the mean clock arrival when they are read, through
a helper of the sign-off installation. The hand-off SDCs name that register instead. It is picked with
SS, TT and FF loaded together, so a single SDC serves every corner, and in shift the scan flip-flops'
SE pins are held at 1 in place of the ``scan_en`` port, because OpenSTA passes no clock edge through a
clock gate whose SE pin is held. The spare flip-flops of release 1.2 have SE tied low and are left out of
that hold. ``make handoff-sdc-check`` reads each hand-off SDC in plain OpenSTA with
only the views and the kit's libraries, and compares the worst slack of every port group with the
project's SDC on the same layout at SS and FF. In run p16 the largest difference was 0.88 ps.

Timing models
~~~~~~~~~~~~~

Each corner of the block has a late and an early Liberty model. ``make views`` writes them from the
released layout, with that corner's libraries alone in every session, and puts them beside the other
hand-off views in ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - corner
     - kit libraries
     - late model, read with ``-max``
     - early model, read with ``-min``
   * - slow
     - SS
     - ``scarban_bist_slow_late.lib``
     - ``scarban_bist_slow_early.lib``
   * - typical
     - TT
     - ``scarban_bist_typical_late.lib``
     - ``scarban_bist_typical_early.lib``
   * - fast
     - FF
     - ``scarban_bist_fast_late.lib``
     - ``scarban_bist_fast_early.lib``

Both files of a corner hold the cell ``scarban_bist`` with the same pins and the same arcs, and they
differ only in the clock-to-output arcs. ``write_timing_model`` gives the ports, the input pin capacitances
and the set of arcs. Every value is then timed again on the flat netlist with SPEF and the functional
SDC's derates (5% on cells and nets, 10% on the SRAMs):

* Each setup and hold arc is the worst margin from that input to any register of its clock, the data
  delay less the capture clock's latency plus the register's own check. It is a table over the slew at the
  pin, timed at 0, 10, 20, 40 and 80 ps, because the first gates inside the block slow down with a slow die
  driver. The two files carry the same check tables.
* Each clock-to-output arc is the latest arrival at the output in the late file and the earliest in the
  early file, counted from the edge at the clock pin, so it holds the block's clock tree. Its delay and
  slew tables are timed with 1.25, 5, 20 and 80 fF on the port, one OpenSTA session for each load. The
  block's output wire is inside the arrival, so the output pins carry no capacitance of their own and the
  tables are indexed by the die's load.

The clock pins keep the insertion delays that ``write_timing_model`` finds (``min_clock_tree_path`` and
``max_clock_tree_path``), which are without derates. OpenSTA does not add them to the arcs.

The die reads both files of a corner, the late one for setup and the early one for hold. In OpenSTA::

    read_liberty -max scarban_bist_slow_late.lib
    read_liberty -min scarban_bist_slow_early.lib

and with several corners in one session, one pair a corner::

    define_corners slow fast
    read_liberty -corner slow -max scarban_bist_slow_late.lib
    read_liberty -corner slow -min scarban_bist_slow_early.lib
    read_liberty -corner fast -max scarban_bist_fast_late.lib
    read_liberty -corner fast -min scarban_bist_fast_early.lib

The late file must never be read alone, since hold at the outputs would then see the latest arrival.

The arcs already hold the block's derates, so the die's derates must not reach the block a second time::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */scarban_bist]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */scarban_bist]

The models hold the functional mode only, the mode of the hand-off SDC ``scarban_bist_func.sdc``. Shift and
scan capture are timed from the netlist and SPEF. The die's own SDC brings its clocks to ``core_clk`` and
``apb_clk`` and times its paths to and from the block's pins against the arcs. The port budgets of the
hand-off SDC belong to the block and are not read with the models, but its port exceptions must be set on
the block's pins in the die's SDC: both resets and ``scan_in`` and ``scan_out`` are bounded to 1.25 ns with
no hold check, and paths between ``core_clk`` and ``apb_clk`` are bounded to one ``core_clk`` period with no
hold check. These bounds must be set without ``-ignore_clock_latency``, because the block's clock latency
is inside the arcs, where the option cannot take it out.

``make model-compare`` times every port group at each corner twice in plain OpenSTA, from the netlist and
SPEF with the kit's libraries and from the models under a top with the block's ports. It reads the
functional SDC without ``set_driving_cell`` and with every port budget counted from the clock at its port,
and the derate lines above in the model session. A model may give at most 2 ps more slack and at most
25 ps less than the netlist and SPEF, at every group, check and corner, and the target fails otherwise. In
run p16, on release 1.3's layout, every difference was 0.00 ps at the two decimals that the comparison
prints, as it was on the layouts of releases 1.1 and 1.2 (runs p11 to p15). The table gives run p16's
slacks:

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - SS flat (ps)
     - SS model minus flat (ps)
     - TT flat (ps)
     - TT model minus flat (ps)
     - FF flat (ps)
     - FF model minus flat (ps)
   * - page buffer in
     - setup
     - 538.40
     - +0.00
     - 556.62
     - +0.00
     - 565.13
     - +0.00
   * - page buffer in
     - hold
     - -165.53
     - +0.00
     - -135.73
     - +0.00
     - -120.69
     - +0.00
   * - page buffer out
     - setup
     - 155.47
     - +0.00
     - 269.97
     - +0.00
     - 333.50
     - +0.00
   * - page buffer out
     - hold
     - 289.45
     - +0.00
     - 214.12
     - +0.00
     - 171.68
     - +0.00
   * - command in
     - setup
     - 770.06
     - +0.00
     - 767.41
     - +0.00
     - 766.35
     - +0.00
   * - command in
     - hold
     - -173.29
     - +0.00
     - -136.99
     - +0.00
     - -120.97
     - +0.00
   * - command out
     - setup
     - 241.00
     - +0.00
     - 365.71
     - +0.00
     - 434.23
     - +0.00
   * - command out
     - hold
     - 334.43
     - +0.00
     - 249.97
     - +0.00
     - 203.80
     - +0.00
   * - APB in
     - setup
     - 4717.70
     - +0.00
     - 4862.11
     - +0.00
     - 4943.77
     - +0.00
   * - APB in
     - hold
     - -79.13
     - +0.00
     - -65.79
     - +0.00
     - -60.49
     - +0.00
   * - APB out
     - setup
     - 4865.10
     - +0.00
     - 4959.96
     - +0.00
     - 5013.01
     - +0.00
   * - APB out
     - hold
     - 257.54
     - +0.00
     - 183.95
     - +0.00
     - 142.63
     - +0.00
   * - status
     - setup
     - 4866.09
     - +0.00
     - 4959.50
     - +0.00
     - 5012.65
     - +0.00
   * - status
     - hold
     - 261.79
     - +0.00
     - 186.54
     - +0.00
     - 145.10
     - +0.00
   * - scan in
     - setup
     - 1254.90
     - +0.00
     - 1261.11
     - +0.00
     - 1261.11
     - +0.00
   * - scan out
     - setup
     - 791.94
     - +0.00
     - 909.39
     - +0.00
     - 974.65
     - +0.00
   * - resets
     - setup
     - 1020.83
     - +0.00
     - 1005.91
     - +0.00
     - 997.96
     - +0.00

The scan and reset inputs and the scan outputs have no hold check. The input hold slacks are negative
because the comparison counts the budgets from the clock at the port, so the 0 ps minimum input delay
meets the register's full clock latency. Only the difference between the two columns matters here.

The models that release 1.0's ``flow/views.tcl`` wrote fail this bar on 50 of the 51 timed rows
(they were written once again from release 1.0's layout with release 1.0's script and compared, record
of run p11). The largest
differences are at SS, 49.5 ps on page buffer output hold, 46.3 ps on command output hold and 30.4 ps on
APB input setup. Only APB output setup at SS stays within it, at 1.9 ps.

``make model-compare-off`` runs the comparison again with ``BUFx4_ASAP7_75t_L`` driving every data
input, the driver of *Scarban-BIST interface* (``MODEL_DRIVING_CELL``), and with 10 fF and 20 fF on every
output (``MODEL_LOAD``). In run p16 the differences stayed between -0.61 and +0.37 ps with the driver, and
between -0.24 and +0.28 ps at 10 fF, which lies between two points of the tables. At 20 fF, a point of the
tables, every difference was 0.00 ps.

The SRAMs have only a typical timing view, derated by 10% each way at every corner, so every figure
that includes an SRAM path is an estimate. That covers the SRAM input hold slacks and offsets of the
skew schedule, the count and map read paths, and the power and IR-drop figures above.
