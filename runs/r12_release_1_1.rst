Run 12: release 1.1, sign-off with ``--release``
================================================

Release 1.1 is commit 955d23c (tag v1.1). On a clean clone of it with an empty
build folder, ``make signoff SIGNOFF_ARGS=--release`` rebuilt release 1.0's
layout, checked its final DEF against eco/release_1_0.sha256, ran the ECO
stages, the GDS and the views, then ``signoff run
signoff/pluvialis_rts_eco.toml -j 8 --release`` and the project's own checks,
in 82 minutes on 12 processors. It exited 2, because the sign-off failed.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 569 s
           note: placement: frozen.except allows 21 changes
   PASS  lvs          7 of 7 items passed, 804 s
   PASS  equiv        6 of 6 items passed, 873 s
   PASS  slack        48 of 48 items passed, 1218 s
   PASS  bench        17 of 17 items passed, 1763 s
   PASS  gatesim      24 of 24 items passed, 2618 s
   PASS  drc          3 of 3 items passed, 2862 s
   PASS  power        4 of 4 items passed, 2958 s
   PASS  mutants      2 of 2 items passed, 3086 s
   PASS  rtl          7 of 7 items passed, 3092 s
   PASS  ir           2 of 2 items passed, 3172 s
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL pluvialis_rts_eco (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

Every check of the design passed. The record check failed because the record
of release 1.1 was written by a run of the checks that give the recorded
figures (run 11), which left out ``constrained``, the check that gives
``timed_endpoints``. The other 19 figures lay within 2% of the record. Release
1.1 is therefore not signed off. After run 12, ``signoff run
signoff/pluvialis_rts_eco.toml --only constrained --record`` on a clean clone of
f2ac350 (the same layout; constrained 19 of 19 in 34 minutes) wrote the missing
figure, 80,992 timed endpoints as in release 1.0. The release run has still to
be repeated.

.. list-table:: Against run 10
   :header-rows: 1

   * - item
     - run 10, release 1.0
     - run 12, release 1.1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - 29 passed, record failed on a figure missing from the record
   * - setup, hold (sign-off)
     - +33.3 ps, +7.1 ps
     - +21.1 ps, +7.1 ps
   * - setup, hold at FF, flow
     - +23.3 ps, +7.6 ps func and +4.2 ps shift
     - +2.3 ps, +7.6 ps func and +4.2 ps shift
   * - frozen figures
     - not applicable
     - 61 cells added, 21 removed, 2 resized, 0 moved, 151 nets rerouted
   * - power at TT, workload
     - 208.07 mW
     - 207.98 mW, of it 12.41 mW clock
   * - IR drop
     - 1.80% VDD, 1.95% VSS
     - 1.80% VDD (12.6 mV), 1.95% VSS (13.7 mV)
   * - mutants, own testbench alone
     - 28 of 30, 19 of 20
     - 28 of 30 (93.3%), 19 of 20
   * - cells
     - 76,873 synthesized, 87,954 placed
     - 77,967 synthesized (the netlist that equiv compares with), 87,994
       placed

The project's checks on the same clone all passed: the routing gate, SLVT
3.19% of 87,994 cells, gated share 92.10%, the clock report (core_clk 238.0 to
321.2 ps, skew 40.0 ps), read issue 8 of 8 cycles, read return 6.130 ns of
8.858, the regional gate checks over the whole run (four runs), the four-state
reset check, the scan shift (12 chains of 1,534 and 1,535 flops), the
shift-mode hold cuts (38 endpoints), the floorplan check and the views check
with both hand-off SDC files read alone. All 21 bad inputs failed as intended,
among them the staging gate case and a start DEF that is not release 1.0's.

What the checks left out or only estimated is as in run 10: drc judged part
of the die's windows, lvs traced metal to the cells' pins only, and paths,
power and IR drop through the register files rest on typical-only views.
