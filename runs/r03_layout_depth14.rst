Run 03: layout at BANK_QUEUE_DEPTH 14
=====================================

The flow of commit 13b3e86 on the RTL of commit 39820a0, from synthesis to
GDS. The CI script repeated it from a clean clone of commit ed6a0dc and gave
the same figures to the picosecond, in 6 minutes of layout (synthesis 28 s,
placement 58 s, clock trees 82 s, routing 104 s, ECO 61 s, finishing 44 s).

Synthesis gave 76,897 cells and 18,428 flops. The floorplan is a 240.5 x
120.4 um core (2:1) at 62.9% utilization, which rose to 68% with the clock
trees, repair and hold buffers (19,558 um2 of cells and macros).

.. list-table:: Routed and extracted timing (ps)
   :header-rows: 1

   * - mode, corner
     - setup core_clk
     - setup phy_clk
     - hold core_clk
     - hold phy_clk
   * - func, slow
     - +32.0
     - +648.8
     - +36.5
     - +47.2
   * - func, typical
     - +241.3
     - +722.8
     - +20.3
     - +23.3
   * - func, fast
     - +318.5
     - +761.3
     - +9.6
     - +9.8
   * - shift (scan_clk), slow / typical / fast
     - +4633.1 / +4720.6 / +4764.8
     -
     - +36.1 / +19.7 / +9.6
     -

Global routing left 270 gcell edges over their adjusted capacity, all with
free tracks, and detailed routing ended with no DRC marker. The ECO stage's
shift round fixed the hold misses left in shift mode before the finishing
stage timed both modes. The route gate passed, the early sign-off gave
SIGNOFF PARTIAL with every item it judges passing, the floorplan check
passed every item (12 chains of 1,534 to 1,535 flops, 4 lockup latches), and
the final netlist was proved equal to the RTL (88 s).

Not run on this layout: the clock report of the routed design (the one in
run 01 was at depth 16) and the whole sign-off.
