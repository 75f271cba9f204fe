Run 25: release 2.2's first layout
==================================

Release 2.2 is release 2.1's RTL with three repairs: a read burst pairs only with a
READ of an earlier PHY cycle, a waiting config fence holds only the refresh requests
raised while it waits, and the five port qualifiers are gated by the internal reset.
The layout was made by release 2.1's flow at core_clk 0.800 ns with spares, in the
main build folder (commits ``20616ac`` to ``a765753``; the flow's settings, constraints
and RTL as there).

Two trial layouts of the repaired RTL came first, in a worktree of their own. The first
missed the reset pins' bound on 38 endpoints by up to 599 ps: the new gating made the
pins reach the five qualifier ports, against the ports' output delays. A false path
from the pins to those ports went into the constraints, and the second trial still
missed the bound on 3,093 register endpoints at placement (-73.3 ps), with core_clk at
-39.7 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_return.issued_head[4]$_DFFE_PP_
      1.7 ^ core_rst_n (in)
     58.8 v _092101_/Y (INVx6_ASAP7_75t_L)
    124.8 v _101605_/Y (OA222x2_ASAP7_75t_L)
    ...
    430.7 ^ u_return.issued_head[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    -73.3   slack (VIOLATED)

Synthesis had merged the ``test_mode`` bypass of ``late_rst_n`` into the reset logic
behind it, where case analysis on ``test_mode`` no longer cut the pin. The bypass is
now a fixed INV and AO22, as at the clock root, and it also cut the pins from the
qualifier ports, which the first trial had timed through the same merged gates. Run 25
is the layout with the fixed bypass and the false path. The CI dry run of its commit
(below) found that the false path then matched no path in the sign-off's timer, and the
early sign-off failed on it:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 565 s
           fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at
           constraints/pluvialis_rts.func.sdc:97

The false path was taken out again (run 27).

.. list-table::
   :header-rows: 1

   * - stage, SS setup core_clk / all groups, ps
     - release 2.1 (run 20)
     - run 25
   * - placement
     - +75.9 / +66.8
     - +54.6 / +52.3
   * - clock trees
     - +109.1
     - +108.3 / +66.4
   * - final
     - +109.4 / +66.7
     - +109.4 / +69.7
   * - hold at FF, func
     - +11.0
     - +7.9

The clock report failed in both modes, where release 2.1 passed:

.. code-block:: text

   core_clk OCV spread 63.5 ps: late u_drain.address[83]$_DFFE_PP_/CLK at 339.1, early
     u_return.issued[38][2]$_DFFE_PP_/CLK at 260.4, common pin clkbuf_0_core_trunk_centre_out/Y
   clock_report: FAIL, func: core_clk OCV spread 63.5 ps exceeds 60 ps; shift: scan_clk OCV
     spread 63.6 ps exceeds 60 ps

The latest sink's clock path ends in the drain address bits' local gate
``clockgate$_178``, whose driver ``clkbuf_leaf_14_u_cg_stage_east_gclk`` (BUFx8, SLVT)
stands at x 142.6 um and the gate at x 201.9 um, beside its registers:

.. code-block:: text

   692.8 v clkbuf_leaf_14_u_cg_stage_east_gclk/Y (BUFx8_ASAP7_75t_SL)   slew 41.6
   726.9 v clockgate$_178/CLK (ICGx4_ASAP7_75t_SL)                      slew 108.6, wire 34.1
   766.4 v clockgate$_178/GCLK

The balance on the routed trees then stepped 2,354 leaf drivers down a threshold
towards that sink (nominal late less early 92.4 to 81.9 ps), against 315 in release
2.1. A trial in a timing session put a BUFx12f or BUFx16f there and took the sink from
339.1 to 329.4 ps. Upsizing tree buffers by slew right after the tree was built found
nothing, since placement estimates did not show that slew. The flow now does it on the
routed design, ahead of the balance (run 26).

The whole sign-off of the 1.25 GHz bin was started on this layout beside a function
check of the same commit, and the kernel killed it for memory after the lvs check
(``Out of memory: Killed process ... (python3) ... anon-rss:21891128kB``). The 1.175 GHz
bin's run was stopped once the clock fault was found. Neither gave a verdict.

A dry run of ``.ci/run`` on a clean clone of ``a765753`` (empty HOME, 3 processors)
ended with 14 passed and 2 failed: the early sign-off (above) and the clock report
(``clocks``, the skew fault above).
