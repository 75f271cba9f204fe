Run 02: first whole sign-off, on the depth-16 layout
====================================================

``signoff run signoff/pluvialis_rts.toml -j 8`` on the layout of run 01. The
run was killed by the kernel after 31 minutes, during the timing group, when
a coverage and mutant run beside it took the rest of the memory. So power,
ir, drc, equiv, rtl and gatesim gave no verdict, and there is no report.json.
We now run a whole sign-off alone.

What it reported before it stopped:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_10_0, ...
   PASS  grid         7 of 7 items passed
   FAIL  bench        fail run/test=ordering: BENCH FAIL device: phy_wdata_valid in cycle 3734 with no WRITE due
                      fail run/test=reset_idle: BENCH FAIL WRITE to 0d705e carries ..., which is not a later write
   FAIL  crossings    fail unlisted/func: 52 crossings with no [[crossing]] entry
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: core_rst_n,
                      phy_rdata_valid, phy_ready, phy_rst_n, scan_clk
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        fail removal/shift/SS: -0.076281 ns, phy_rst_n to u_core_reset.other_stage[1]
                      fail hold/shift/SS: -0.009485 ns, u_phy_seq.arrival_gray[1] to u_return.u_arrival_sync.meta[1]
                      (the same two at TT and FF; every func-mode item passed)

What followed:

- The lockup latches and every crossing were listed in the sign-off
  configuration with their reasons (commit b214adf).
- Both bench failures were design faults and were fixed in the RTL
  (commit 39820a0): a write-data mark that was not cleared when due, and a
  PHY side that left reset before the core had cleared its write pointer.
- The port buffers and the shift-mode removal and hold misses went to the
  flow and the shift constraints (run 03).
