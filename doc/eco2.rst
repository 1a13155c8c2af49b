Scarban-BIST ECO 2
==================

Release 1.2 adds the REV register (*Scarban-BIST interface*, Register map) and 36 clusters of spare
cells (*Scarban-BIST plan*, Spare cells) to release 1.1's routed layout, with its placement, clock tree
and pins kept. It is the next base-layer revision, and the spares are there so that the one after it can
be a change of the metal layers alone. The RTL, model and bench change is ``eco/eco2.patch``, applied
after ``eco/eco1.patch`` to a copy of release 1.0's sources, so ``rtl/``, ``model/``, ``tb/`` and
``eco/eco1.patch`` stay as releases 1.0 and 1.1 were built. ``flow/eco2.tcl`` makes the change on
``8_eco1`` as a flow stage after ECO 1, and the procedures that it shares with later stages are in
``flow/eco_lib.tcl``.

REV logic
---------

The bridge answers an access to an address outside its map in the cycle that it accepts it, with PREADY,
PSLVERR and prdata 0. A read of 0x018 is such an access in release 1.1, so the new read differs from the
old only in that cycle, and only in prdata[15:0] and PSLVERR. The patch writes it as an override after the
bridge's case statement, which leaves release 1.1's logic whole beneath it, and the script builds the
same: a mux ahead of each D pin of ``u_apb/prdata[15:0]`` selects the bit's tie cell, and an AND gate
clears the D pin of ``u_apb/pslverr``, both under one select:

.. code-block:: text

   rev_read = ~rst & IDLE & settle[1] & psel & ~pwrite & (paddr[11:2] == 6)

The equivalence check compares next states for every value of the registers, so the override has to be
exact in the one-hot state machine's unused codes too. A first version folded REV into the IDLE branch
and ORed it in at the D pins, and the check found prdata[1], prdata[8] and PSLVERR different. Its
counterexample was not decoded. Constant propagation on both netlists pointed at codes with more than
one state bit set (IDLE and CORE together gave a different PSLVERR). A write to REV keeps release 1.1's answer, PSLVERR with nothing changed, which is
the interface's rule for read-only registers.

.. list-table::
   :header-rows: 1

   * - part
     - inputs found by query
     - cells
   * - select
     - ``apb_paddr[11:2]``, ``apb_psel`` and ``apb_pwrite`` after their port buffers, the QN pins of the
       APB reset synchronizer's ``stage2``, of ``u_apb/settle[1]`` and of IDLE's state register
     - 6: two OR4, an OR5, an inverter, an AND4 and an AND2
   * - release number
     - none
     - 32: a tie cell for each of 16 bits, and one of the other value beside it
   * - read data and error
     - the D pins of ``u_apb/prdata[15:0]`` and ``u_apb/pslverr``
     - 18: an AO22 a bit, an inverter and an AND2

Synthesis recoded the bridge's state machine one-hot. The script sets the APB reset by case analysis and
takes IDLE's register as the only state register whose next state the timer then finds to be 1. After the
edit it holds the ports and registers at a REV read in IDLE, and stops unless the timer's constant
propagation gives 0x0102 at prdata[15:0] and 0 at PSLVERR.

Every REV bit comes from its own tie cell into the A2 pin of its AO22, so no constant is folded into the
logic. A metal-only change flips bit n by moving that pin from ``eco2_revN_tie`` to ``eco2_revN_other``,
which abuts it in the same row. ``make rev-ties`` reads the release number back from the tie cells of the
layout and checks that each bit's other tie abuts it with an open output. It must fail on a copy with bit
1's other tie moved 30 um away.

The equivalence check compares the layout with a synthesis of the release 1.2 RTL (``make
eco2-synth``), which reads ``flow/rev_ties.v``, the kit's tie cells, in place of ``rtl/rev_ties.v``
(``KIT_MODULES``). That synthesis serves the check alone. A floorplan built from it would lose the
pairs, because the stock flow's ``repair_tie_fanout`` replaces each tie cell next to its load.

Spare clusters
--------------

The script builds the 8 by 6 grid of the plan over the core, drops the twelve centres that fall on an
SRAM, and creates a cluster at each of the other 36. A cluster's TIELO drives every input of its cells,
the flip-flops' CLK, D, SE and SI too, and the outputs are left open. The script stops if any input of a
new cell is unconnected or if a spare input is on another net than its own cluster's TIELO. Cell names
are ``eco2_spare_cNN_KIND``, with the cluster's number from the south-west corner row by row, and the
centres are listed in the ECO's ``clusters.txt``.

``make spare-reach`` measures, for every register, the distance to the farthest cell of its nearest whole
cluster, and fails above 20 um. ``make spare-reach-fault`` removes the cluster that serves the worst
register and must then fail.

Placement and routing
---------------------

No start cell moves. Each REV gate goes to the run of abutting fillers nearest the mean of the cells on
its nets, each tie cell next to its AO22 with the other tie abutting it, and each spare to the fillers
nearest its cluster's centre.
Only the fillers under a new cell are removed, and ``make eco2-fillers`` checks that against the start
layout.

Repair sees everything of the start layout, the tie cells and their nets as dont_touch, so it can only
size the REV gates and buffer their nets. The nets to route are chosen as in ECO 1: the new nets, the
nets whose pins changed, and every net with a wire on M1 to M3 over a new cell or within two sites of
it. Their wires are removed and ``detailed_route`` routes them in the session of the edits.

Timing
------

The REV paths are in the APB domain, where the period is 10 ns. In run p13 the worst setup path
through the new cells, from ``apb_paddr[3]`` to ``u_apb/prdata[0]``, had +4,578.6 ps at SS, and the
shortest, to ``u_apb/prdata[1]``, +37.2 ps of hold at FF, on the block's SPEF (``make eco2-report``).
The block's worst paths pass no new cell, and sign-off read +283.8 ps of setup at SS and +8.2 ps of hold
at FF, against release 1.1's +284.2 ps and +8.2 ps.

Sign-off
--------

``signoff/scarban_bist_eco2.toml`` (``scarban_bist-eco2``) holds the locked limits and three goals of its
own: no start cell moved, at most 1,000 cells added and at most 2,000 nets rerouted. Its ``[frozen]``
table starts from ``8_eco1`` and keeps the ports, the clock tree, the placement, the pins, their order and
the outline, and it excepts the spare flip-flops (``eco2_spare_c*_sdfh*``) from the clock tree's item,
which counts every added flip-flop although their clocks are tied. Two faults must fail the bench:
condition 5 reading plane 0 alone (release 1.1's), and REV reading 0x0101. In run p13 it counted 544
cells added (the 596 less the 52 with no signal net), none moved, and 1,181 nets rerouted.
