Runs
====

Each row is a layout or sign-off run that decided something. Slack is in ps at the
slow corner (setup) and the fast corner (hold), on core_clk unless noted; area is the
standard-cell area with macros and the utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS setup
     - TNS setup
     - hold
     - overflow
     - router DRC
     - area, utilization
   * - `01 <r01_trial_depth16.rst>`_
     - depth 16, 82,384 cells
     - GDS
     - +37.8
     - 0
     - +9.7
     - 0
     - 0
     - 20,356 um2, 67%
   * - `02 <r02_signoff_depth16.rst>`_
     - run 01's layout
     - whole sign-off, stopped in the timing group
     - func: every slack item passes
     - 0
     - shift: -76 removal, -17 hold
     -
     -
     -
   * - `03 <r03_layout_depth14.rst>`_
     - depth 14, 76,897 cells
     - GDS
     - +32.0
     - 0
     - +9.6
     - 0
     - 0
     - 19,558 um2, 68%
   * - `04 <r04_signoff_timing_layout.rst>`_
     - run 03's layout
     - sign-off timing and layout groups
     - every slack item passes (48 of 48)
     - 0
     - passes
     -
     - 0 (routing passes)
     - IR drop 17.0% (open)
   * - `05 <r05_signoff_scan_enable.rst>`_
     - depth 14, commit 9452dc3
     - GDS, sign-off timing and layout groups
     - +19.8 (sign-off +34.1)
     - 0
     - +9.4 (sign-off +8.9)
     - 0
     - 0
     - 19,521 um2, 67.4%
   * - `06 <r06_power_grid.rst>`_
     - depth 14, commit c87edd6
     - GDS through the CI steps
     - +36.5
     - 0
     - +9.1
     - 0
     - 0
     - 19,560 um2, 68%; IR 1.80% / 1.95% (own analysis)
   * - `07 <r07_signoff_slvt_tree.rst>`_
     - depth 14, SLVT clock trees, commit a557e31
     - GDS, whole sign-off (fails on the testbench's parameter override)
     - +23.3 (sign-off +33.3)
     - 0
     - +9.4 (sign-off +7.1)
     - 0
     - 0
     - 19,300 um2, 67.1%
   * - `08 <r08_signoff_whole.rst>`_
     - run 07's layout, commit 4081999
     - GDS, whole sign-off: SIGNOFF PASS
     - +23.3 (sign-off +33.3)
     - 0
     - +9.4 (sign-off +7.1)
     - 0
     - 0
     - 19,300 um2, 67.1%; IR 1.80% / 1.95% (sign-off)
   * - `09 <r09_signoff_fixed_outline.rst>`_
     - run 08's layout at the fixed die, commit 9f8788f
     - GDS, views, whole sign-off and own checks: SIGNOFF PASS
     - +23.3 (sign-off +33.3)
     - 0
     - +9.4 (sign-off +7.1)
     - 0
     - 0
     - 19,300 um2, 67.1%; IR 1.80% / 1.95% (sign-off)
   * - `10 <r10_release_1_0.rst>`_
     - release 1.0, run 09's layout, commit 707fa27; final DEF sha256
       cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf
       (rebuilt from 707fa27 in a clean clone; run 10 recorded none)
     - GDS, views, whole sign-off with ``--release`` and own checks: SIGNOFF PASS
     - +23.3 (sign-off +33.3)
     - 0
     - +7.6 (sign-off +7.1)
     - 0
     - 0
     - 19,300 um2, 67.1%; IR 1.80% / 1.95% (sign-off)
   * - `11 <r11_eco_record.rst>`_
     - release 1.1, ECO of commit caa6466 on release 1.0's final layout
       (start DEF sha256 as run 10's)
     - ECO stages, GDS, views, whole sign-off with ``--record``: equiv FAIL,
       rtl stopped unfinished, 26 checks pass
     - +13.1
     - 0
     - +7.6
     - 0
     - 0
     - 61 cells added, 21 removed, none moved; frozen 10 of 10
   * - `12 <r12_release_1_1.rst>`_
     - release 1.1, commit 955d23c, ECO of f2ac350 on release 1.0's layout
     - ECO stages, GDS, views, whole sign-off with ``--release`` and own
       checks: SIGNOFF FAIL on record only (timed_endpoints not recorded)
     - +2.3 (sign-off +21.1)
     - 0
     - +7.6 (sign-off +7.1)
     - 0
     - 0
     - 61 cells added, 21 removed, 2 resized, 0 moved; IR 1.80% / 1.95%
   * - `13 <r13_release_1_1_record.rst>`_
     - release 1.1, commit a896d6f: sources in rtl/ and tb/, ECO with the
       new cells repaired to a 25 ps margin
     - ECO stages, GDS, views, whole sign-off with ``--record`` and own
       checks: SIGNOFF PASS, 29 checks, record written
     - +23.3 (sign-off +33.3)
     - 0
     - +7.6 (sign-off +7.1)
     - 0
     - 0
     - 62 cells added, 21 removed, 0 resized, 0 moved; IR 1.80% / 1.95%
   * - `14 <r14_release_1_1.rst>`_
     - release 1.1, commit 4226d4d, clean clone
     - ECO stages, GDS, views, whole sign-off with ``--release`` and own
       checks: SIGNOFF FAIL on rtl only (its reader crashed; not repeatable)
     - +23.3 (sign-off +33.3)
     - 0
     - +7.6 (sign-off +7.1)
     - 0
     - 0
     - 62 cells added, 21 removed, 0 resized, 0 moved; IR 1.80% / 1.95%
   * - `15 <r15_release_1_1.rst>`_
     - release 1.1, commit 4226d4d, new clean clone; final DEF sha256
       6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c
     - ECO stages, GDS, views, whole sign-off with ``--release`` and own
       checks: SIGNOFF PASS, 30 checks
     - +23.3 (sign-off +33.3)
     - 0
     - +7.6 (sign-off +7.1)
     - 0
     - 0
     - 62 cells added, 21 removed, 0 resized, 0 moved; IR 1.80% / 1.95%
   * - `16 <r16_g1250_layout.rst>`_
     - release 2.0 (core_clk 0.800 ns), commits 0a5d220 and cb994e9, working
       tree
     - GDS, views, whole sign-off without ``--record`` on the first layout:
       crossings FAIL (scan stitching), record missing, 28 checks pass; second
       layout to GDS and views, crossings, frozen and structure pass
     - +15.1 (first layout +26.4, sign-off +29.3)
     - 0
     - +9.5 (first layout +10.0, sign-off +9.9)
     - 0
     - 0
     - 19,535 um2, 67%; IR 2.06% (first layout)
   * - `17 <r17_g1250_record.rst>`_
     - release 2.0, commit 4512ac6, clean clone; final DEF sha256
       19548ff11d4ddba880191c0f949b184970b94930121155b214730906aeec1ea6
     - GDS, views, whole sign-off with ``--record`` and own checks: SIGNOFF
       PASS, 29 checks, record written
     - +15.1 (sign-off +24.2)
     - 0
     - +9.5 (sign-off +8.4)
     - 0
     - 0
     - 19,535 um2, 67.4%; IR 1.90% / 2.06%; frozen 4 of 4
   * - `18 <r18_g1250_release.rst>`_
     - release 2.0, commit 69e8bbe, clean clone; final DEF sha256 as run 17
     - GDS, views, whole sign-off with ``--release`` and own checks: SIGNOFF
       PASS, 30 checks
     - +15.1 (sign-off +24.2)
     - 0
     - +9.5 (sign-off +8.4)
     - 0
     - 0
     - 19,535 um2, 67.4%; IR 1.90% / 2.06%; frozen 4 of 4
   * - `19 <r19_clock_skew_trace.rst>`_
     - releases 1.1 and 2.0, rebuilt at commit a8ad105
     - sign-off clocks check alone: the skew figure is scan_clk in shift at SS
     - 
     - 
     - 
     - 
     - 
     - clock_skew_ns 69.2 and 65.9 ps
   * - `20 <r20_r21_layout.rst>`_
     - release 2.1, levers and clock attempts, final DEF sha256
       372386266e84d2e6fa5c0a778800e66eb30cd4ca2895f3119520cbca41cef60c
     - GDS, whole sign-off without ``--record``: 29 pass, record missing
     - +109.4 (crossings +66.7; sign-off core_clk +116.5)
     - 0
     - +11.0 (sign-off +9.6)
     - 0
     - 0
     - 20,410 um2, 71.0%; 287 spare clusters
   * - `21 <r21_r21_records.rst>`_
     - release 2.1 at 0.851 ns, commit 5da3f3c, clean clone
     - whole sign-off with ``--record``: SIGNOFF PASS pluvialis_rts_r21_g1175, 29 checks
     - +160.4 (sign-off core_clk +167.5, crossing +67.1)
     - 0
     - +11.0 (sign-off +9.6)
     - 0
     - 0
     - 71.0%; IR 1.80% / 1.95%; frozen 4 of 4
   * - `22 <r21_r21_records.rst>`_
     - release 2.1 at 0.800 ns, commit 65aa986, same clone
     - whole sign-off with ``--record``: SIGNOFF PASS pluvialis_rts_r21_g1250, 29 checks
     - +109.4 (sign-off core_clk +116.5, crossing +67.1)
     - 0
     - +11.0 (sign-off +9.6)
     - 0
     - 0
     - 71.0%; IR 1.90% / 2.06%; frozen 4 of 4
   * - `23 <r23_r21_release.rst>`_
     - release 2.1, commit 7796af4, clean clone, both bins
     - ``make signoff RELEASE=2.1 SIGNOFF_ARGS=--release``: SIGNOFF PASS pluvialis_rts_r21_g1250 and pluvialis_rts_r21_g1175, 30 checks each, record 21 of 21; releases 1.0, 1.1, 2.0 rebuilt to their hashes
     - sign-off +67.1 (crossing) in both bins
     - 0
     - +9.6
     - 0
     - 0
     - 70.96%; IR 2.06% / 1.95%; frozen 4 of 4
   * - `24 <r24_spare_eco_trial.rst>`_
     - fix trial on release 2.1's layout: four gates moved to spares, one spare flop clocked, commits 6eba73d to dadebc8
     - ``make spare-eco`` (nearest and farthest spares); whole sign-off with ``--record``: SIGNOFF PASS pluvialis_rts_r21_spare_eco, 29 checks, base layers frozen
     - +59.7 nearest, +15.7 farthest (sign-off +67.1, crossing)
     - 0
     - +11.0 (sign-off +9.6)
     - 0
     - 0
     - 15 and 17 nets rerouted; 0 cells added, moved or resized
   * - `25 <r25_r22_layout.rst>`_
     - release 2.2's first layout (commits 20616ac to a765753); trials before it missed the reset pins' bound
     - final; clock report FAIL (core_clk 63.5, scan_clk 63.6 ps with OCV); whole sign-off killed for memory
     - +109.4 (crossing +69.7)
     - 0
     - +7.9
     - 0
     - 0
     - spares 287 clusters
   * - `26 <r26_r22_clock_round.rst>`_
     - clock round upsizes slow tree buffers, commit 159e854
     - final; clock report PASS (55.3, 59.6 ps); sign-off stopped: the false path of a765753 matched no path
     - +109.1 (crossing +67.0)
     - 0
     - +6.7
     - 0
     - 0
     -
   * - `27 <r26_r22_clock_round.rst>`_
     - the false path taken out, commit b1d04b8
     - final; clock report FAIL (84.0 ps)
     - +109.2 (crossing +69.3)
     - 0
     - +4.5
     - 0
     - 0
     -
   * - `28 <r26_r22_clock_round.rst>`_
     - clock round also upsizes clock gates, commit daa9cbc
     - final; clock report FAIL (65.5, 65.9 ps); sign-off FAIL on electrical (port_buffers, 4 ports), stopped
     - +109.2 (crossing +69.3)
     - 0
     - +8.6
     - 0
     - 0
     -
   * - `29 <r26_r22_clock_round.rst>`_
     - port buffers behind the reset gates, commit 4318788
     - final; clock report OPEN (core_clk 55.5 PASS, scan_clk 61.6 listed); whole sign-off of the 1.25 GHz bin: SIGNOFF FAIL, 27 passed, electrical (port_buffers, cl_rsp_valid) failed, now listed
     - +109.6 (crossing +66.6); sign-off +67.1, hold +7.0
     - 0
     - +7.7
     - 0
     - 0
     - 96,267 cells; IR 2.06% / 1.90%; power 218.06 mW
   * - `30 <r30_r22_signoff.rst>`_
     - port buffer behind any gate at an output, phy_clk leaf steps, commit 97eb7f0
     - final; clock report PASS (core_clk 52.8, scan_clk 59.0 ps); whole sign-off with ``--record`` in both bins: SIGNOFF PASS pluvialis_rts_r22_g1250 and pluvialis_rts_r22_g1175, 28 checks each
     - +109.7 (crossing +66.6); sign-off +67.3, hold +7.4
     - 0
     - +8.4
     - 0
     - 0
     - 95,736 cells, 70.43%; IR 2.06% / 1.90%; power 219.44 mW
