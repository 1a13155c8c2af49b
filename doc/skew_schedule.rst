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
     - hold slack SS / FF (ps)
   * - ``u_laneN/u_count/u_macro/clk`` (N = 0 to 3)
     - count SRAM input hold, read path into allocate
     - -60
     - -59.0, -57.4, -63.2, -62.2
     - not yet measured
   * - ``u_laneN/u_map/u_macro/clk`` (N = 0 to 3)
     - map SRAM input hold, APB read path
     - -60
     - -56.9, -59.2, -59.0, -56.3
     - not yet measured
   * - ``u_ucode/u_macro/clk``
     - microcode SRAM input hold, instruction fetch path
     - -60
     - -61.1
     - not yet measured

The measured offsets are from the clock report of the tree in run p2 (``4_cts.odb``), with placement
parasitics. In that run the register insertion was 291.6 ps and the register skew 31.6 ps. The figures
in the extracted tree replace these once the routed design has been extracted.
