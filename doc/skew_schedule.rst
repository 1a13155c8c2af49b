Scarban-BIST skew schedule
==========================

The core_clk tree is balanced for the registers, with insertion at most 350 ps and skew at most 80 ps
at SS. A few clock pins are clocked early on purpose. Each offset below is measured against the mean
register arrival at SS, and must be at most 100 ps and within 15 ps of its schedule.

The nine SRAM clock pins are the whole schedule so far. The macros need 50 ps of hold on every input,
and their inputs come from registers a few cells away, so clocking them 60 ps early turns most of that
hold into setup margin on the paths into them, and gives the read paths out of them the same 60 ps. No
loop register carries an offset: an offset on a register that feeds itself changes nothing, and the
allocate stage closes without one.

.. list-table::
   :header-rows: 1

   * - pins
     - reason
     - scheduled (ps)
     - measured at SS (ps)
     - worst input hold slack SS / FF (ps)
   * - ``u_lane0/u_count/u_macro/clk``
     - count SRAM input hold, read path into allocate
     - -60
     - -58.3
     - 70.0 / 10.9
   * - ``u_lane1/u_count/u_macro/clk``
     - as above
     - -60
     - -53.4
     - 65.9 / 9.3
   * - ``u_lane2/u_count/u_macro/clk``
     - as above
     - -60
     - -54.4
     - 67.9 / 10.1
   * - ``u_lane3/u_count/u_macro/clk``
     - as above
     - -60
     - -66.3
     - 81.7 / 18.2
   * - ``u_lane0/u_map/u_macro/clk``
     - map SRAM input hold, APB read path
     - -60
     - -65.0
     - 115.7 / 35.1
   * - ``u_lane1/u_map/u_macro/clk``
     - as above
     - -60
     - -54.9
     - 82.7 / 17.5
   * - ``u_lane2/u_map/u_macro/clk``
     - as above
     - -60
     - -56.8
     - 93.3 / 23.6
   * - ``u_lane3/u_map/u_macro/clk``
     - as above
     - -60
     - -61.7
     - 118.7 / 36.3
   * - ``u_ucode/u_macro/clk``
     - microcode SRAM input hold, instruction fetch path
     - -60
     - -53.6
     - 62.3 / 10.7

The measured offsets are from ``flow/clock_report.tcl`` on the released layout of run p5 (``7_eco.odb``,
after the ECO round) with the flow's extracted parasitics at SS (``make clock-report-final``). In that
tree the register insertion is 273.7 ps (limit 350) and the register skew 35.3 ps (limit 80), over 6,515
register clock pins with a mean arrival of 253.3 ps. The hold slacks are the worst over each macro's
input pins, from ``scripts/sram_hold.tcl`` (``make sram-hold``), one OpenSTA session per corner on the
same database and parasitics, with the func constraints. The SRAMs have only a typical timing view, so
the slacks at their pins are estimates.
