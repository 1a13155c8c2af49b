Scarban-BIST ECO 1
==================

Release 1.1 adds FLAGS[3] FULL_DOMAIN and branch condition 5 (*Scarban-BIST interface*, Register map
and Microcode) to release 1.0's routed layout, with its placement, clock tree and pins kept. The RTL,
reference model and testbench change is ``eco/eco1.patch``. It applies to a copy of release 1.0's
sources, so ``rtl/``, ``model/`` and ``tb/`` stay as release 1.0 was built, and ``make`` rebuilds both
releases from one checkout. ``flow/eco1.tcl`` makes the change on the database, as a flow stage after
release 1.0's ECO round.

Logic
-----

The script finds every point by query on release 1.0's ``7_eco`` and adds 102 cells.

.. list-table::
   :header-rows: 1

   * - part
     - inputs found by query
     - cells
   * - FULL_DOMAIN of each lane
     - the QN pins of ``u_laneN/u_alloc/pool_count[*]``, 32 a lane
     - 76: a NAND3 and a NOR2 a domain (POOL = 8), two OR4 and an OR2 a lane
   * - condition 5
     - the QN pins of ``u_seq/pmask[*]``, the microcode SRAM's ``rd_out[31:24]``
     - 11: PMASK against the four flags, the BR 5 decode, and an XOR on instruction[27]
   * - FLAGS[3] read value
     - the QN pins of ``u_regs/access_addr[*]``, ``access_write`` and the DECODE state register, the D
       pin of ``u_regs/rdata[3]``
     - 15: the FLAGS decode, a lane select, and an OR2 ahead of rdata[3]

Every register of the flow is a flop with QN alone, so the script builds its logic on inverted values.

Condition 5 is a constant 0 in release 1.0, and the branch is taken when condition ^ negate holds. The
script therefore flips the negate bit, instruction[27], of a BR with condition 5 while a plane in PMASK
has a full domain. Its XOR feeds every load of instruction[27] in the sequencer. The other loads decode
other opcodes, so the flipped bit changes nothing for them. The register block's load, which carries the
word to APB reads of the microcode, stays on the SRAM's bit. The script classifies each load by the
registers it reaches and stops if one reaches both.

Synthesis recoded the register block's access state machine one-hot. The script takes DECODE's register
as the only state register whose next state reads just one other state register (IDLE's), the request
synchronizer and the reset, and it stops if that is not unique.

Placement and routing
---------------------

No start cell moves. Each new cell goes to the run of abutting fillers nearest the mean of the cells on
its nets, in the row's orientation, and only the fillers under it are removed. The sign-off
configuration lists those fillers under ``[frozen] except``, and ``make eco1-fillers`` checks the list
against the run.

Repair sees everything of the start layout as dont_touch except the nets whose pins changed, so it can
only size the new cells and buffer the new and changed nets. Its cells are placed in fillers as well.

The nets to route are the new nets, the nets whose pins changed, and every net with a wire on M1 to M3
over a new cell or within two sites of it, since the router keeps old wires across a new cell's pins.
Their wires are removed and ``detailed_route`` routes them in the session of the edits.

Timing
------

The longest new path runs from a pool register through the lane's OR tree, the PMASK select, the BR 5
decode and the XOR into the next-PC logic and ends at the microcode SRAM's address pins. In run p11 its
worst case, from ``u_lane3/u_alloc/pool_count[6]`` to ``u_ucode/u_macro/addr_in[3]``, had +306.0 ps of
setup slack at SS on the block's SPEF, and the XOR added 55.9 ps to it. The block's worst setup path
(+276.4 ps in the same report, +284.2 ps in sign-off) passes no new cell. The new paths end at registers that already existed,
and the shortest of them, to ``u_regs/rdata[3]``, had +105.2 ps of hold slack at SS. ``make
eco1-report`` lists them for both modes at SS and FF.

Tests
-----

The bench's run ``full_branch+full_reads+full_reset`` fills the first and the last domain of each lane,
with four grants at once into domains with 4 to 7 used, and predicts from the rules of *Scarban-BIST
interface* alone the cycle in which each flag rises. Chains of BR 5 right after a PAGE must leave at
exactly that cycle, with PMASK subsets, negate, and PMASK set in the instruction before the branch.
FLAGS and POOL reads are swept over the filling edge and over map clears, and a core reset in mid-test
must clear the flags. ``make bench-d16`` runs the same test on a design of 16 domains, and the sign-off
configuration's fault ``cond5_one_plane`` (condition 5 reading plane 0 alone) must fail the bench.

Sign-off
--------

``signoff/scarban_bist_eco1.toml`` (``scarban_bist-eco1``) holds the locked limits and three goals of
its own: no start cell moved, at most 1,000 nets rerouted of release 1.0's 41,532, and at most 500
cells added. Its ``[frozen]`` table starts from ``7_eco`` and keeps the ports, the clock tree, the
placement, the pins, their order and the outline. The frozen check leaves filler cells out, so the
fillers that the ECO removes need no exception. ``equiv`` compares the layout with a synthesis of the
release 1.1 RTL (``make eco1-synth``) and ``rtl`` with that RTL itself. Run p11 gave 102 cells added,
none moved, resized or removed, and 720 nets rerouted.
