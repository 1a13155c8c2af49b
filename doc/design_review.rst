Scarban-BIST design review
==========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Release 1.2's change (the REV register, the spare clusters and their ECO script)
was reviewed against the requirements, the interface and the plan in the same way, and gave DR-24 to
DR-27. Each finding below has its failing case, the fix taken, and the test or run that
covers it. The state column says what has been run on the current design.

Bench runs are named by their ``+test`` argument. Sign-off checks are named as ``signoff`` reports
them.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 22 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - DR-1
     - serious
     - A page holds 2^17 failing bits at most. A 17-bit count wraps to 0 on a dead plane, so the
       over-limit branch is not taken and the plane passes.
     - The count and the sequencer's limit compare are 18 bits.
     - Bench ``repair``: a plane returns the complement of the expected data for a whole page.
       FAILBITS must read 131,072 and the over-limit branch must be taken with LIMIT at 131,071.
     - passes
   * - DR-2
     - serious
     - The count word register must hold beat 4w+3's update of word w and load word w+1 on the same
       edge, so every fourth beat's update would be lost.
     - A 64-bit write-back register per lane takes the updated word, and the SRAM write comes from it.
     - Bench ``repair``: threshold 2, failures in columns 15 and 16 on two pages. Both columns must be
       in the map read over APB, as in the model.
     - passes
   * - DR-3
     - serious
     - The wait for page results looked only at map writes, so a page with no grant or with an
       unrepairable column in its last beat branched on stale results.
     - Results are final on the edge after the latest of the last allocate, the final popcount add and
       the last map write, in every lane.
     - Bench ``latency``: pages with 0, 1, 4 and 8 grants in the last domain's final beats and one with
       an unrepairable column in beat 1,023. The branch and the ``arr_req`` edge are checked against the
       model, and ``map_latency`` is printed.
     - passes
   * - DR-4
     - serious
     - Gating a lane's clock when its strobes stop blocks the last beat's capture, the last write-back,
       the queue drain and the clears, so the sequencer waits for ever.
     - The lane's gate stays open from page start to the result edge and during every clear.
     - Bench ``latency`` and ``repair`` with gating active in the RTL. Sign-off ``gatesim`` repeats the
       runs on both netlists.
     - passes on RTL, and in sign-off ``gatesim`` on both netlists (runs p2 and p5)
   * - DR-5
     - serious
     - An APB microcode read during a stall replaces the SRAM output that the sequencer executes.
     - Every microcode access while the sequencer runs ends with PSLVERR and changes nothing.
     - Bench ``stalls``: microcode reads and writes during each stall kind and in a running cycle, with
       PSLVERR, an unchanged command trace and the model's ``arr_req`` edges.
     - passes
   * - DR-6
     - serious
     - A synchronous reset needs a clock edge, and a closed clock gate passes none, so a gated register
       keeps a stale value through a reset.
     - Each ``clock_gate`` ORs its domain's synchronized reset into the enable.
     - Bench ``resets``: registers far from their reset values, then each reset alone and both together
       at 40 ns with the lanes idle, and reset values read back. Sign-off ``gatesim`` from random starts.
       The four-state simulation from all flip-flops unknown.
     - passes on RTL, in ``gatesim`` (runs p2 and p5), and in ``make four-state`` on the placed and
       post-tree netlists and on the released layout of run p5
   * - DR-7
     - serious
     - A count SRAM and a map SRAM side by side do not fit a lane's slice, and stacked with 15 um between
       them they force utilization down to about 42%.
     - Each map SRAM stands on its count SRAM (one M4 pitch above it, under a row, so no row lies
       between), the microcode SRAM is flush with the north edge between lanes 1 and 2, and macros abut,
       lie flush or keep 15 um.
     - ``scripts/check_floorplan.tcl`` in CI, ``signoff run --early`` on the placed database for taps,
       and utilization on the final layout.
     - passes (55.6% on the released layout of run p5)
   * - DR-8
     - minor
     - The port table had no APB clock pin.
     - ``apb_clk`` is on the north edge.
     - ``signoff run --only design``.
     - passes
   * - DR-9
     - minor
     - Counting from the first to the last strobe gives 1,023 for a full page, so a page with one lost
       cycle would give 1,024 and pass.
     - ``page_cycles`` is the last strobe's edge minus the first's, plus one.
     - Bench ``workload`` and the locked goal on ``bench_max_page_cycles``. The fault
       ``tests/faults/page_gap.patch`` adds a one-cycle gap and must fail the goal.
     - passes, and the fault is caught (``faults`` in runs p2 and p5)
   * - DR-10
     - minor
     - The compare-in-capture fallback was given about 500 ps, where setup, early derate, port-register
       skew and the input buffer leave about 430 ps.
     - The plan states 430 ps.
     - Placed timing of the page-buffer inputs at SS, if the fallback is used. It is not used: the
       compare stays in its own cycle.
     - not needed
   * - DR-11
     - minor
     - Behind its synchronizer the core runs two or three edges after ``core_rst_n`` falls and can raise
       ``arr_req`` after the reset was asserted.
     - A core reset takes effect from the third edge, and the minimum length counts running clocks.
     - Bench ``resets``: ``arr_`` and ``pbN_`` outputs checked from that edge at the minimum length,
       alone and with the APB reset.
     - passes
   * - DR-12
     - minor
     - An offset on a register that feeds itself changes no slack, so loop-register offsets cannot
       rescue the allocate stage.
     - The allocate stage closes without offsets. Offsets only move slack within a loop.
     - Placed timing of the allocate endpoints at SS, and the skew-schedule script on the extracted tree.
     - passes: +273.4 ps at SS on the released layout, with no loop-register offset (run p5)
   * - DR-13
     - minor
     - IR drop cannot be judged without the die grid's feed points.
     - The analysis feeds the grid only at M8 die-grid straps, one VDD and one VSS every 20 um, landing on
       the M7 straps.
     - Sign-off ``ir`` with those ``power.sources`` (``signoff/power_sources.toml``).
     - passes, 1.89% on VDD and 1.81% on VSS (run p5)
   * - DR-14
     - serious
     - The page-buffer port has no start signal. A core reset after 500 strobes of a page returns the
       lane's beat counter to 0 but not the page buffer's pointer, so every later column is counted and
       repaired 500 beats off, with no error.
     - The interface specification makes it a die requirement that the page buffer returns its pointer to
       0 while ``core_rst_n`` is low and after 1,024 strobes, and every stream is exactly 1,024 strobes.
     - Bench ``reset_traffic``: a core reset after 500 strobes, then a clear and a restart. The bench's
       page buffer keeps exactly the stated rule and the map must equal the model's.
     - passes
   * - DR-15
     - serious
     - A core reset drops ``arr_req`` while an erase runs. If the controller still acknowledges the old
       erase, that acknowledge completes the next read, and the lanes stream an unloaded page buffer.
     - The interface specification makes it a die requirement that a request withdrawn before its
       acknowledge is never acknowledged.
     - Bench ``reset_traffic``: a core reset during a long erase, then a read, with the bench's controller
       keeping the rule.
     - passes
   * - DR-16
     - serious
     - An APB reset during a map read that waits behind map writes drops the request, and the core later
       acknowledges the old read while the bridge's next request is high, so a write completes without
       being performed.
     - ``core_regs`` watches the request while an access waits and cancels it if the request falls first.
     - Bench ``reset_traffic`` (APB reset during a map read behind a map clear, then a control write that
       must take effect) and ``reset_sweep``. Bench ``reset_cycles_rw`` and ``reset_cycles_start_map``:
       each reset alone and both together at 40 ns, falling in each ``core_clk`` cycle of a microcode
       write and read, a register read, a START and a map read and of the handshake's return after it,
       each followed by a core-side access, in runs from a random start state.
     - passes on RTL, and in sign-off ``gatesim`` on both netlists (runs p18 and p19)
   * - DR-17
     - serious
     - With shift defined but no capture cycle, capture on ``scan_clk`` would time paths between the
       trees that functional timing never checks, and switching the clock muxes with ``core_clk`` running
       can cut a pulse short.
     - The interface specification requires capture on the functional clocks, with all clocks held low
       while ``scan_mode`` and ``scan_en`` change.
     - ``make scan-shift``: after the chains are loaded, all clocks are held low while ``scan_en`` and
       ``scan_mode`` fall, one ``core_clk`` pulse is applied, and the chains are shifted out. The core
       reset synchronizer must have captured, and no APB-tree flip-flop may change.
     - passes on the placed and post-tree netlists; the final netlist is run by ``make signoff``

ECO 1
-----

The change of release 1.1 (FLAGS[3] FULL_DOMAIN and branch condition 5) was reviewed on its own, from the
requirements, *Scarban-BIST interface*, *Scarban-BIST plan* and the RTL and model patch, by working the
cases through: a branch in the cycle of the grant that fills a domain, four grants in one cycle into a
domain with 5 to 7 used, a map clear in mid-test, PMASK changed just before the branch, a core reset, 16
domains and the order of APB reads. No serious fault was found. The minor ones follow.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 22 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - DR-18
     - minor
     - The first text said that a read never returns FULL_DOMAIN = 1 with all pools below S. FLAGS and
       POOL are separate reads, and across two reads both orders are legal, so a test written from it
       would fail on correct RTL.
     - The interface states the rule that can be tested: once FLAGS[N] has read FULL_DOMAIN = 1, a later
       POOL[N][d] read returns S for some d, unless a map clear or a core reset came between.
     - Bench ``full_branch+full_reads+full_reset``: 64 pairs of FLAGS and POOL reads around filling
       grants and across map clears.
     - passes
   * - DR-19
     - minor
     - The edge on which FULL_DOMAIN falls at a map clear was not given. The RTL clears the pools at edge
       m+2 of the CLR, and the model in cycle m.
     - The interface gives edge m+2. No branch can tell, since CLR holds the sequencer until m+66 at
       least, and APB reads are order-free.
     - Bench ``full_branch+full_reads+full_reset``: BR 5 and FLAGS and POOL reads after a map clear of
       one lane and of two, and reads aimed at edge m+2. No branch can observe the edge itself.
     - passes
   * - DR-20
     - minor
     - The model shows FULL_DOMAIN to APB reads from the sample edge s of the filling beat, two edges
       before the RTL, as it does for POOL and USED. An exact read check would be two edges off.
     - Kept. Reads are compared against the values the model held during the access, and the branch uses
       the model's cycle-exact ``full_domain``.
     - Bench ``full_branch+full_reads+full_reset``: FLAGS reads swept over the filling edge. Every FLAGS[3]
       and POOL read in a test is held to the model's pools two cycles earlier.
     - passes
   * - DR-21
     - minor
     - The plan argued that the new path is not the next PC's critical input, and left out that the
       microcode SRAM is clocked about 60 ps early, which the path from a pool register loses.
     - The plan compares the path with condition 3, which has the same ends and deeper logic, and the
       ECO record gives the slack from the pool registers to the SRAM's address pins.
     - ``make eco1-report``: paths through the ECO's cells on its SPEF (*Scarban-BIST ECO 1*, Timing).
     - +306.0 ps at SS in run p11
   * - DR-22
     - minor
     - Microcode of release 1.0 that used BR 5 negated as "always" changes meaning in release 1.1, and no
       register tells the releases apart.
     - The interface forbids conditions 5 to 7 as "never" or "always". No register is added.
     - Bench ``full_branch+full_reads+full_reset``: BR 5 and negated BR 5 on both sides of the filling
       edge, and BR 6 and BR 7.
     - passes
   * - DR-23
     - minor
     - The first patch changed RTL and model only, so nothing in the bench expected BR 5 taken or
       FLAGS[3] = 1, and mutants of the new logic would survive.
     - The bench's new test joined eco/eco1.patch.
     - Sign-off ``mutants`` and ``faults`` on release 1.1. The draw of 30 and 20 took no mutant in the
       new logic, so ten mutants of it (plane 0 only, PMASK ignored, the flag a cycle early or late, a
       domain left out, FLAGS[3] from another lane and others) were run by hand in scratch copies, and
       the bench failed on each. Those runs are not part of the build. The fault ``cond5_one_plane``
       fails the bench in sign-off and in ``make bench-d16-fault``.
     - 28 of 30 and 18 of 20 in run p11
   * - DR-24
     - serious
     - The first ECO 2 script tied only the spare inputs whose pins are signals, and the flip-flops' CLK
       is a clock pin, so every spare flop had its clock open. A floating clock input can sit near mid-rail
       and draw crowbar current, and a netlist written from the same database would pass LVS.
     - Every input of a spare, CLK included, is tied to its cluster's TIELO. ``flow/eco2.tcl`` stops if an
       input of a new cell is unconnected or a spare input is on another net than its own cluster's TIELO.
     - The script's own stop, run before the route of every ECO 2 run.
     - passes in runs p13 to p16
   * - DR-25
     - medium
     - A spare flip-flop with its clock tied is an unclocked register pin in the timer's check_setup and
       a register of no domain in the crossing check, and a blanket waiver would hide a real register that
       loses its clock in a later change.
     - The spares stay unclocked. Any exception that sign-off needs for them names the spare cells alone,
       with its reason. Only ``frozen`` needed one, for its clock-tree item, which counts every added
       flip-flop.
     - Sign-off ``constrained``, ``crossings`` and ``frozen`` of ``scarban_bist-eco2``, and of
       ``scarban_bist-eco3`` on release 1.3's layout, which keeps the spares.
     - pass in runs p14 and p16, ``constrained`` and ``crossings`` with no entry for the spares
   * - DR-26
     - medium
     - The plan's spare-cell section first gave a 7 by 5 grid of 29 clusters while the script builds 8
       by 6, and with rows 17.64 um apart a copy without one cluster in open logic can still pass the
       reach check, so its fault proved little.
     - The plan derives the 8 by 6 grid and its 36 clusters. The damaged copy removes the cluster that
       serves the worst register, and a cluster counts as whole by the kind and number of its cells.
     - ``make spare-reach`` and ``make spare-reach-fault``.
     - worst register 14.86 um in run p16, and 48 over 20 um on the copy without its cluster
   * - DR-27
     - minor
     - ``flow/rev_ties.v`` keeps the REV tie pairs in synthesis, but a floorplan built from that netlist
       would run the stock ``repair_tie_fanout``, which replaces each tie next to its load and leaves the
       other-value tie anywhere, so a metal-only flip would need a long wire.
     - The layout of release 1.2 comes from ``flow/eco2.tcl``, which places each pair itself, and the
       synthesis serves the equivalence check alone (*Scarban-BIST ECO 2*, REV logic).
     - ``make rev-ties`` reads REV back from the layout's tie cells and checks that each bit's other tie
       is beside it, and ``make rev-ties-fault`` must fail with one moved away.
     - 0x0103 with 16 abutting pairs in run p16, and the damaged copy fails

One finding of the first review was not taken. It held that sign-off reads only a ``FIGURE cycles`` line,
so the goals on ``page_cycles`` and ``map_latency`` could not be judged. The bench check records every
``FIGURE NAME`` line as ``bench_NAME`` with its minimum and maximum over the runs, so the goals stand.

The result latency for 4, 8 and 16 domains, the count SRAM's one-port schedule, the four-phase handshake
under a 40 ns reset in every phase, the macro areas, the south-edge pin pitch and the hold-buffer estimate
(about 3.4% of cell area) were worked through and held.

For release 1.2, REV reads during a core reset, during an APB reset and in the first cycles after either,
writes to REV with each PSTRB, PSEL without PENABLE, back-to-back transfers and the equivalence of the
ECO's select with the RTL were worked through and held. The bench run ``apb_errors+revision`` covers the
reads and writes, and sign-off ``equiv`` the select.

Release 1.3's change (ECO 3) mends a bug and leaves the architecture as it was, so it had no review of its
own. Its tests are the bench run ``apb_errors+revision+apb_reset_status`` (an APB reset of minimum length
in mid-test and after a failing STOP, with the status pins checked at every ``apb_clk`` edge) and the
four-state check with the synchronizers unreset, and ``make rev-ties`` reads its REV value from the layout.
