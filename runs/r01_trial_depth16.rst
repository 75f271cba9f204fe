Run 01: first full layout at BANK_QUEUE_DEPTH 16
================================================

The first synthesis of the complete RTL (commit 0b87a33, with the flow
scripts as they stood before commit 633c6b4) went through placement, clock
trees, routing, the ECO stage and GDS on 8 threads.

Synthesis gave 82,384 cells and 19,479 flops, about 5% over the 78,000-cell
estimate. The four bank groups held 42,183 of them at 2,280 flops each, so
each step of depth moves the total by about 2,500 cells. We set the default
depth to 14 (commit 39820a0), which the next synthesis confirmed at 76,897
cells. The Python model and the testbench both keep the issue rate above 95%
at that depth.

Placed and routed figures (ps, SS with 5% OCV unless marked):

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup
     - phy_clk setup
     - hold (SS / FF)
     - other
   * - placement (ideal clocks)
     - +51.4
     - +731.8
     -
     - 65% utilization
   * - after clock trees
     - +33.9
     - +668.7
     - +26.4 / +10.0
     - insertion 276 to 368, skew 41.7 (core_clk)
   * - global route, before repair
     - -113.6 (53 ends)
     - +668.0
     - +21.0 / +1.1
     - overflow 0
   * - routed and extracted
     - +37.8
     - +653.1
     - +34.6 / +9.7
     - router DRC 0, 67% utilization

The global-route dip came from long nets between the bank-group regions and
the scheduler before repair; repair on the global routes recovered it. In
shift mode the ECO stage mended 43 hold misses (worst -76.7 ps) with 42
buffers. Regional units spread wider than the plan's columns (bank group 0
from x = 149 to 231 um), which is why core_clk insertion delay ended only 12
ps under its 380 ps limit.

Not run on this layout: the equivalence check of the final netlist and
IR drop.
