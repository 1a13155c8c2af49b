p18: sign-off with the transfer reset sweeps, on p17's layout
==============================================================

Run p18 is the check half of ``make signoff SIGNOFF_FLAGS=--release`` on commit 3e310e5: every own check
that the ``signoff`` target runs after the flow (``own-checks-released``, ``eco3-report``,
``eco3-fillers`` and its fault, ``spare-reach`` and its fault, ``rev-ties`` and its fault,
``bench-d16``, ``bench-d16-fault``), then ``signoff run signoff/scarban_bist_eco3.toml --release``. It ran
in a fresh clone of 3e310e5 with an empty home folder, on a copy of run p17's build folder, after ``make
eco3-sources``. It ran from 15:50 to 16:25 (35 min) and exited 0. The layout was not built again: the
netlists, DEF and GDS are run p17's, and 3e310e5 changes no RTL, flow script or constraint after
a60cab1, the commit that p17 built. Run p19 built 3e310e5 from a clean checkout with the same result.

The bench change
----------------

Commit 3e310e5 adds two tests to ``eco/eco3.patch`` and starts every run except ``workload`` from a
random state (``+verilator+rand+reset+2`` with a seed of its own). ``reset_cycles_rw`` (in run
``stalls+reset_cycles_rw``) and ``reset_cycles_start_map`` (in run
``reset_sweep+reset_cycles_start_map``) apply each reset alone and both together at 40 ns to a microcode
write, a microcode read, a read of ADDR, a START and a read of a granted map entry, with the reset
falling in each ``core_clk`` cycle from one ``apb_clk`` period before the transfer to three periods and
two cycles after it ends. On the RTL that is 1,214 points: 79 steps for each of the first four kinds and
87 for the map read (its transfer takes 52 ``core_clk`` cycles, the others 44), three resets each, and a
point without reset per kind. The two runs simulate 231 and 240 us.

Two faults join the sign-off ``faults`` check, each an edit of the core reset branch of
``rtl/core_regs.v``: ``eco/faults/access_state_unreset.patch`` (``state <= IDLE;`` removed) and
``eco/faults/start_pulse_unreset.patch`` (``start <= 1'b0;`` removed).

Before the run, on the RTL:

- With the bench of commit b29b735, a Verilator build of the bench (the options of ``make bench-d16``
  without its define) passed all 12 runs of b29b735's list on each of the two edits. ``signoff run
  --only lock,design,bench,faults`` on a clone of b29b735 with the two faults added failed::

      FAIL  faults       4 of 6 items passed, 96 s
              fail start_pulse_unreset: no item of bench went from pass to fail
              fail access_state_unreset: no item of bench went from pass to fail

- With the bench of 3e310e5, ``signoff run --only lock,design,bench,coverage,mutants,faults`` passed:
  bench 16 of 16, coverage 592 of 594 lines and 302 of 304 branches, mutants 28 of 30 and 18 of 20
  with the same four survivors, faults 6 of 6.
- In that Verilator build with 3e310e5's bench and list, the access-state edit failed runs
  ``reset_sweep+reset_cycles_start_map`` (the ADDR read after a core reset in START_WAIT never
  completed) and ``random,seed=2`` (from its random start). The start-pulse edit failed the same two
  runs (``sts_busy`` high after a core reset at step 23 of the START sweep, and STATUS.BUSY at 1 after
  power-on).
- Five more edits of the same branch (the resets of ``ack``, ``start_addr``, ``ucode_access``,
  ``ucode_write`` and ``map_rd_addr`` removed) passed all 12 runs of 3e310e5's bench. The README gives
  the reasons, read from the code and not proved, why we expect none of them to show at a port.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 243 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scarban_bist-eco3: 31 passed; not applicable: antenna, rebuilt, levels

The ``faults`` items for the two new edits::

    start_pulse_unreset: caught by bench:run/test=reset_sweep+reset_cycles_start_map,verilator+rand+reset+2,verilator+seed+7:
      BENCH FAIL cycle sweep kind 3 resets 1 step 23: sts_busy high after the core reset
    access_state_unreset: caught by bench:run/test=reset_sweep+reset_cycles_start_map,verilator+rand+reset+2,verilator+seed+7:
      BENCH FAIL APB transfer to 010 never completed

``report.json`` reads ``release: true`` with nothing pending. Every figure equals run p17's except
branch coverage, 302 of 304 against 300 of 304: setup +283.9 ps at SS, hold +8.2 ps at FF, 2 cells
added, 0 moved, 53 nets rerouted, 41.418 mW, IR drop 1.89%. The RTL runs took 15.6 s together.
``gatesim`` passed every run on both netlists from three random starts and from all ones; on the final
netlist the two runs with the sweeps took 16 to 34 s each. Sign-off appends its own
``+verilator+rand+reset`` and seed after a run's plusargs, and Verilator takes the last, so these starts
are sign-off's and not the bench list's. Every own check passed, and each damaged copy failed its check.

What failed or went unchecked
-----------------------------

- The layout, the ECO scripts and ``make views`` were not run again in p18; p19 ran ``make signoff``
  from a clean checkout.
- The sweeps run with the sequencer stopped. Resets during a running test come from the fixed points of
  ``resets+reset_traffic`` and from the random points of the ``random`` runs, not from a sweep.
- The bench's clocks keep one phase in each run (``apb_clk`` starts 0.985 ns after ``core_clk`` in the
  sweep runs), and the RTL simulation has no setup window, so a reset edge that meets a synchronizer's
  setup window is not simulated.
- The ``workload`` run starts from zeros.
- The five reset edits above are not caught.
