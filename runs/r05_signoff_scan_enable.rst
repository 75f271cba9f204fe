Run 05: scan_en repair and port buffers, sign-off timing and layout groups
=========================================================================

Run 04 left two failures apart from IR drop: 21 clock-gate SE pins with up
to 0.40 ns of slew on scan_en, and (seen in the clock report of run 03)
insertion delays of 414 ps. Both had one cause each:

- scan_en is held by case analysis in both modes, so the repair never saw
  its slews. The repair now lifts that case for its own run, in placement,
  after the clock trees and on the global routes.
- The new input-port buffers had also been put on core_clk and phy_clk,
  which added about 45 ps to both trees. Clock inputs are now skipped.

The flow of commit 9452dc3, then ``signoff run signoff/pluvialis_rts.toml
--only timing,layout -j 8`` (46 minutes, most of it in the constraint
checks):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           fail drop/VDD: 16.97 % (at most 3), 119 mV at u_return.g_forward_column[2].u_buffer.u_regfile
                      fail drop/VSS: 16.695 % (at most 3), 117 mV at u_return.g_forward_column[3].u_buffer.u_regfile
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          24 of 24 items passed
   figures: setup_slack_ns=0.034055 hold_slack_ns=0.008902 power_mw=206.41 utilisation 67.4%

.. list-table:: Slack in ps, flow / sign-off
   :header-rows: 1

   * - mode, corner
     - core_clk setup
     - core_clk hold
     - phy_clk setup
     - phy_clk hold
   * - func, SS
     - +19.8 / +34.1
     - +37.0 / +36.6
     - +653.7 / +443.1
     - +47.0 / +47.4
   * - func, TT
     - +252.6 / +105.8
     - +21.6 / +20.7
     - +731.1 / +442.9
     - +26.3 / +25.9
   * - func, FF
     - +317.0 / +130.7
     - +9.4 / +8.9
     - +767.4 / +443.9
     - +12.5 / +12.5
   * - shift (scan_clk), SS / TT / FF
     - +4643.9 / +4644.3 ... +4768.9 / +4768.2
     - +37.0 / +36.6 ... +9.4 / +8.9
     -
     -

The routed clock report passes: core_clk insertion 269.5 to 360.0 ps with
41.9 ps of skew, phy_clk 300.1 to 361.4 ps with 17.7 ps, 92.10% of core_clk
flops behind the regional gates, and at least 364 ps of setup slack on every
gate enable. The scan-shift simulation passes on the final netlist.

The IR drop is the power grid's: the register files draw 181 of the 206 mW
and each rail was fed over six M9 pin shapes. A new grid with straps at 10.8
um on M7 and M9, 5.4 um on M8, every top strap a pin, and wide M5 and new M7
straps over the macros gave 1.80% on VDD and 1.95% on VSS in an analysis set
up like the sign-off's (same layer resistances, the sign-off's per-instance
power, feeds on the M9 pins only), and routed with no DRC marker. It has not
yet been judged by the sign-off's ir and drc checks.
