Run 19: what the sign-off's clock skew figure spans
===================================================

The sign-off's ``clock_skew_ns`` read 65.9 ps for release 2.0 and 69.2 ps for
release 1.1, above the 60 ps target, while our clock report read 37.2 ps and
40.0 ps. We rebuilt both layouts from commit ``a8ad105`` in a new build folder
(final DEF hashes 19548ff1... and 6302da23..., as recorded) and ran the clocks
check alone on each, each with its own output folder, 4 processors each:

.. code-block:: text

   signoff run signoff/pluvialis_rts_g1250.toml --only clocks -j 4 -v --out build/skew_g1250
   PASS  clocks       13 of 13 items passed, 1334 s
   clock_latency_ns 0.27675  clock_skew_ns 0.065923  port_skew_ns 0.040449

   signoff run signoff/pluvialis_rts_eco.toml --only clocks -j 4 -v --out build/skew_r11
   PASS  clocks       13 of 13 items passed, 1266 s
   clock_latency_ns 0.28458  clock_skew_ns 0.069183  port_skew_ns 0.043745

The timing folder of each run lists the arrival of every register clock pin,
by mode, corner and clock. The spread of those arrivals (maximum less minimum)
gives the figure exactly in shift at SS, and nowhere else:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - release 2.0 (ps)
     - release 1.1 (ps)
   * - func SS core_clk (16,714 pins)
     - 36.7
     - 42.0
   * - func SS phy_clk (1,718)
     - 18.8
     - 10.3
   * - func FF, TT core_clk
     - 27.8, 30.4
     - 29.9, 33.6
   * - shift SS scan_clk (18,432)
     - **65.9**
     - **69.2**
   * - shift TT, FF scan_clk
     - 53.8, 47.8
     - 56.9, 52.5

The earliest pins in shift are the ``phy_clk`` tree's (``u_phy_seq.write_buffer``,
234.5 ps in release 2.0, 240.8 ps in release 1.1) and the latest the ``core_clk``
tree's (``u_bank_group0.u_bank_queue0``, 300.4 ps; ``u_return.forwarded``,
310.0 ps). By unit the ``u_phy_seq`` pins average 238 ps and every ``core_clk``
unit 276 to 287 ps. In scan shift both trees take ``scan_clk`` from one pin
through the clock muxes, and the ``phy_clk`` root delay of the tree stage was
sized from the func arrivals, each tree timed from its own pin, so it left the
``phy_clk`` tree about 45 ps early in shift. The figure is therefore neither
core_clk with OCV, which the plan thought likeliest, nor derated: the sign-off
reads one arrival per pin.

Our extended clock report on the same layouts (``make clock-report``, commit
``a237c5a``):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - measure
     - release 1.0 and 1.1 (ps)
     - release 2.0 (ps)
   * - core_clk, func
     - insertion; nominal spread; OCV spread
     - 321.2; 39.1; 71.7
     - 313.1; 37.4; 64.0
   * - phy_clk, func
     - insertion; nominal spread; OCV spread
     - 296.1; 11.3; 29.2
     - 291.0; 12.6; 27.9
   * - scan_clk, shift
     - insertion; nominal spread; OCV spread
     - 333.4; 71.4; 103.5
     - 322.9; 68.0; 98.3
   * - scan_clk, shift
     - mean arrival, core_clk tree less phy_clk tree
     - 50.5
     - 45.2

All three releases miss the 60 ps skew target in shift by both measures and in
func with OCV. Their layouts are frozen, so the misses are listed in
signoff/pending and the report passes them as OPEN. Release 2.1 sizes the
``phy_clk`` root delay from the ``scan_clk`` pin in shift.

Not run: the other sign-off checks on these layouts (runs 15 and 17 hold them).
