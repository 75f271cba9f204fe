Run 23: release 2.1, sign-off of both bins with ``--release``
==============================================================

Release 2.1 is commit 7796af4. On a clean clone of it (``/work/rel23``) whose
build folder was an empty folder of its own, ``make signoff RELEASE=2.1
SIGNOFF_ARGS=--release FLOW_CPUS=0-13`` rebuilt release 1.0's layout, release
1.1's ECO on it and release 2.0's layout, checked their final DEFs against
``signoff/final_defs.sha256``, laid out release 2.1, and then for each bin
(1250, then 1175) wrote the GDS and views, timed the final layout at the bin's
period, ran ``signoff run CONFIG -j 8 --release`` and the project's own checks
with their bad inputs. It ran from 05:37 to 07:27 (110 minutes) on 14
processors, with nothing else heavy beside it, and exited 0.

.. list-table:: Final DEFs of this run
   :header-rows: 1

   * - layout
     - sha256
   * - release 1.0, ``build/flow/6_final.def``
     - cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, as
       recorded
   * - release 1.1, ``build/eco/6_final.def``
     - 6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, as
       recorded
   * - release 2.0, ``build/g1250/flow/6_final.def``
     - 19548ff11d4ddba880191c0f949b184970b94930121155b214730906aeec1ea6, as
       recorded
   * - release 2.1, ``build/r21/flow/6_final.def``
     - 372386266e84d2e6fa5c0a778800e66eb30cd4ca2895f3119520cbca41cef60c, as in
       runs 20, 21 and 22

``sha256sum -c signoff/final_defs.sha256`` printed OK for the first three. The
layout picture ``runs/layout_r21.png`` was drawn from run 20's DEF, which has
the same hash as this run's.

Sign-off, 1.25 GHz bin (``signoff/pluvialis_rts_r21_g1250.toml``, 0.800 ns):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 294 s
   PASS  slack        48 of 48 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  crossings    7 of 7 items passed, 476 s
   PASS  bench        17 of 17 items passed, 1398 s
   PASS  clocks       13 of 13 items passed, 1643 s
   PASS  power        4 of 4 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 1847 s
   PASS  gatesim      24 of 24 items passed, 1850 s
   PASS  rtl          7 of 7 items passed, 1857 s
           note: not a full proof: 13 of 58777 compare points rest on 20000 random cycles (u_client_if.s2_data[65], u_client_if.s2_data[67], u_client_if.s2_data[68] and 10 more)
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2070 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pluvialis_rts_r21_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off, 1.175 GHz bin (``signoff/pluvialis_rts_r21_g1175.toml``, 0.851 ns):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 298 s
   PASS  slack        48 of 48 items passed, 346 s
   PASS  clocks       13 of 13 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pluvialis_rts_r21_g1175: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations passed the record check against runs 21 and 22's rows in
runs/signoff.csv. Figures of this run (``report.json`` of each bin):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.175 GHz bin
     - 1.25 GHz bin
   * - setup at SS (the arrival count's Gray crossing, 200 ps bound)
     - +67.1 ps
     - +67.1 ps
   * - hold at FF; shift mode the same
     - +9.6 ps
     - +9.6 ps
   * - ``clock_skew_ns``
     - 32.1 ps
     - 32.1 ps
   * - power at TT on the workload
     - 210.68 mW
     - 219.50 mW
   * - IR drop, worse rail
     - 1.95%
     - 2.06%
   * - issue rate; read return, worst bin
     - 95.9%; 6.130 ns
     - 95.8%; 5.862 ns
   * - cells synthesized; placed; utilization
     - 77,497; 97,313; 70.96%
     - 77,497; 97,313; 70.96%
   * - timed endpoints; with exceptions
     - 80,992; 154
     - 80,992; 154
   * - mutants killed, all; control
     - 93.3%; 95.0%
     - 93.3%; 95.0%

The notes that each bin printed, in full: the rtl check's 13 compare points
above rest on random cycles; the drc deck ran on 65 of the die's 325 windows,
and 72,124 markers in 17 rules that stock blocks also break were not judged;
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins; the register files are black boxes taken as their LEF pins, with
typical-only views, so their paths, power and IR drop are estimates; no bench
run toggles scan_clk; the three surviving mutants are ``u_staging.copy_first``
held in reset, ``u_bank_group3.clock_enable_next`` stuck at 1 and
``u_return.read_forward`` without its reset (the README's open items).

The project's own checks passed in both bins: route gate, SLVT share (3.29%),
gated share (92.10%), clock report in func and shift, read-issue latency (8 of
8 cycles), read return over 8 phase bins (5.862 of 8.552 ns and 6.130 of
8.858 ns), scan shift (12 chains of 1,534 to 1,535 flops), shift
exceptions, spare capacity (93,582 cells reach 60 gates and 4 flops), issue
rates, hand-off SDC of both modes, floorplan check and views. Each bin's 27 bad
inputs failed as intended (54 in all).
