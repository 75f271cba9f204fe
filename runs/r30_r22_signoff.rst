Run 30: release 2.2's layout signed off
=======================================

Run 29's sign-off failed the electrical check on one port. At placement
``cl_rsp_valid`` was driven by an INVx2 behind its reset gate (a NAND2), and the
placement rule took any inverter at a port for the inverter after a register's QN, so
the port got no buffer. Timing repair then merged the pair into one AND2
(``remap24021``). Placement now looks behind an inverter at a port and buffers the
port unless the inverter's input comes from a register (``flow/4_place.tcl``). On run
29's placed database exactly one port met that case, so the rule adds one BUFx4:

.. code-block:: text

   run 29  cl_rsp_valid INVx2_ASAP7_75t_L _079323_ <- NAND2x1_ASAP7_75t_L   (placed)
           cl_rsp_valid AND2x2_ASAP7_75t_L remap24021                        (final)
   run 30  Placement: 5 output port buffers

Run 29 also missed the 60 ps target for scan_clk in shift by 1.6 ps. The earliest
register of that spread was the phy_clk tree's reset synchronizer, alone on a leaf net
driven by an SLVT BUFx4, 31 ps ahead of the phy_clk tree's mean. The routed balance
slowed early core_clk leaves only. It now takes the same threshold steps on phy_clk
leaf nets that drive registers alone (``flow/7_clock.tcl``), so that no upper buffer
moves the rest of that tree or the PHY ports' timing:

.. code-block:: text

   Clock balance: func, 464 threshold steps on core_clk leaf drivers, late less early 69.6 ps, now 65.6 ps
   Clock balance: func, 2 threshold steps on phy_clk leaf drivers, late less early 57.1 ps, now 53.2 ps
   Clock balance: shift, 2 threshold steps on 3 phy_clk root buffers, spread between the trees 73.1 ps, now 62.8 ps

Both changes are in commit ``97eb7f0``. As in runs 25 to 29 the netlist change rebuilt
the trees differently (464 core_clk leaf steps where run 29 made 2,302), so the gain
in the table is not all the balance's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (``4318788``)
     - run 30 (``97eb7f0``)
   * - core_clk with OCV; nominal spread, ps
     - 55.5; 23.8
     - 52.8; 22.1
   * - phy_clk with OCV; nominal spread, ps
     - 33.8; 20.5
     - 30.9; 16.7
   * - scan_clk in shift with OCV, ps
     - 61.6 (missed)
     - 59.0
   * - flow setup at SS: core_clk / crossing, ps
     - +109.6 / +66.6
     - +109.7 / +66.6
   * - flow hold at FF: func / shift, ps
     - +7.7 / +7.7
     - +8.4 / +11.5
   * - router DRC markers
     - 0
     - 0
   * - output port buffers at placement
     - 4
     - 5
   * - electrical, sign-off of the 1.25 GHz bin
     - failed, ``cl_rsp_valid``
     - pass, 13 of 13

The final DEF of run 30 has sha256 8eb67751...1c195c79. The frozen check against
release 2.1's final DEF rebuilt at commit ``5455c06`` (the sign-off's frozen check run
alone with a configuration outside the tree) found 0 changes in ports, pins, pin order
and outline.

Sign-off
--------

Both bins were signed off with ``--record`` on this layout, one after the other
(``make signoff-bin SIGNOFF_ARGS=--record``, ``BIN=1250`` and then ``BIN=1175``, at
commit ``ac94f50``, which empties the pending list, in a worktree with an empty build
folder):

.. code-block:: text

   SIGNOFF PASS pluvialis_rts_r22_g1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pluvialis_rts_r22_g1175: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass port_buffers: 0 ports meet logic with no buffer between
   drop/VSS 2.0596 % (at most 3), 14.4 mV at u_return.g_forward_column[3].u_buffer.u_regfile   (1.25 GHz bin)
   drop/VSS 1.9519 % (at most 3), 13.7 mV at u_return.g_forward_column[3].u_buffer.u_regfile   (1.175 GHz bin)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz bin (0.800 ns)
     - 1.175 GHz bin (0.851 ns)
   * - setup at SS; hold at FF, ps
     - +67.3; +7.4
     - +67.3; +7.4
   * - power at TT on the workload, mW
     - 219.44
     - 210.63
   * - IR drop VSS / VDD
     - 2.06% / 1.90%
     - 1.95% / 1.80%
   * - read return, worst phase bin, ns
     - 5.862
     - 6.130
   * - issue rate, workload
     - 95.8%
     - 95.9%
   * - clock_skew_ns; port skew; clock slew
     - 38.1 ps; 13.4 ps; 37.2 ps
     - 38.1 ps; 13.4 ps; 37.2 ps
   * - cells synthesized; placed; utilization
     - 77,437; 95,736; 70.43%
     - the same
   * - mutants, all / control (own bench)
     - 96.7% / 95.0% (93.3% / 95.0%)
     - 96.7% / 95.0% (93.3% / 95.0%)

The setup figure in both bins is the arrival count's Gray crossing, bounded at 200 ps
and not by the period. The sign-off's rtl check rests 9 of 58,828 compare points on
random cycles. The project's own checks after each sign-off (route gate, the checks,
floorplan, views) passed, and the bad inputs of ``make check-cases`` failed as intended
(26 in each bin).

CI's mutant step
----------------

The CI run of commit ``cbb9e0e`` failed one step: the sign-off's mutant check could
not read the RTL, and its Yosys log stopped in ``opt_clean``. The kernel log showed a
segmentation fault of Yosys at that moment. Run alone, outside the sign-off, with its
128 MB stack limit, the same read crashed in 3 of 60 runs. The core dump showed a
worker thread of Yosys's parallel pass failing its own check of memory cells
(``memory_strings.count(...)`` in ``kernel/rtlil.cc``), after which reporting the
failure from the worker recursed until the stack ran out. With ``YOSYS_MAX_THREADS=1``
the read passed 60 times out of 60. The Makefile sets it for every sign-off group, and
``make function`` then passed on a clean clone with an empty HOME.

A dry run of ``.ci/run`` on a clean clone of commit ``606552a`` with an empty HOME
then passed all 16 steps in 36 minutes (function 16.7 min, layout to the final timing
6.4 min, early sign-off 6.4 min, equivalence 2.2 min) and rebuilt run 30's final DEF
to the same sha256.
