Run 15: release 1.1, sign-off with ``--release``
================================================

Release 1.1 is commit 4226d4d (tag v1.1). On a new clean clone of it with an
empty build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt release
1.0's layout, checked its final DEF against eco/release_1_0.sha256, ran the ECO
stages, the GDS and the views, then ``signoff run
signoff/pluvialis_rts_eco.toml -j 8 --release`` and the project's own checks,
in 77 minutes on 12 processors. It exited 0.

.. list-table:: Hashes of this run
   :header-rows: 1

   * - file
     - sha256
   * - release 1.0's final DEF, ``build/flow/6_final.def``
     - cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, as
       recorded (runs 10 and 13)
   * - the ECO's edit, ``build/eco/patch/edit.tcl``
     - 0b2365845f0f0da9ee65b0d57219d7853ab6b72de0ecaf8a21fdbf395f7aa49c, as in
       run 13
   * - the ECO's final DEF, ``build/eco/6_final.def``
     - 6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, as in
       runs 13 and 14

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 424 s
           note: placement: frozen.except allows 21 changes
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  bench        17 of 17 items passed, 760 s
   PASS  equiv        6 of 6 items passed, 1030 s
   PASS  coverage     3 of 3 items passed, 1213 s
   PASS  slack        48 of 48 items passed, 1557 s
   PASS  gatesim      24 of 24 items passed, 2603 s
   PASS  power        4 of 4 items passed, 2606 s
   PASS  drc          3 of 3 items passed, 2621 s
   PASS  ir           2 of 2 items passed, 2799 s
   PASS  rtl          7 of 7 items passed, 2884 s
           note: not a full proof: 21 of 58764 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2913 s
   PASS  constrained  19 of 19 items passed, 2991 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pluvialis_rts_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure that the sign-off wrote is the same as in run 13's record
(runs/signoff.csv) and in run 14. The rtl check, whose reader had crashed in
run 14, read the sources and passed.

.. list-table:: Against run 10
   :header-rows: 1

   * - item
     - run 10, release 1.0
     - run 15, release 1.1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen is release 1.1's own)
   * - setup, hold (sign-off)
     - +33.3 ps, +7.1 ps
     - +33.3 ps, +7.1 ps
   * - setup at SS, hold at FF (flow, the routing gate)
     - +23.3 ps, +7.6 ps func and +4.2 ps shift
     - +23.3 ps, +7.6 ps func and +4.2 ps shift
   * - frozen figures
     - not applicable
     - 62 cells added, 21 removed, 0 resized, 0 moved, 150 nets rerouted
   * - power at TT, workload
     - 208.07 mW
     - 207.98 mW, of it 12.41 mW clock
   * - IR drop
     - 1.80% VDD, 1.95% VSS
     - 1.80% VDD, 1.95% VSS (13.7 mV)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7% (360 of 361; design review row Q5)
   * - mutants, own testbench alone
     - 28 of 30, 19 of 20
     - 28 of 30 (93.3%), 19 of 20 (95.0%)
   * - cells, timed endpoints
     - 76,873 synthesized, 87,954 placed; 80,992
     - 77,967 synthesized (the netlist that equiv compares with), 87,995
       placed; 80,992

The project's checks on the same clone all passed: the routing gate, SLVT
3.19%, gated share 92.10% (15,391 of 16,712 core_clk flops), the clock report
(core_clk 238.0 to 321.2 ps, skew 40.0 ps; phy_clk 248.3 to 296.1 ps, skew
13.1 ps), read issue 8 cycles over 40 reads, read return 5.281 to 6.130 ns of
8.858, the regional gate checks over the whole run, the four-state reset
check, the scan shift (12 chains of 1,534 to 1,535 flops), the shift-mode hold
cuts, the floorplan check and the views check with both hand-off SDC files
read alone. All 22 bad inputs failed as intended, release 1.0's RTL under the
staging gate check and a start DEF that is not release 1.0's among them.

What the checks left out or only estimated is as in run 10: drc judged 65 of
the die's 325 windows, lvs traced metal to the cells' pins only, 21 compare
points of the rtl check rest on random simulation, and paths, power and IR drop
through the register files rest on typical-only views.
