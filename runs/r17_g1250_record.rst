Run 17: release 2.0, whole sign-off with ``--record``
=====================================================

On a clean clone of commit 4512ac6 with an empty build folder,
``make signoff RELEASE=2.0 SIGNOFF_ARGS=--record FLOW_CPUS=0-11`` rebuilt
release 1.0's layout and release 1.1's ECO (the start of the grade's frozen
check), laid out the grade, wrote its GDS and views, ran ``signoff run
signoff/pluvialis_rts_g1250.toml -j 8 --record`` and then the project's own
checks and their bad inputs, in 105 minutes on 12 processors. It exited 0. The CI
dry run (below) shared the machine on three other processors.

.. list-table:: Hashes of this run
   :header-rows: 1

   * - file
     - sha256
   * - release 1.0's final DEF, ``build/flow/6_final.def``
     - cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, as
       recorded, with the new constraints and scan stitching
   * - release 1.1's final DEF, ``build/eco/6_final.def``
     - 6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, as in
       runs 13 and 15
   * - release 2.0's final DEF, ``build/g1250/flow/6_final.def``
     - 19548ff11d4ddba880191c0f949b184970b94930121155b214730906aeec1ea6, the
       same as the working tree's layout of commit cb994e9 (run 16)

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 545 s
   PASS  slack        48 of 48 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 935 s
   PASS  crossings    7 of 7 items passed, 971 s
   PASS  bench        17 of 17 items passed, 1581 s
   PASS  equiv        6 of 6 items passed, 1921 s
   PASS  clocks       13 of 13 items passed, 2663 s
   PASS  sdc          24 of 24 items passed, 2664 s
   PASS  power        4 of 4 items passed, 2813 s
   PASS  rtl          7 of 7 items passed, 2910 s
           note: not a full proof: 6 of 58777 compare points rest on 20000 random cycles (u_client_if.s2_data[65], u_client_if.s2_data[68], u_return.cl_rsp_status[0] and 3 more)
   PASS  ir           2 of 2 items passed, 3173 s
   PASS  drc          3 of 3 items passed, 3416 s
   PASS  gatesim      24 of 24 items passed, 3448 s
   PASS  mutants      2 of 2 items passed, 3663 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pluvialis_rts_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared ports, pin shapes, pin order and outline with
release 1.1's final layout and found 0 changes in each. Its other figures
(10,610 cells added, 9,731 removed, 42,055 resized, 78,260 moved, 94,557 nets
rerouted) describe a new layout and bind nothing.

The own checks all passed: route gate, SLVT share 3.07% of 88,874 cells,
gated share 92.10%, clock report, read issue 8 cycles of 0.800 ns over 40
reads, read return 5.082 to 5.862 ns against 8.552 ns, the regional gate checks
in four runs, the four-state reset check at 0.800 ns, scan shift through 12
chains, the shift-mode hold cuts, the floorplan targets, the view checks and
both hand-off SDC sessions. All 24 bad inputs failed as intended, at the
grade's period where they simulate.

.. list-table:: Sign-off figures against release 1.1 (run 15)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - core_clk period
     - 0.851 ns
     - 0.800 ns
   * - setup, hold (sign-off)
     - +33.3 ps, +7.1 ps
     - +24.2 ps, +8.4 ps
   * - power at TT on the workload, of it clock
     - 207.98 mW, 12.41 mW
     - 216.63 mW, 12.96 mW
   * - static IR drop, VDD and VSS
     - 1.80% (12.6 mV), 1.95% (13.7 mV)
     - 1.90% (13.3 mV), 2.06% (14.4 mV)
   * - cells synthesized, placed; cell area
     - 77,967, 87,995; 13,992.7 um2
     - 77,497, 88,874; 14,082.2 um2
   * - utilization (sign-off)
     - 67.1%
     - 67.4%
   * - issue rate, return latency worst, read wait worst
     - 95.9%, 6.13 ns, 36.6 ns
     - 95.8%, 5.862 ns, 40.8 ns
   * - mutants, all and control (own testbench)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - rtl check points on random simulation
     - 21 of 58,764
     - 6 of 58,777

CI dry run
----------

``.ci/run`` on another clean clone of 4512ac6, with an empty HOME, pinned to
three processors (``taskset -c 12-14``, with ``FLOW_CPUS=12-14`` given to make so
that the flow's own pinning stayed on them) while this run used the other
twelve: 33 passed, 0 failed, in 89.0 minutes. Release 1.1's steps took as
before, the grade's 31 minutes (bench 149 s, layout to the final timing 8
minutes, early sign-off 826 s, equivalence 133 s). The machine was shared, so
the time is an upper bound.
