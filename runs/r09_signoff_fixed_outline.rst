Run 09: whole sign-off at the frozen outline
============================================

Commit 9f8788f takes the locked outline goal (die area at most 29,750 um2)
and fixes the die in the flow's settings at 242.676 x 122.580 um, the outline
that run 08 derived from the synthesized area. The floorplan check now holds
the die to that size. The pending list is empty. On a clean clone, ``make
signoff SIGNOFF_ARGS=--record`` rebuilt the layout from synthesis to GDS and
views, ran ``signoff run signoff/pluvialis_rts.toml -j 8 --record`` and then
``make route-gate checks check-floorplan check-views check-cases``, in 67
minutes on 8 processors.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 659 s
   PASS  equiv        6 of 6 items passed, 752 s
   PASS  slack        48 of 48 items passed, 798 s
   PASS  bench        17 of 17 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 1672 s
   PASS  power        4 of 4 items passed, 2300 s
   PASS  ir           2 of 2 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 2992 s
   PASS  gatesim      24 of 24 items passed, 3009 s
   PASS  rtl          7 of 7 items passed, 3279 s
   PASS  mutants      2 of 2 items passed, 3302 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=76873 die_area_um2=29747 ... power_mw=208.07 period_ns=0.851 setup_slack_ns=0.033322 hold_slack_ns=0.007081
   SIGNOFF PASS pluvialis_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan printed the same core for both the derivation and the fixed
die (240.516 x 120.420 um, 62.9% at the floorplan), and the final DEF is
byte for byte the one of run 08. Every figure that ``--record`` writes is
unchanged, so runs/signoff.csv did not change.

.. list-table:: Against run 08
   :header-rows: 1

   * - item
     - run 08 (4081999)
     - run 09 (9f8788f)
   * - die
     - 242.676 x 122.580 um, derived from the synthesized area
     - the same, fixed in the settings; goal ``die_area_um2`` 29,747 of
       at most 29,750
   * - pending list
     - ``limits-cells``
     - empty
   * - setup, hold
     - +33.3 ps, +7.1 ps
     - +33.3 ps, +7.1 ps
   * - IR drop VDD, VSS
     - 1.80%, 1.95%
     - 1.80%, 1.95%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (same survivors 1, 11, 98)
   * - whole run
     - 55 minutes (sign-off only)
     - 67 minutes (layout, sign-off and own checks)

The project's checks on the same clone all passed: the routing gate, SLVT
3.19% of 87,954 cells, gated share 92.10%, the clock report (core_clk 238.0
to 321.2 ps, skew 40.0 ps; phy_clk 248.3 to 296.1 ps, skew 13.1 ps), read
issue 8 of 8 cycles, read return 6.130 ns of 8.858, the four-state reset
check, the scan shift, the shift-mode hold cuts (38 endpoints), the floorplan
check with the new outline item, and the views check. All 16 bad inputs of
``make check-cases`` failed as intended, among them the new die of another
size and the two routing-gate cases.

What this run did not cover: the regional gate checks and the hand-off SDC
check came after commit 9f8788f. drc judged 65 of 325 windows, LVS traced
metal to pins only, 15 rtl compare points rest on random cycles, and figures
through the register files are estimates, as in run 08.
