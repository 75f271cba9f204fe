Run 18: release 2.0, sign-off with ``--release``
================================================

Release 2.0 is commit 69e8bbe. On a clean clone of it with an empty build
folder, ``make signoff RELEASE=2.0 SIGNOFF_ARGS=--release FLOW_CPUS=0-13``
rebuilt release 1.0's layout and release 1.1's ECO, laid out the grade, wrote its
GDS and views, ran ``signoff run signoff/pluvialis_rts_g1250.toml -j 8
--release`` and then the project's own checks, on 14 processors. It took 97 minutes
and exited 0: every own check passed, and all 24 bad inputs failed as intended.

.. list-table:: Hashes of this run
   :header-rows: 1

   * - file
     - sha256
   * - release 1.0's final DEF, ``build/flow/6_final.def``
     - cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, as
       recorded
   * - release 1.1's final DEF, ``build/eco/6_final.def``
     - 6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, as in
       runs 13, 15 and 17
   * - release 2.0's final DEF, ``build/g1250/flow/6_final.def``
     - 19548ff11d4ddba880191c0f949b184970b94930121155b214730906aeec1ea6, as in
       run 17

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 568 s
   PASS  slack        48 of 48 items passed, 1332 s
   PASS  equiv        6 of 6 items passed, 1351 s
   PASS  crossings    7 of 7 items passed, 1634 s
   PASS  bench        17 of 17 items passed, 1730 s
   PASS  power        4 of 4 items passed, 2186 s
   PASS  rtl          7 of 7 items passed, 3082 s
           note: not a full proof: 6 of 58777 compare points rest on 20000 random cycles (u_client_if.s2_data[65], u_client_if.s2_data[68], u_return.cl_rsp_status[0] and 3 more)
   PASS  drc          3 of 3 items passed, 3160 s
   PASS  clocks       13 of 13 items passed, 3204 s
   PASS  ir           2 of 2 items passed, 3229 s
   PASS  gatesim      24 of 24 items passed, 3264 s
   PASS  mutants      2 of 2 items passed, 3479 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pluvialis_rts_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure that the sign-off printed is the same as in run 17's record
(runs/signoff.csv): setup +24.2 ps, hold +8.4 ps, power 216.63 mW, issue rate
95.8%, read return 5.862 ns, 80,992 timed endpoints. The frozen check found no
change in ports, pin shapes, pin order or outline against release 1.1's final
layout, rebuilt in this run to its recorded hash.
