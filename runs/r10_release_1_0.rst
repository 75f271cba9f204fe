Run 10: release 1.0
===================

Release 1.0 is commit 707fa27. It adds to run 09 the regional gate checks in
a second testbench build, the stand-alone hand-off SDC and its check, the scan
shift models, the routed database and DEF among the views, and two flow
fixes: the ECO rounds and the final timing read the constraints after
extraction, and the final netlist leaves out fill, decap and tap cells. On a
clean clone with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the layout to GDS and views, ran
``signoff run signoff/pluvialis_rts.toml -j 8 --release`` and then ``make
route-gate checks check-floorplan check-views check-cases``, in 83 minutes on
8 processors, and exited 0.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 517 s
   PASS  equiv        6 of 6 items passed, 798 s
   PASS  bench        17 of 17 items passed, 1041 s
   PASS  coverage     3 of 3 items passed, 1042 s
   PASS  slack        48 of 48 items passed, 1062 s
   PASS  power        4 of 4 items passed, 2216 s
   PASS  ir           2 of 2 items passed, 2945 s
   PASS  gatesim      24 of 24 items passed, 3019 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  mutants      2 of 2 items passed, 3322 s
   PASS  rtl          7 of 7 items passed, 3511 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pluvialis_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release may not write the record, so the sign-off compared the run's 21
main figures with runs/signoff.csv of run 09 instead, and all lay within 2%.
The final DEF is byte for byte that of runs 08 and 09, so runs/signoff.csv and
the layout picture stay as they are. A first attempt with ``--release
--record`` stopped at once with "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own", and commit 707fa27
changed ``make signoff`` to pass ``--release`` alone.

.. list-table:: Against run 09
   :header-rows: 1

   * - item
     - run 09 (9f8788f)
     - run 10 (707fa27)
   * - sign-off
     - 28 passed, record not applicable (``--record``)
     - 29 passed with ``--release``, record within 2%
   * - setup, hold (sign-off)
     - +33.3 ps, +7.1 ps
     - +33.3 ps, +7.1 ps
   * - hold at FF, flow's own report
     - +9.4 ps func, +7.7 ps shift
     - +7.6 ps func, +4.2 ps shift (reference pins picked after extraction)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20; the second testbench build, which catches
       mutant 11, does not count at a release
   * - own bad inputs
     - 16
     - 19 (gate checks, two hand-off SDC cases)
   * - views
     - GDS, LEF, functional Liberty, netlist, SPEF, SDC copies, clock report
     - also the routed database, DEF, shift models at SS and FF, and plain SDC
       that reads alone

The project's checks on the same clone all passed: the routing gate, SLVT
3.19% of 87,954 cells, gated share 92.10%, the clock report (core_clk 238.0
to 321.2 ps, skew 40.0 ps; phy_clk 248.3 to 296.1 ps, skew 13.1 ps), read
issue 8 of 8 cycles, read return 6.130 ns of 8.858, the regional gate checks,
the four-state reset check, the scan shift, the shift-mode hold cuts (38
endpoints), the floorplan check, and the views check with both hand-off SDC
files read alone (every port group within 0.04 ps of the block's own). All 19
bad inputs failed as intended.

What the checks left out or only estimated: drc judged 65 of the die's 325
windows, and 73,156 markers in 16 rules that stock blocks also break were not
judged. lvs traced metal and vias to the cells' pins only, since ASAP7 has no
LVS deck. 15 rtl compare points rest on 20,000 random cycles. Paths, power and
IR drop through the register files rest on their typical-only views and are
estimates. Mutants 1, 11 and 98 survive at the release: 11 is caught by the
gate checks outside the release's count, and 1 and 98 are argued equivalent
at the ports without a proof (design review rows Q2 and Q3).
