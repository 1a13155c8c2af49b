p10: release 1.0
================

Run p10 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views`` on a fresh
clone of commit 4f54525 that lies beside the project folder, so ``lock`` was compared. It used eight
threads a flow step (``NUM_CORES``) and four for each session of the hand-off checks. ``make signoff`` ran
from 03:39 to 05:42 (123 min) and ``make views`` to 05:50 (8 min), and both exited 0. Only ``make
picture-final`` was run in the clone afterwards, for the picture.

The flow inputs are those of run p9, and the layout is the same. The netlist has p9's checksum, the
abstract, the timing models and the hand-off SDCs have the checksums of the views written from p7b's
layout before this run, and the layout picture (``runs/final.png``, ``make picture-final``) is the same
byte for byte.

Sign-off
--------

The sign-off run was under the release bars, and its report reads ``release: true`` with nothing left
unrun::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 81 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37607 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5730.7 wire_length_um=1.9075e+05 power_mw=41.417 period_ns=1.25 setup_slack_ns=0.2844 hold_slack_ns=0.008158 timed_endpoints=28676 exceptions=17 excepted_endpoints=6818 max_delays_ns=1.25
    SIGNOFF PASS scarban_bist: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The pending list is empty. The figures equal p9's, so ``runs/signoff.csv`` was not written again.

Own checks
----------

The ECO round went as in p9. The incremental route of 1,390 nets stopped on DRT-1231 at
``u_lane1/u_pattern/state_q[94]`` SI after 14 min, and the full route in a session of its own ended with
no marker after 22 min.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 16 of 16 chains shift and capture, 6,619 scan flip-flops, 1 lockup latch
   * - ``four-state``
     - no X or Z control output in 767 samples after reset
   * - ``vt-hold``
     - SLVT 6.93% of instances, hold buffers 4.16% of cell area (3,271)
   * - ``check-floorplan``
     - utilization 55.4%, outline, keep-outs, pins, chains, routing layers M2 to M7
   * - ``clock-report-final``
     - insertion 278.9 ps, skew 36.2 ps, SRAM offsets -49.6 to -67.9 ps at SS
   * - ``clock-report-final-ff``
     - insertion 177.9 ps, skew 29.9 ps, mean 161.0 ps at FF
   * - ``sram-hold``
     - worst SRAM input hold 65.5 ps at SS and 9.8 ps at FF (``u_lane2/u_count``)
   * - ``eco-report``
     - setup +276.6 ps at SS, hold +8.2 ps (func) and +5.7 ps (shift) at FF, no router marker
   * - ``hold-report``, ``scan-flop-proof``
     - passed
   * - ``handoff-sdc-check``
     - every port group within 1 ps of the project's SDC at SS and FF in both modes, largest 0.89 ps
   * - ``model-compare``
     - 60 rows at SS, TT and FF, 0 failed, every difference within its listed allowance
   * - ``pin-map``
     - 1,197 signal pins in 46 rows, the same page as the one committed from p7b's abstract

Each damaged copy failed as it must: a chain that skips a flop, a reset that never leaves X, the SLVT
and hold-buffer copies, the microcode SRAM's clock pin on the root (-166.1 ps), a hand-off SDC with one
budget 5 ps late, one that sources a file and one with a port the design lacks, a model with one arc
100 ps late (only its row failed), and five damaged abstracts for the pin map.

The FF clock report is new, and no make target damages its input. It was seen to fail by hand once, on
a copy of p7b's layout with the microcode SRAM's clock pin cut (``FAIL  8 SRAM clock pins clocked, 9
expected``), and it stops on a corner other than SS or FF.

Hand-off SDCs
-------------

The generator picked one reference register for each clock with SS, TT and FF loaded together:
``u_lane2/u_alloc/entry_block[120]$_DFFE_PP_/CLK`` for ``core_clk``,
``u_apb/u_ack_sync/stage1$_SDFF_PP0_/CLK`` for ``apb_clk`` and
``u_lane2/u_compare/read_data[24]$_DFFE_PP_/CLK`` for ``scan_clk``. The check timed the project's SDC
in openroad on the database and the hand-off SDC in plain OpenSTA on the views and the kit's libraries,
one mode and corner a session. The functional rows at SS, in ps::

    result mode  corner group           setup  hand-off   diff      hold  hand-off   diff
    PASS   func  SS     page_in        284.40    283.89  -0.51     43.39     42.97  -0.42
    PASS   func  SS     page_out       401.32    401.83  +0.51     82.90     83.33  +0.42
    PASS   func  SS     command_in     517.06    516.55  -0.51     36.43     36.01  -0.42
    PASS   func  SS     command_out    486.40    486.92  +0.51    127.81    128.23  +0.42
    PASS   func  SS     apb_in        4627.49   4628.06  +0.56     34.80     34.40  -0.40
    PASS   func  SS     apb_out       4999.12   4998.56  -0.56    144.25    144.65  +0.40
    PASS   func  SS     status        5001.57   5001.01  -0.56    148.20    148.60  +0.40
    PASS   func  SS     scan_in       1059.53   1059.53  +0.00         -         -      -
    PASS   func  SS     scan_out      1037.60   1037.60  +0.00         -         -      -
    PASS   func  SS     resets        1203.88   1203.88  +0.00         -         -      -

The largest difference over both modes at SS and FF is 0.89 ps, on the APB groups at FF. The two SDCs
differ only in the reference register, so that is the gap in clock arrival at FF between the register
picked for all three corners and the one picked at FF alone. The margin to the 1 ps bar is thin, and a
new layout may need an SDC for each corner.

Timing models
-------------

Every model gives more slack than the netlist and SPEF at every port group. The largest differences,
at SS, are 49.5 ps on page-buffer output hold, 46.3 ps on command output hold, 30.4 ps on APB input
setup and 20.4 ps on page-buffer input setup. ``write_timing_model`` sets the derates aside when it times
the input checks, and each output has one clock-to-output arc, taken from the latest arrival. The
allowances in ``scripts/model_compare.tcl`` are the measured differences of this layout plus 3 ps, and
*Scarban-BIST integration notes* (Hand-off views) tell the die team what to allow.

Checksums
---------

SHA-256 of the hand-off set, from ``build/flow/views/SHA256SUMS``. The GDS and the SPEF carry the time
they were written, so their sums change with every run.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - ``scarban_bist.gds``
     - ``95873ddc7f416ee919913f9e93c75d58c626948f02fb065f1d13d52d3e8bdffc``
   * - ``scarban_bist.lef``
     - ``d4f64d81b95ce4454fc5f53afe97d9688c4968af408cf4a861564e070fb14f1d``
   * - ``scarban_bist.v``
     - ``31463c8e6c4f15d16773e109a01fc03a0ede44b11b27e18c701f50d578f9b5b9``
   * - ``scarban_bist.spef``
     - ``f3185798c4f4d3a973f94a73ad53bce1ceb74a42817861ff819a7057f623576c``
   * - ``scarban_bist_slow.lib``
     - ``ce65f2ab4a4ca7f485635f681eb8d2bed68181dcbf92c19174bf29c769c005c0``
   * - ``scarban_bist_typical.lib``
     - ``88765cacf4a43277dd35fa179c48dfa565e8bcfab3357d48a0ccb7bceb1ff31b``
   * - ``scarban_bist_fast.lib``
     - ``ab82b21997133d4e2a9b615090ffc42bc7f43a39a31e6e74dfd42bd3129242b5``
   * - ``scarban_bist_func.sdc``
     - ``27a5153e325f294437262d7ad6824169b20ad80dbb73af0440a400f72e98c43d``
   * - ``scarban_bist_shift.sdc``
     - ``37ae5fba209b17f4d14a898d0b7d5e3254c173313712e2b4a0c5368d913cc9de``
   * - ``scarban_bist_scan_chains.rpt``
     - ``44a16155dd0185d0fe84465d1c08e4d17fcc5daf5caa2ee8de9a784a6f0681a4``

What was not done
-----------------

The hand-off SDCs were read only in OpenSTA. The ECO round's incremental route did not hold, so the
released layout is a full route. The four surviving mutants stand as listed in the README.
