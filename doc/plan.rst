Scarban-BIST plan
=================

Scarban-BIST tests the four planes of the die's NAND array together and assigns redundant columns to the
columns that keep failing. A microcoded sequencer issues program, read and erase commands to the array
controller. Four plane lanes stream one page each in 1,024 cycles, generate the program data, compare the
read-back data, count failing pages per column and allocate spare columns into a repair map that firmware
reads over APB for fuse programming. The block is implemented flat on ASAP7 at 800 MHz with nine SRAM
macros.

This document is the specification of the structure, the budgets, the floorplan and the clocking. What is
visible at the ports and in the registers, including the microcode encoding and the instruction timing, is
specified in *Scarban-BIST interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_seq``
     - ``bist_sequencer``
     - fetches microcode, steps block, wordline and plane mask, runs the command port, starts pages and
       branches on page results
   * - ``u_ucode``
     - ``ucode_ram``
     - 256x32 microcode store (``fakeram7_256x32``)
   * - ``u_apb``
     - ``apb_bridge``
     - APB4 completer in ``apb_clk``, CTRL, STATUS and REV, the APB half of the four-phase handshake
   * - ``u_regs``
     - ``core_regs``
     - core half of the handshake, register decode, microcode and map access
   * - ``u_lane0`` to ``u_lane3``
     - ``plane_lane``
     - one lane per plane, containing the five units below and its two SRAMs
   * - ``u_laneN.u_pattern``
     - ``pattern_gen``
     - 128-bit program data, and the same data again as expected data on read-back
   * - ``u_laneN.u_compare``
     - ``compare``
     - fail vector, four column flags per beat, and the page's 18-bit failing-bit count
   * - ``u_laneN.u_count_stage``
     - ``count_stage``
     - read-modify-write of the count SRAM (``fakeram_256x64``), a 4-bit entry per column
   * - ``u_laneN.u_alloc``
     - ``repair_alloc``
     - domain pools, allocation, map queue and the repair map (``fakeram7_64x28``)
   * - ``u_core_clk_mux``, ``u_apb_clk_mux``
     - ``clock_mux``
     - functional or scan clock for each tree
   * - ``u_core_rst_sync``, ``u_apb_rst_sync``
     - ``reset_sync``
     - two-stage reset synchronizers

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper module. Synthesis keeps each
``plane_lane`` as its own hierarchy, so that equal registers in different lanes are never merged. The layout
is flat.

Page data and counting
----------------------

A page is 16 KiB per plane, spare included, so 131,072 bits in 1,024 beats of 128 bits. A column is four
bytes, so a page has 4,096 columns and beat b carries columns 4b to 4b+3. Count SRAM word w holds columns
16w to 16w+15 as 4-bit entries {repaired, count[2:0]}, so a beat uses a quarter of one word and each word
serves four consecutive beats.

A page with every bit failing has 2^17 failing bits, so the failing-bit count and the sequencer's limit
compare are 18 bits wide. A 17-bit count would wrap to 0 on a dead plane and pass it.

Repair domains are contiguous column ranges. With ``REPAIR_DOMAINS`` = D, domain d holds 4096/D columns
and owns S = 64/D spares. A beat's four columns lie in one domain, so the allocator touches one pool per
cycle.

Lane pipeline
-------------

Edges are counted from edge s, which samples a read beat into the lane's input register next to its pins.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - s
     - capture
     - read beat into the input register
   * - s+1
     - compare
     - 128-bit fail vector and four column flags; the popcount continues on its own pipeline
   * - s+2
     - allocate
     - increment, threshold, repaired check, pool grant, up to four map entries queued, nibbles updated
       in the count word register
   * - s+3 on
     - map write
     - queue head written to the map SRAM, one entry per edge

The popcount registers four 6-bit word counts at s+2, their sum at s+3 and adds it to the page count at
s+4.

The allocate stage is the long path. It starts at the registered count word and ends at the pool counts,
the queue entries and the count word, directly behind a count-SRAM read. It is kept to one cycle because
its result feeds the next beat's allocate in the same domain.

*Count SRAM schedule.* The count SRAM is read once and written once every four beats, so one port is
enough. Word w+1 is read at least two cycles before beat 4w+4 reaches allocate. On the edge that
allocates beat 4w+3, the updated word w goes into a 64-bit write-back register while the count word
register takes word w+1, and the SRAM write of word w comes from the write-back register on a later
edge. Without the write-back register, the updates of every fourth beat would be lost.

*Map queue.* Each grant queues one entry, and the queue writes its head on every edge while it is not
empty. A beat queues at most four entries. Pools never refill before a clear, so a window of fewer than
4096/(4D) beats, which touches at most two domains, queues at most 2S entries. The queue is 2S deep.

Result latency
--------------

The microcode branches on each page's repair result, so a page's last beat at the port must reach its
last map write within 9 core cycles. In the worst case the last domain grants all S of its spares in the
last S/4 beats. An entry queued at edge e is written at edge e+1 at the earliest, and four entries are
queued per beat, so for a last beat sampled at edge s the first of those grants is queued at edge
s+3-S/4 and the last write falls at edge s+3+3S/4.

.. list-table::
   :header-rows: 1

   * - D
     - S
     - last map write
   * - 4
     - 16
     - s+15, over the bound
   * - 8
     - 8
     - s+9, on the bound
   * - 16
     - 4
     - s+6

Four domains cannot meet the latency with one map write port, so ``REPAIR_DOMAINS`` takes 8 or 16 only,
and no stage may be added between capture and the map write. If placement needs one, the compare moves
into the capture cycle. The 680 ps input budget then leaves about 430 ps after setup, early derate,
port-register skew and the input buffer, enough for an XOR and a 32-input OR.

A page's result is final on the edge after the latest of three events in every lane: the last beat's
allocate (s+2), the popcount's final add (s+4) and the last map write. The sequencer's wait ends there, so
a page with no grant, or with an unrepairable column in its last beat, still branches on complete results.

Sequencer and APB
-----------------

The sequencer runs one 32-bit instruction per cycle straight from the microcode SRAM's output. The SRAM
address is the next PC, so a taken branch costs no cycle, and a stalled instruction re-reads its own
address to keep the output. An APB read of the microcode during a stall would replace that output, so
every microcode access while the sequencer runs ends with PSLVERR.

Release 1.1 adds FULL_DOMAIN, one bit a lane, for branch condition 5 and FLAGS[3]. Each allocator
compares its D pool counts with S and ORs the results (at D = 8, eight 4-bit compares and an 8-input OR
beside the pool registers). The four bits run to the sequencer, where they meet PMASK ahead of the
condition select, and to the FLAGS read value in the register block. The new path starts at a pool
register, crosses up to about 80 um of the die to the sequencer and joins the branch decision, and ends at
the microcode SRAM's address pins. It has the start and end points of condition 3 (FAILBITS against
LIMIT), with shallower logic, and condition 3 met timing in release 1.0. Note that the SRAM's clock is
scheduled about 60 ps early, which this path loses, while the SRAM-to-SRAM loop through the instruction
does not. No register is added. The change went in as an ECO on release 1.0's
routed layout (*Scarban-BIST ECO 1*).

The APB bridge holds CTRL and STATUS, answers every address outside the register map itself in the first
access cycle, and reaches the core's registers, microcode and maps through a four-phase request and
acknowledge. Address and data are held while the request is high, and the core's read data while its
acknowledge is high, so only the request, the acknowledge and four status levels cross by synchronizer.
The synchronizers of the status levels and of the core's reset level take no APB reset, since they carry
core state, so an APB reset alone leaves the status pins and STATUS following the core.

Release 1.2 adds REV, the release number, to the bridge. Its 16 bits are tie cells, and a read of 0x018
loads them into prdata[15:0] and clears PSLVERR in the cycle that the bridge accepts the transfer, so REV
is read in the APB domain without the handshake. Each bit's tie cell has one of the other value beside
it, so that a revision of the metal layers alone can set the number (Spare cells below).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - writer
     - reader
   * - ``u_ucode.u_macro``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - APB
     - sequencer, APB
   * - ``u_laneN.u_count.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - count stage
     - count stage
   * - ``u_laneN.u_map.u_macro``
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - allocator, clear
     - APB

All nine have one read-write port with every pin on their west edge, on M4, and only a typical timing
view, so timing derates them by 10%. The kit ships no model for ``fakeram7_64x28``, and its other models
OR a write into the old data, so the project has its own models (in ``rtl/sram``), in which a write
replaces the word and the read data is the old word. The SRAMs have no reset, so microcode clears them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - source
     - uncertainty setup, hold
   * - ``core_clk``
     - 1.25 ns
     - func
     - die clock generator
     - 40 ps, 10 ps
   * - ``apb_clk``
     - 10 ns
     - func
     - die controller's bus, asynchronous to ``core_clk``
     - 300 ps, 10 ps
   * - ``scan_clk``
     - 10 ns
     - shift
     - tester
     - 300 ps, 10 ps

In ``func`` the clock muxes select the functional clocks and the two domains are asynchronous. Crossings
and asynchronous inputs are bounded by one core clock period (1.25 ns) with ``set_max_delay
-ignore_clock_latency``. In ``shift``, ``scan_mode`` steers both trees to ``scan_clk``, ``scan_en`` is high
and every clock gate passes. Functional paths are timed in func only, and shift paths in shift only.

In shift every scan flip-flop loads its scan input, so a path from a register to a flip-flop's D pin
carries nothing that is captured. The ``SDFH`` cells' hold arc on D has no condition on SE, though, so
the timer still checks it, and those checks asked for 395 hold buffers in run p6 (``make hold-report``).
Both the shift constraints and the flow's drop the hold check from a register to a scan flip-flop's D pin
for ``scan_clk``. ``make scan-flop-proof`` shows on the cells' Liberty function that D has no effect
while SE is high, and that it does when SE is low. Paths from ports keep their hold checks, as the port
budgets require.

*Reset length.* ``core_rst_n`` and ``apb_presetn`` are synchronized by two flip-flops in their own
domain to a synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset. A core reset
acts from the third core edge (3.75 ns). The APB side must also see it, because a waiting core-side access
has to end with PSLVERR and the handshake has to return low. The core's reset level crosses by a two-stage
synchronizer into the APB domain, which takes up to three apb_clk edges, and the bridge acts on the
fourth. An APB reset likewise needs three apb_clk edges to act and must hold the request low long enough
for the core to see it (three core edges). The minimum is therefore four apb_clk periods (40 ns) with both
clocks running, for either reset. The outcome of each reset is specified in *Scarban-BIST interface*,
section *Reset, clocks and modes*.

Scan and clock gating
---------------------

All functional flip-flops are scan flip-flops (ASAP7 ``SDFH``, whose chains invert) in 16 chains of equal
length within one flip-flop, ``scan_in[15:0]`` to ``scan_out[15:0]``. The spare flip-flops of release 1.2
are in no chain (Spare cells). A chain never mixes the core and APB trees without a lockup latch, and
never ends on a synchronizer's first stage. Chains are stitched by location after global placement.
Capture uses the functional clocks under the die's clock control, as the interface specification states.

Clock gates are ASAP7 ``ICG`` cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``. The wrapper ORs its domain's synchronized reset into the enable, so that every gated register
sees every reset edge. Each lane gates its datapath registers when it is not streaming, and stays open from
page start to the result edge and during every clear. The sequencer, the bridge and the core registers
gate their load-enabled registers.

Floorplan
---------

The plan's estimate was about 6,900 um2 of standard cells (8,000 scan flip-flops at 0.36 um2, the rest at
about 0.1 um2) and 3,511 um2 of SRAM. At 56% utilization, cells and macros over the core, that needs about
18,600 um2, a core near 167 x 111 um with the long side south. The floorplan script computes the
outline from the synthesized area after the scan swap at the same utilization, with the height rounded
to whole 2.16 um steps (eight rows, 45 M4 tracks) so that rows, tracks and SRAM pins line up with the
north edge. In run p1 that gave 5,367.5 um2 of cells and 3,511.2 um2 of SRAM, 15,855 um2 at 56%, and a
core of 155.52 x 103.68 um (55.1%) in a die of 162.00 x 108.00 um.

The outline was fixed at RTL freeze from the first full pass's final area. Run p4 routed 5,750.4 um2 of
standard cells (41,243 cells, fillers left out) beside the 3,511.2 um2 of SRAM, 9,261.6 um2 in all. At
56% that needs 16,538.6 um2, 157.51 x 105.01 um at 3:2. Rounded to whole 2.16 um steps, the height is 49
steps, 105.84 um, and the width 158.76 um (2,940 sites), so the core is 16,803.2 um2, 55.1% of it taken
by that final area. With the margins of 2.16 um north and south and 3.24 um east and west, the die is
165.24 x 110.16 um, 18,202.8 um2, long side south. ``flow/floorplan.tcl`` computes this outline from
``FINAL_CELL_AREA`` in ``flow/config.mk`` and the SRAMs of the netlist, and prints it with the swapped
netlist's own area beside it.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south band, about 35 um
     - each lane's input, compare and program-data registers in plane order, about 42 um of width a lane,
       no macro
   * - middle band
     - each lane's count SRAM in its own slice, with its map SRAM abutting it, pins facing that lane's count
       and allocate logic
   * - north band
     - the microcode SRAM flush with the north edge between lanes 1 and 2, the sequencer and the bridge
   * - east side
     - command-port registers

Macros abut each other, lie flush with a core edge, or keep at least 15 um from edges and other macros, so
that every row keeps its taps, with room for about five hold buffers on each SRAM input. A count SRAM and
a map SRAM side by side would need 46 um of a 42 um slice, and stacked with 15 um between them they would
need most of the core's height, so each map SRAM abuts its count SRAM.

The 1,032 page-buffer pins are on the south edge in plane order, plane 0 west, and use about one M5 track
in three. The command port is on the east edge. APB, scan, status, ``core_clk`` and ``core_rst_n`` are on
the north edge.

No pin lies level with an SRAM that is flush with its edge, or within 1 um of its ends. In runs p5 and
p6 the command port sat on the east edge between y 38 and 48 um, level with lane 3's count SRAM. Its
output buffers sat beside the sequencer, and 28 of its 34 nets ran 60 to 90 um from there, 16 of them on
M6 over the count SRAMs of lanes 2 and 3 and 12 round them on M2 and M4. ``core_clk`` entered on M5 at the centre of the north edge,
straight above the microcode SRAM, and ran 48.5 um over it to the core clock mux, and ``scan_in[3]`` and
``scan_out[2]`` lay above the same SRAM. The sequencer's cells have their centre at y 44 um, so the nearest
stretch of the east edge clear of lane 3's stack is the one below its count SRAM (y 2.16 to 35.72 um), and
the command port is held there. ``core_clk`` is held within 4 um east of the microcode SRAM, the side on
which the core clock mux sits. ``flow/pins.tcl`` keeps every such stretch of edge free of pins, and
``scripts/check_floorplan.tcl`` fails a pin placed in one.

Power grid
----------

The grid has M1 and M2 rails and M5, M6 and M7 straps, with the SRAMs joined from their M4 rails by M5.
M7 is the top supply layer, where the die grid on M8 and M9 lands, and signals stay on M2 to M7. Static
IR drop is judged with the die grid's M8 straps as the only feed points, one VDD and one VSS strap every
20 um, landing on the M7 straps they cross. The SRAMs are taken at 2.5 mW for each 256x64, 1.0 mW for the
256x32 and 0.5 mW for each 64x28.

Clock tree
----------

The core_clk tree enters at the north edge, just east of the microcode SRAM, with insertion at most 350 ps and skew at most 80 ps
outside the skew schedule. The SRAM clock pins hang on the register tree, not on a separate macro tree.
The first schedule entries are the nine SRAM clock pins, early by about 60 ps, because the macros need
50 ps of hold on every input and their read paths gain the same time. An offset on a register that feeds
itself changes nothing, so the allocate stage must close without one.

Spare cells
-----------

Release 1.2 is ECO 2 on release 1.1's routed layout, with every start cell kept in place. It is the next
revision of the base layers. Besides the REV logic and its tie cells it adds 36 clusters of spare cells,
so that a later release can be made by a change of the metal layers alone. Release 1.3 is such a change
(*Scarban-BIST ECO 3*): it takes one cluster's TIEHI and the other tie of REV bit 0, and adds no cell.

Clusters
~~~~~~~~

A cluster holds 15 cells, all of them LVT cells that the design already uses. The block's logic is LVT,
with SLVT only on critical paths, and the SLVT share has its own limit (Physical targets), so the spares
take none of it.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - note
   * - ``INVx1_ASAP7_75t_L``
     - 2
     -
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     -
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     -
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     -
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     -
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     -
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     -
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - the design's only flip-flop, with scan mux and QN output
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the cluster low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - for a later change that needs a 1

A cluster takes 1.85 um2, and the 36 clusters take 66.6 um2, 0.4% of the core.

The core (158.76 x 105.84 um) is divided into 8 columns and 6 rows of 19.845 x 17.64 um, and a cluster is
placed at the centre of each grid cell. Twelve centres lie on an SRAM and get no cluster: in each of the
four lane columns, two on the count SRAM and one on the map SRAM above it. That leaves 36 clusters of 540
cells, about 1.3% of release 1.1's roughly 41,000 instances (fillers and taps left out).

Each cell is placed in the free sites nearest its cluster's centre, in the runs of abutting fillers as in
*Scarban-BIST ECO 1*, and only the fillers under it are removed. No other cell moves.

Every register must lie within 20 um of every cell of some cluster (a whole cluster), so that a fix
anywhere in the block finds a full set of cells nearby. The centre of a grid cell is at most 13.3 um from
its corners, half the diagonal of 19.845 x 17.64 um, which leaves over 6 um for the spread of a cluster's
cells around its centre. That covers the registers in the 36 grid cells that hold a cluster. The twelve
grid cells without one also hold registers beside their SRAM, which depend on a neighbouring cluster,
and how far they are from it depends on placement. The bound is therefore checked on the layout by
``make spare-reach``. A cluster counts as whole when it has every cell of the table above, by kind and
number. The check reports the worst register and its distance to the farthest cell of its nearest whole
cluster, and it must fail on a copy of the layout without that cluster. In run p13 the worst of the
6,634 registers, ``u_lane2/u_alloc/entry_count[26]``, lay 14.86 um from the farthest cell of its cluster,
and without that cluster 48 registers were over 20 um. The rows are 17.64 um apart, so
removing a cluster in open logic can leave every register within 20 um of a neighbour, and the damaged
copy takes out the cluster that serves the worst register instead.

Connections
~~~~~~~~~~~

Every input of a spare cell is tied to its own cluster's TIELO and never to a functional net, so a spare
does not load any of the design's nets. Outputs are left open. With every input low, each cell sits in a
fixed state and draws leakage only. The TIEHI has no load in release 1.2.

The spare flip-flops have CLK, D, SE and SI tied low. They are on no clock net, so ECO 2 does not touch the
clock tree and the tree builder does not see them. They are in no scan chain, and the chains and the chain
report stay as they are. A metal-only change that uses a spare flip-flop connects its CLK to the nearest
leaf net of the right tree and its SE to the scan enable net of a neighbour. It then either links the flop
into its neighbours' chain, which changes the chain report and means that the scan shift simulation
(``make scan-shift``) must be run again, or leaves it out of scan with SI tied, and the flop is then
listed as an unscanned flop.

Timing and power
~~~~~~~~~~~~~~~~

A spare has constant inputs and open outputs, so it has no timing path and sign-off times nothing through
it. The REV path runs from a tie cell through a few gates into the bridge's prdata register, in the APB
domain at 10 ns, and is far from critical.

The spares add leakage and no switching power. The kit's Liberty files give no ``cell_leakage_power``,
only ``leakage_power`` for each input state (in pW, on VDD). The table therefore takes the state with every
input low, and both values of QN for the flip-flops, whose stored value is unknown.

.. list-table::
   :header-rows: 1

   * - corner
     - one cluster
     - 36 clusters
   * - TT, 0.70 V, 25 C
     - 15.4 to 16.0 nW
     - 0.56 to 0.58 uW
   * - SS, 0.63 V, 100 C
     - 131 to 143 nW
     - 4.7 to 5.1 uW

Against the block's 41.418 mW at TT on the workload (run p11), the TT figure is about 0.001%, and even the
SS figure is about 0.01%.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change alters the routing layers M2 to M7, the vias V1 to V6, and M1 only where a new
VIA12 lands on a cell pin. Every cell's own layers below M1 stay as they are, and so does the power grid.
Within that, a change can:

- cut any pin of a spare from its cluster's TIELO and connect it to functional nets;
- use a cluster's TIEHI or TIELO as a constant;
- flip a REV bit by moving its net from the bit's tie cell to the one of the other value beside it;
- cut or reroute existing nets.

It cannot add, remove, move or resize a cell. A metal-only release also sets REV to its own number in this
way (*Scarban-BIST interface*, Register map).

ECO 2 limits
~~~~~~~~~~~~

The sign-off configuration of release 1.2 holds ECO 2 to no start cell moved, at most 1,000 cells added
and at most 2,000 nets rerouted. The spares and the 32 tie cells of REV take 572 of those cells, and the
rest is left for REV's read logic and for repair.

Physical targets
----------------

Setup holds at SS (0.63 V, 100 C) with 5% OCV and the clock uncertainty, and hold holds at SS and FF.
Besides the port budgets of *Scarban-BIST interface*, the layout must meet these targets.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - utilization, cells and macros over the core
     - 56%, 3:2 outline with the long side south, fixed at RTL freeze
     - ``scripts/check_floorplan.tcl``
   * - core_clk insertion delay
     - at most 350 ps
     - the clock report of the tree
   * - core_clk skew outside scheduled offsets
     - at most 80 ps
     - the clock report of the tree
   * - each scheduled offset
     - at most 100 ps, within 15 ps of its schedule at SS
     - the clock report of the tree
   * - hold buffers
     - under 8% of standard-cell area
     - ``scripts/vt_hold.tcl``
   * - SLVT cells
     - at most 32% of instances, LVT unrestricted
     - ``scripts/vt_hold.tcl``
   * - static IR drop
     - 3% per rail
     - sign-off ``ir``
   * - signal routing
     - M1 to M7, with M8 and M9 left to the die grid
     - sign-off ``routing``

Size
----

The plan estimated 42,000 instances in the four lanes, 5,000 for the sequencer, bridge and crossings, and
1,000 for clock and scan, so about 48,000 as placed. The first synthesis (run p1) replaces these figures.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, D = 8
     - cells, D = 16
   * - each ``plane_lane``
     - 8,583 to 8,797
     - 7,322 to 7,399
   * - sequencer, bridge, core registers, crossings
     - 2,841
     - 3,139
   * - total synthesized
     - 37,607
     - 32,561
   * - as placed, with taps and port buffers
     - 39,277
     -

Neither setting comes near 48,000, and D = 8 is the nearer, so ``REPAIR_DOMAINS`` is 8. The planned size
is corrected to about 40,000 instances as placed. The difference is in the lanes, which came to about
8,700 cells each against the planned 10,500. Each lane has 1,550 flip-flops rather than the 2,000 that
the plan's 8,000 scan flip-flops implied, and the popcount and the pattern generator map into fewer
cells than estimated. Nothing was added to reach the planned figure. The clock tree, hold buffers and
repair will add to the count, and the figure at RTL freeze is the one that counts.
