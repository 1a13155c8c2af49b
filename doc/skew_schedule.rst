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
     - -57.1
     - 70.5 / 12.0
   * - ``u_lane1/u_count/u_macro/clk``
     - as above
     - -60
     - -56.6
     - 67.0 / 8.9
   * - ``u_lane2/u_count/u_macro/clk``
     - as above
     - -60
     - -58.0
     - 61.7 / 7.4
   * - ``u_lane3/u_count/u_macro/clk``
     - as above
     - -60
     - -63.0
     - 81.2 / 19.4
   * - ``u_lane0/u_map/u_macro/clk``
     - map SRAM input hold, APB read path
     - -60
     - -55.7
     - 107.0 / 29.2
   * - ``u_lane1/u_map/u_macro/clk``
     - as above
     - -60
     - -55.4
     - 92.1 / 22.1
   * - ``u_lane2/u_map/u_macro/clk``
     - as above
     - -60
     - -52.1
     - 81.5 / 17.1
   * - ``u_lane3/u_map/u_macro/clk``
     - as above
     - -60
     - -59.4
     - 120.5 / 36.2
   * - ``u_ucode/u_macro/clk``
     - microcode SRAM input hold, instruction fetch path
     - -60
     - -57.2
     - 65.6 / 12.5

The measured offsets are from ``flow/clock_report.tcl`` on the routed database of run p2
(``6_final.odb``) with the flow's extracted parasitics at SS. In that tree the register insertion is
273.3 ps (limit 350) and the register skew 33.7 ps (limit 80). The hold slacks are the worst over each
macro's input pins, from ``scripts/sram_hold.tcl``, one OpenSTA session per corner on the same database and parasitics, with the
func constraints. The SRAMs have only a typical timing view, so the slacks at their pins are estimates.
