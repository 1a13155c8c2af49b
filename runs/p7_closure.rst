p7: closure on the frozen outline
=================================

Run p7 is ``make signoff`` on a fresh clone of commit 446f138, eight threads a flow step, with the
changes of this round: the locked outline goal, command port and ``core_clk`` pins clear of the flush
SRAMs, the shift hold checks from registers to scan-flop D pins dropped, and an incremental ECO round.
The clone lay outside the project folder, so ``lock`` was not compared there. A second clone (commit
1aea54a, which adds only the bench's read checks and documents) was started 34 minutes later and was
stopped in its ECO round once p7 had shown what it would do, since the flow inputs of both are the same.
The ECO round of p7 did not route as planned, and run p7b is the mended round on p7's routed database.

Pins beside flush SRAMs
-----------------------

In p6 the command port lay on the east edge at y 38 to 48 um, level with lane 3's count SRAM, and 28 of
its 34 nets ran 60 to 90 um from buffers beside the sequencer (16 on M6 over the count SRAMs of lanes 2
and 3, 12 round them on M2 and M4). ``core_clk`` entered on M5 at x 84.6 um, above the microcode SRAM,
and ran 48.5 um over it to the clock mux, and ``scan_in[3]`` and ``scan_out[2]`` lay above the same SRAM.
``flow/pins.tcl`` now keeps every stretch of edge level with a flush SRAM free, holds the command port
below lane 3's stack (y 2.16 to 35.72 um) and ``core_clk`` within 4 um east of the microcode SRAM. In p7
the command pins lie at y 32.5 to 35.6 um and ``core_clk`` at x 91.3 um. ``check_floorplan`` passes p7
and fails p6's layout (74 pins) and a copy of the placed DEF with ``core_clk`` moved back to x 82.6 um.

The nets are no shorter. Read from p7's ``6_final.def``, 28 command nets still run 60 to 90 um from their
buffers beside the sequencer, now on M4 and M2 below the foot of the lane SRAMs instead of on M6 over
them, and the 6 input nets run under 10 um to their hold buffers. ``core_clk`` still runs 48 um on M5 to
the clock mux, now beside the microcode SRAM instead of over it. The length follows from the sequencer's
place at the centre of the core, which the pins cannot change.

Hold buffers
------------

``make hold-report`` breaks the hold buffers down by place and by the sign-off setting that needs them,
with every hold buffer's delay taken out. On p6's layout (3,598 buffers) 395 were needed only for shift
hold checks at scan-flop D pins (215 on crossings between the trees, 138 in the core registers, the rest
scattered). In shift every scan flop loads SI, so those checks guard nothing, and the SDCs now drop them
from registers (``make scan-flop-proof`` shows on the cells' Liberty function that D has no effect with SE
high and does with SE low). Sign-off's ``exceptions`` check accepts the exception and asks for that proof.

A further 562 buffers of p6 were needed only because of the flow's 10 ps hold margin on top of the 10 ps
hold uncertainty. We kept the margin. Sign-off read +8.9 ps at FF after the ECO round in p6 and +8.2 ps in
p7, so about 1 to 2 ps of it goes between the flow's extraction and sign-off's, and flat timing at die
level has read hold 4 to 6 ps worse than a block alone. The rest of the buffers are needed in some
setting: 2,035 of p6's on page-buffer inputs, which have a minimum input delay of 0 ps, needed in func at
both corners.

.. list-table:: Hold buffers needed at 0 ps with every hold buffer taken out (``make hold-report``)
   :header-rows: 1

   * - class
     - p6 buffers
     - p6 needed in no setting
     - p7 buffers
     - p7 needed in no setting
   * - scan chain
     - 871
     - 560
     - 870
     - 586
   * - page-buffer inputs
     - 2,035
     - 0
     - 2,055
     - 0
   * - command-port inputs
     - 13
     - 1
     - 4
     - 1
   * - SRAM inputs
     - 62
     - 60
     - 86
     - 76
   * - APB side
     - 261
     - 1
     - 256
     - 1
   * - crossings between the trees
     - 215
     - 0
     - 0
     - 0
   * - core registers and other
     - 141
     - 3
     - 0
     - 0
   * - total
     - 3,598 (4.56%)
     - 625
     - 3,271 (4.16%)
     - 664

The scan-chain and SRAM buffers that no setting needs at 0 ps are needed at +10 ps, the flow's margin
(53 and 0 of them are not, in p7). Clock tree repair inserted 3,015 hold buffers in p7 against 3,353 in
p6.

The ECO round
-------------

The round of p5 and p6 routed all 41,649 signal nets again. It now routes again only the nets that
repair touched, those with a wire on M1 to M3 over or beside a changed cell, those on the pins of
neighbouring cells, and the scan-enable nets. On p6's routed database, three trials gave:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - outcome
   * - touched and neighbouring nets, retries in the same session on DRT-1231
     - 593, then one more a try
     - stopped twice on SE pins, then 991 markers that 64 iterations did not clear
   * - as above, with nets over changed cells and the 141 scan-enable nets, one try
     - 1,156
     - 0 markers in 13 min, ECO target 22 min; setup +269.0 ps at SS, hold +8.7 ps at FF
   * - full route of p6 (for comparison)
     - 41,649
     - 0 markers in about 26 min; hold +9.2 ps at FF

In p7 the first try routed 1,390 nets and stopped after 12 minutes::

    [ERROR DRT-1231] Pin u_lane1/u_pattern\/state_q\[94\]$_DFFE_PP_/SI does not have access point

The script then retried in the same session, as it did at 446f138. The second try stopped on another SI
pin, and the third and fourth, and the full route that followed, all ended with the same 501 markers
(mostly spacing and shorts against VDD, VSS and clock nets) after 78 minutes in all. Every detailed
route after a DRT-1231 in one session has ended so, on two layouts, while each first try in a fresh
session converged. Sign-off's ``routing`` and ``drc`` checks passed p7's layout all the same (its DRC
judges 41 of 204 windows, and it holds nets with a non-default rule to the LEF's spacing), but the router's
own report is not clean, and we do not release on it.

The round now tries the incremental route once. If it stops or ends with markers, ``flow/eco.tcl``
leaves the database it saved before routing, and ``flow/eco_full_route.tcl`` routes every signal net again
in a session of its own. This is our third attempt at an incremental round, and on p7's layout it still
ends in the full route, so the released layout keeps a fresh route, and a metal-only ECO cannot yet be
done incrementally. The SI pins were not among the nets that repair touched.

p7b: the mended round on p7's database
--------------------------------------

``make eco`` ran at commit a46f441 on a copy of p7's ``6_final`` (``build/eco_p7``), eight threads, in
43 minutes. The incremental try routed the same 1,390 nets and stopped after 12 minutes on the same SI
pin. The full route then ran in a session of its own and ended with no marker after 20 minutes::

    eco: incremental route of 1390 nets stopped on a pin without access point after 12 min, every signal net is routed again in a new session
    [INFO DRT-0199]   Number of violations = 0.
    eco: full route, 41610 signal nets routed again in 20 min

The new ``7_eco`` replaced p7's in a copy of p7's work folder (``build/p7b``), and the steps of ``make
signoff`` that follow the ECO round ran there one by one. All passed except ``own-checks-fault``, whose
SLVT damage copy tried to swap the dont_touch APB clock mux and stopped (ODB-0368), as it had in p7.
The damage script now leaves the clock muxes alone, and ``own-checks-fault`` then passed: chain 3 fails
alone on the copy that skips a flop, the reset copy has X on all 767 samples, and the SLVT and hold-buffer
copies read 52.9% and 19.0%.

- ``own-checks``: 16 of 16 chains shift and capture, no X or Z control output after reset, SLVT 6.93%
  of instances, hold buffers 4.16% of cell area (3,271).
- ``check-floorplan``: utilization 55.4%, the 3:2 outline, keep-outs, orientation, pins (with the new
  rule on flush SRAMs), 16 chains of 413 to 414 flops, M2 to M7.
- ``clock-report-final``: insertion 278.9 ps, register skew 36.2 ps, SRAM offsets -49.6 to -67.9 ps
  against -60 +- 15. ``clock-report-fault`` fails at -166.1 ps, as it must.
- ``sram-hold``: worst SRAM input hold 65.5 ps at SS and 9.8 ps at FF (``u_lane2/u_count``).
- ``eco-report``: setup +276.6 ps at SS, hold +8.2 ps (func) and +5.7 ps (shift) at FF with the flow's
  SPEF, no router marker.
- ``hold-report`` and ``scan-flop-proof`` passed.

Sign-off
--------

``signoff run signoff/scarban_bist.toml -D work=p7b --record`` from the project folder, so the lock was
compared::

    PASS  lock         2 of 2 items passed, 0 s
    figures: bench_page_cycles=1024 bench_map_latency=9 synth_cells=37607 die_area_um2=18203 core_area_um2=16803 cell_area_um2=5730.7 wire_length_um=1.9075e+05 power_mw=41.417 period_ns=1.25 setup_slack_ns=0.2844 hold_slack_ns=0.008158 timed_endpoints=28676 exceptions=17 excepted_endpoints=6818 max_delays_ns=1.25
    SIGNOFF PASS scarban_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The outline goal holds (18,203 um2 against at most 18,203). Setup is +284.4 ps at SS (``pb3_rdata[89]``),
hold +8.2 ps at FF in both modes (a scan path in lane 3's count stage), slew at most 246.9 ps at FF, IR
drop 1.89% on VDD and 1.81% on VSS, 41.42 mW at TT. In p7, ``record`` had failed on the new exception
(17 exceptions and 6,818 excepted endpoints against 16 and 248), so ``runs/signoff.csv`` was written
again from p7b. The bench in this run already had the read checks of commit 3090a1f. Sign-off's routing
and timing figures of p7 and p7b are the same, although p7's router report held 501 markers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - p6
     - p7 (ECO with retries)
     - p7b
   * - setup WNS at SS, sign-off
     - +273.4 ps
     - +284.3 ps
     - +284.4 ps
   * - hold WNS at FF, sign-off
     - +8.9 ps
     - +8.2 ps
     - +8.2 ps
   * - hold buffers
     - 3,598 (4.56%)
     - 3,271 (4.16%)
     - 3,271 (4.16%)
   * - standard-cell area
     - 5,755.6 um2
     - 5,730.7 um2
     - 5,730.7 um2
   * - router markers after the ECO round
     - 0
     - 501
     - 0
   * - core_clk insertion and skew, extracted, SS
     - 273.7 and 35.3 ps
     - 278.9 and 36.2 ps
     - 278.9 and 36.2 ps
   * - power at TT
     - 41.39 mW
     - 41.42 mW
     - 41.42 mW

What was not done
-----------------

No ``make signoff`` has yet run in one piece with the mended ECO round. p7b reuses p7's database up to
``6_final``. The flow scripts that build it are unchanged since p7, so the current commit should rebuild
it, but that has not been run. ``make views`` was not run on p7b.
