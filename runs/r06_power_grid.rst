Run 06: power grid for the register files
=========================================

Run 05 failed only the static IR drop: 16.97% on VDD and 16.70% on VSS
against 3%, worst at the forward-buffer register files. The power figures
give the cause: the 24 register files draw 181 of the 206 mW (a 32x46 file
about 7.1 mW, a 128x64 up to 8.9 mW), and each fed the grid through a chain
of weak links.

- 2-cut M4-M5 vias into 0.12 um M5 macro straps at 2.7 um pitch.
- One M6 strap of each net across a 16.8 um macro, at 10.8 um pitch (one
  via array carried 5.3 mA, about 31 mV).
- M7 straps at 21.6 um, so the M6 strap ran several microns to reach one.
- M8 at 27 um and M9 at 43.2 um, which left six M9 pin shapes a rail.

The grid of commit c87edd6 puts M7 and M9 straps at 10.8 um and M8 straps
of 1.2 um at 5.4 um, every M8 and M9 strap a pin (22 M9 pin shapes a rail),
and over the macros 0.504 um M5 straps at 1.35 um (8-cut and 9-cut vias) and
new 0.544 um M7 straps at 2.7 um. The M6 straps over the macro columns keep
their 10.8 um pitch, so the return bus keeps its tracks.

.. list-table:: Static drop (analysis set up like the sign-off's: its layer resistances, its per-instance power plus 2.5 or 1.0 mW per macro, feeds on the M9 pins only)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 05, sign-off ir
     - 16.97%
     - 16.70%
   * - run 05, own analysis
     - 16.97%
     - 16.70%
   * - new grid, own analysis
     - 1.80%
     - 1.95%

The flow of commit c87edd6 at 8 threads: slow setup +36.5 ps on core_clk,
fast hold +9.1 ps, router DRC 0, 68% utilization; the route gate, the early
sign-off, the floorplan check and the equivalence check passed.

Not run on this grid: the sign-off's ir and drc checks (the wide macro
straps and their vias have not been through the DRC deck). 44 M4-M5 via
arrays on the westmost VSS strap of each forward-buffer macro are dropped by
the grid generator (PDN-0195); those macros reach the grid through their
other straps, and the figures above include it.

The routed clock report on this layout passes, but with less margin than
run 05: core_clk insertion 272.7 to 365.5 ps with 43.7 ps of skew, phy_clk
311.3 to 376.9 ps with 20.7 ps, against 380 and 60 ps. The phy_clk tree now
has 3 ps in hand, so the next change that lengthens it must look at its root
delay first. SLVT share is 0% of 89,004 cells.
