Scarban-BIST ECO 3
==================

Release 1.3 keeps ``sts_busy``, ``sts_done``, ``sts_fail`` and STATUS.CORE_RESET following the core
through an APB reset alone (*Scarban-BIST interface*, Reset, clocks and modes, and Register map), and
sets REV to 0x0103. It is a change of the metal layers of release 1.2's routed layout: no cell is added,
removed, moved or resized. The RTL, model and bench change is ``eco/eco3.patch``, applied after
``eco/eco1.patch`` and ``eco/eco2.patch`` to a copy of release 1.0's sources. ``flow/eco3.tcl`` makes the
change on ``9_eco2`` as a flow stage after ECO 2, and ``flow/eco3_route.tcl`` routes it.

RTL
---

The bridge's two-stage synchronizers of the core's BUSY, DONE and FAIL, and of the core's reset level
(STATUS.CORE_RESET), take no APB reset. They carry core state, which only the core reset clears, and
without a reset each fills with the core's value at the second ``apb_clk`` edge, well inside the 40 ns
minimum reset at power-up. The acknowledge and stop-toggle synchronizers keep the APB reset: the
handshake and the IRQ edge detector restart with the bridge, and the bridge accepts no transfer and
raises no IRQ until they have refilled (the ``settle`` register), so the timing after an APB reset is
release 1.2's.

The bench run ``apb_errors+revision+apb_reset_status`` applies a 40 ns APB reset 200 core cycles into a
3,000-cycle loop and another after its STOP with fail, and checks the three pins at every ``apb_clk`` edge
against the model. The sign-off bench allows 12 runs, so the test joins an existing run. The sign-off
``faults`` check applies ``eco/faults/status_sync_reset.patch``, which puts the four synchronizers back on
the APB reset, and ``eco/faults/rev_0102.patch``, and the bench must fail on each.

The patch's bench also holds tests of release 1.0's reset behaviour, which no ECO changed:

- In run ``resets+reset_traffic`` a core reset lands while a map read waits in the core behind a map
  clear, and the next map reads must complete.
- Tests ``reset_cycles_rw`` (in run ``stalls+reset_cycles_rw``) and ``reset_cycles_start_map`` (in run
  ``reset_sweep+reset_cycles_start_map``) apply each reset alone and both together at 40 ns, falling in
  each ``core_clk`` cycle from one ``apb_clk`` period before a core-side transfer to three periods after
  it ends, so that the reset takes effect in every ``core_clk`` cycle of the transfer and of the
  handshake's return to low. The transfers are a microcode write and read, a read of ADDR, a START and a
  read of a granted map entry of lane 1, with the sequencer stopped. The transfer must complete with the
  right data (a read of ADDR may also give its reset value 0 when a core reset came), end with PSLVERR
  (only with a core reset) or be abandoned by the requester (only with an APB reset). After
  each point a core-side access must complete, UCODE[0] must be unchanged, the sequencer must be stopped
  after a core reset, and a map read is followed by a read of the same entry.
- Every run except ``workload`` starts from a random state (``+verilator+rand+reset+2``, with a seed of
  its own), so a register that its reset no longer clears does not start at its reset value. The
  ``workload`` run starts from zeros, because its trace gives the power figure that the record holds.

The ``faults`` check applies three edits of ``rtl/core_regs.v``, each taking one register out of the
core reset, and the bench must fail on each: ``eco/faults/map_request_unreset.patch`` (the map read
requests), ``eco/faults/access_state_unreset.patch`` (the access sequence's state) and
``eco/faults/start_pulse_unreset.patch`` (the start pulse to the sequencer).

Layout edits
------------

Synthesis gave each synchronizer stage's synchronous reset as an AND2 ahead of its D pin, with one input
on the APB domain's reset level. ``flow/eco3.tcl`` finds that input by constant propagation: with the
APB reset released it is the gate's only constant input, and the script stops unless the gate's output
is 0 during an APB reset and that input is 1 out of it. The input moves to the TIEHI of the nearest
spare cluster, whose output was open, so the gate passes its data. The script then checks by constant
propagation that no stage's D is constant during an APB reset.

REV bit 0 goes from 0 to 1. Its AO22's A2 input moves from the TIELO ``eco2_rev0_tie`` to the TIEHI
``eco2_rev0_other`` that abuts it, and the TIELO is left driving no net. ``make rev-ties`` reads REV from
the tie that drives each AO22 and checks that the other tie of the pair is of the other value, drives
nothing and abuts it.

The nets whose pins changed lose their wires and are routed again, incrementally, in a session of their
own. A route that stops on a pin without access point (DRT-1231) is tried again with that pin's net
routed as well, as in ECO 2.

In runs p15 and p16 the eight gates took the TIEHI of cluster c32, beside the microcode SRAM, at most
6.78 um away, and the three nets were routed with no marker (in 14 and 12 min, to the same DEF). The
router also took up 49 neighbouring nets, 37 of them clock nets, so sign-off counted 53 nets rerouted.
Sign-off read +283.9 ps of setup at SS and +8.2 ps of hold at FF, against release 1.2's +283.8 ps and
+8.2 ps, and the ``core_clk`` insertion and skew at SS moved from 279.9 ps and 36.9 ps to 280.3 ps and
37.4 ps.

Sign-off
--------

``signoff/scarban_bist_eco3.toml`` (``scarban_bist-eco3``) holds the locked limits and three goals of its
own: no cell moved, at most 2 cells added and at most 100 nets rerouted. Sign-off counts a cell as added
when it gains its first signal net, and the edit connects two tie cells that had none, the spare TIEHI
and REV bit 0's other tie. Its ``[frozen]`` table starts from ``9_eco2`` and keeps the ports, the clock
tree, the placement, the pins, their order and the outline, with no exception. The equivalence check compares the layout with a synthesis of the release 1.3 RTL
(``make eco3-synth``). ``make eco3-fillers`` checks that every filler of release 1.2 is still in place,
and must fail on a copy without one.
