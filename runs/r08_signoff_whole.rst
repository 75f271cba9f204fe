Run 08: whole sign-off passes
=============================

Commit 4081999 holds the layout of run 07 unchanged and the testbench
without its parameter override, with three new tests aimed at the surviving
mutants. On a clean clone, ``make finish route-gate route-clock-report gds
views`` (450 s at 8 threads), then ``signoff run signoff/pluvialis_rts.toml
-j 8 --record`` (55 minutes) and ``make checks check-floorplan check-views
check-cases``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 475 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  slack        48 of 48 items passed, 895 s
   PASS  coverage     3 of 3 items passed, 1036 s
   PASS  bench        17 of 17 items passed, 1614 s
   PASS  power        4 of 4 items passed, 1742 s
   PASS  exceptions   3 of 3 items passed, 2103 s
   PASS  ir           2 of 2 items passed, 2159 s
   PASS  drc          3 of 3 items passed, 2430 s
   PASS  gatesim      24 of 24 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  rtl          7 of 7 items passed, 2757 s
   figures: ... power_mw=208.07 period_ns=0.851 setup_slack_ns=0.033322 hold_slack_ns=0.007081 timed_endpoints=80992
   SIGNOFF PASS pluvialis_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Items that changed from run 07
   :header-rows: 1

   * - item
     - run 07 (a557e31)
     - run 08 (4081999)
   * - design
     - fails on the testbench's parameter override
     - 14 of 14
   * - gatesim
     - the bench does not build on a netlist
     - 24 of 24 (synthesized and final netlists, three random starts and all ones)
   * - ir, drop/VDD and drop/VSS
     - not run
     - 1.80% (12.6 mV) and 1.95% (13.7 mV), at most 3%
   * - power
     - not run
     - 208.1 mW on test=workload, func, TT
   * - mutants, all and control
     - not run
     - 28 of 30 and 19 of 20

The pending list now holds only ``limits-cells``: the locked size of 156,000
cells is twice the requirements' estimate of about 78,000, and the size check
counts 76,661 (buffers and ties aside) of 76,873 synthesized.

The project's checks on the same clone all passed: SLVT 3.19% of 87,954
cells, gated share 92.10%, the clock report (core_clk 238.0 to 321.2 ps,
skew 40.0 ps; phy_clk 248.3 to 296.1 ps, skew 13.1 ps), read issue 8 of 8
cycles, read return 6.130 ns of 8.858, the four-state reset check, the scan
shift (12 chains of 1534 to 1535 flops), the shift-mode hold cuts (38
endpoints), the floorplan check (65.4% of the core in cells, taps and
macros), the views check. Each check also failed on its own bad input.

What the checks left out or only estimated, as their notes say:

- drc ran the deck on 65 of the die's 325 windows, and 73,156 markers in 16
  rules that stock blocks also break were not judged.
- lvs traced metal and vias to the cells' pins; ASAP7 has no LVS deck, and
  no device was extracted. The register files are black boxes.
- rtl: 15 of 58,776 compare points (``u_client_if.s2_data[64]`` and 14 more)
  rest on 20,000 random cycles, not on a proof. equiv and rtl compare with
  ``scan_en`` at 0 and leave the scan outputs out.
- Paths, power and IR drop through the register files rest on their
  typical-only views and are estimates.
- Mutant survivors 1 (``copy_first`` held in reset, so the drain wins every
  staging clash), 11 (bank group 3's clock enable held on) and 98
  (``read_forward`` without its reset) were not caught. 11 changes only
  power; 1 delays a forwarded copy by at most one cycle, which the interface
  note leaves free; 98 copies a register that is reset and acts only with
  ``read_valid``, which is reset. The prover did not decide them within its
  time, so they stand as survivors.
