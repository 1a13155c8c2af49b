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
     - -57.9
     - 70.0 / 10.4
   * - ``u_lane1/u_count/u_macro/clk``
     - as above
     - -60
     - -56.6
     - 69.2 / 10.0
   * - ``u_lane2/u_count/u_macro/clk``
     - as above
     - -60
     - -53.6
     - 69.6 / 9.8
   * - ``u_lane3/u_count/u_macro/clk``
     - as above
     - -60
     - -67.9
     - 81.8 / 20.2
   * - ``u_lane0/u_map/u_macro/clk``
     - map SRAM input hold, APB read path
     - -60
     - -55.6
     - 102.8 / 28.0
   * - ``u_lane1/u_map/u_macro/clk``
     - as above
     - -60
     - -58.0
     - 84.5 / 17.1
   * - ``u_lane2/u_map/u_macro/clk``
     - as above
     - -60
     - -59.0
     - 93.4 / 24.0
   * - ``u_lane3/u_map/u_macro/clk``
     - as above
     - -60
     - -58.7
     - 113.4 / 32.8
   * - ``u_ucode/u_macro/clk``
     - microcode SRAM input hold, instruction fetch path
     - -60
     - -49.6
     - 65.5 / 10.5

The measured offsets are from ``flow/clock_report.tcl`` on the layout of run p10, release 1.0 (``7_eco.odb``, after
the ECO round) with the flow's extracted parasitics at SS (``make
clock-report-final``). In that tree the register insertion is 278.9 ps (limit 350) and the register skew
36.2 ps (limit 80), over 6,515 register clock pins with a mean arrival of 260.0 ps. The hold slacks are the worst over each macro's
input pins, from ``scripts/sram_hold.tcl`` (``make sram-hold``), one OpenSTA session per corner on the
same database and parasitics, with the func constraints. The SRAMs have only a typical timing view, so
the slacks at their pins are estimates.
