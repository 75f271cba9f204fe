Run 07: clock trees in SLVT, first whole sign-off on the depth-14 layout
========================================================================

Run 06 left phy_clk with 376.9 ps of insertion delay against 380 ps. The
tree was built in LVT buffers, and the phy_clk root had one buffer more than
it needed to meet the core_clk mean at the port registers. Commit 0a5d36e
swaps every clock-carrying cell (tree buffers, clock gates, clock muxes) to
its SLVT twin once the tree is built, and removes the root buffer of phy_clk
that overshot. The SLVT cells are on the tree only, so the share stays far
below its 35% limit.

.. list-table:: Routed clock report (``make route-clock-report``)
   :header-rows: 1

   * - figure
     - run 06 (c87edd6, LVT tree)
     - run 07 (a557e31, SLVT tree)
   * - core_clk insertion, max
     - 365.5 ps
     - 321.2 ps
   * - core_clk skew
     - 43.7 ps
     - 40.0 ps
   * - phy_clk insertion, max
     - 376.9 ps
     - 296.1 ps
   * - phy_clk skew
     - 20.7 ps
     - 13.1 ps
   * - core_clk flops behind regional gates
     - 92.1%
     - 92.10% (15,391 of 16,712)
   * - SLVT share of cells
     - 0%
     - 3.19% (2,806 of 87,954)
   * - flow slack, func SS setup / FF hold
     - +36.5 / +9.1 ps
     - +23.3 / +9.4 ps

The flow took 380 s from synthesis to the views at 8 threads, on a clean
clone of commit a557e31. Then ``signoff run signoff/pluvialis_rts.toml -j 8
--record`` ran whole (48 minutes):

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/parameters: 1 overrides of the design's parameters: tb/pluvialis_rts_tb.sv:52 pluvialis_rts #
   PASS  lvs          7 of 7 items passed, 433 s
   ERROR power        0 of 1 items passed
           error run: the bench does not build: %Error-PINNOTFOUND: tb/pluvialis_rts_tb.sv:52:20: Parameter not found: 'BANK_QUEUE_DEPTH'
   ERROR ir           0 of 1 items passed
   ERROR gatesim      0 of 2 items passed
   ERROR mutants      0 of 1 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
           note: not proved here, and so in need of the project's proof or assertion: ...
                 constraints/pluvialis_rts.shift.sdc:63, ...:64, ...:65
   SIGNOFF FAIL pluvialis_rts (not signed off): 23 passed; failed: design, mutants, gatesim, power, ir

Every layout and timing check passed: setup +33.3 ps (func SS, ``u_return``
merge data to ``cl_rsp_status``), hold +7.1 ps (func FF, ``phy_rdata[72]``
to ``u_phy_seq.rdata_q[72]``), clock slew 27.2 ps against 60, port-register
skew 14.8 ps against 42.6 on core_clk.

The five failures had one cause. Commit e40ce8d had given the testbench a
``BANK_QUEUE_DEPTH`` parameter and passed it to the block, to measure the
issue rate at other depths. The synthesized and routed netlists have no
parameters, so every build of the testbench on a netlist (gate simulation,
the activity for power and IR drop) stopped, and the mutant and design
checks refuse any override. Commit b9f28f9 takes the override out of the
testbench. ``make issue-rates`` now builds a copy of the testbench in
``build/`` with the depth written into the dut's instance.

The exceptions note asked for the project's own proof of the three hold
cuts of the shift mode. Commit 95ddb55 adds ``make shift-exceptions``
(38 endpoints, see the specification, section Scan).
