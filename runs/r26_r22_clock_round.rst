Runs 26 to 29: release 2.2's clock trees and its sign-off
=========================================================

Run 25's clock report failed on one local clock gate hung 59 um from its tree
buffer. Runs 26 to 28 add a round to the flow's ECO stage that upsizes the drivers of
slow clock wires on the routed, extracted design, ahead of the balance by threshold
steps (``flow/7_eco.tcl``, clock round; ``CLOCK_SINK_SLEW`` 60 ps).

Run 26 (commit ``159e854``) upsized three tree buffers to BUFx16f, among them the
gate's driver (113 ps at the gate). The balance then stepped 1,801 leaf drivers where
run 25 had stepped 2,354, and the clock report passed: core_clk 55.3 ps and scan_clk
59.6 ps with OCV; core_clk setup +109.1 ps and hold at FF +7.5 and +6.7 ps in the flow.
Its whole sign-off was stopped when the CI dry run of run 25's commit showed that the
constraints' false path from the reset pins to the qualifier ports matched no path in
the sign-off's timer (run 25's record).

Run 27 (commit ``b1d04b8``) is the same flow with that false path taken out. Synthesis
read the constraints, so the netlist, placement and trees differ, and the tree came out
far worse:

.. code-block:: text

   core_clk all   16728  38  360.6  343.4  304.9  50.2  84.0
   core_clk OCV spread 84.0 ps: late u_scheduler.pick_addr[15]$_DFFE_PP_/CLK at 360.6, early
     u_bank_group1.u_bank_queue3.addr[17]$_DFFE_PP_/CLK at 265.3
   719.3 v clockgate$_3/GCLK (ICGx4_ASAP7_75t_SL)        slew 52.6
   744.4 v clkbuf_leaf_1__019841_/A (BUFx4_ASAP7_75t_SL)  slew 86.9, wire 25.1

The latest sink sits behind a local gate whose output wire the round did not look at.
Run 28 (commit ``daa9cbc``) lets the round take such a gate to ICGx8DC too (a timing
session had put that sink 14 ps earlier with it). Four drivers were upsized:

.. code-block:: text

   ECO: clock round, 4 tree buffers over 60 ps at a sink
   ECO: clockgate$_3, 97.0 ps at a sink, ICGx4_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_SL
   ECO: clkbuf_2_3__f_u_cg_return_east_gclk, 61.9 ps at a sink, BUFx8_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   ECO: clkbuf_leaf_14_u_cg_bank_group2_gclk, 85.7 ps at a sink, BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   ECO: clkbuf_3_2__f_phy_root_delay_0_out, 90.5 ps at a sink, BUFx8_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL

.. list-table::
   :header-rows: 1

   * - figure, ps
     - release 2.1 (run 20)
     - run 25
     - run 26
     - run 27
     - run 28
     - run 29
   * - core_clk with OCV; nominal spread
     - 52.0; 21.5
     - 63.5; 37.2
     - 55.3; 28.6
     - 84.0; 50.2
     - 65.5; 32.6
     - 55.5; 23.8
   * - scan_clk with OCV, shift
     - 56.4
     - 63.6
     - 59.6
     - 84.0
     - 65.9
     - 61.6
   * - phy_clk nominal spread
     - 16.5
     - 11.6
     - 11.6
     - 24.2
     - 24.1
     - 20.5
   * - setup at SS, core_clk / crossing
     - +109.4 / +66.7
     - +109.4 / +69.7
     - +109.1 / +67.0
     - +109.2 / +69.3
     - +109.2 / +69.3
     - +109.6 / +66.6
   * - hold at FF, func / shift
     - +11.0 / +11.0
     - +7.9 / +7.9
     - +7.5 / +6.7
     - +4.5 / +4.5
     - +9.3 / +8.6
     - +7.7 / +7.7

Run 28's late sinks sat behind long tree wires that a stronger driver does not mend:
``clkbuf_leaf_14_u_cg_bank_group2_gclk``, already BUFx16f, still reached
``clkbuf_leaf_48`` over 27.9 ps of wire with 87 ps of slew, and the early leaves
cannot step below RVT. Upsizing a buffer above the leaves also moved part of the
``phy_clk`` tree earlier (nominal spread 11.6 to 24.1 ps). Its whole sign-off failed
the electrical check, and was stopped there:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1015 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
           cl_req_ready, phy_cmd[0], phy_cmd[1], phy_wdata_valid

The qualifiers pass an AND with the internal reset, and four of those gates drove
their ports. Placement now gives such an output port a held BUFx4 of its own, as it
gives every input port (run 29, commit ``4318788``). The netlist changed once more, and
so did the trees: the clock round found no wire over 60 ps, core_clk spreads 55.5 ps
with OCV and passes, and scan_clk spreads 61.6 ps in shift, between a ``core_clk``
trunk register and the ``phy_clk`` tree's reset synchronizer, which share only the
``scan_clk`` port buffer:

.. code-block:: text

   scan_clk OCV spread 61.6 ps: late u_return.itag_in[0]$_DFF_P_/CLK at 350.1, early
     u_phy_reset.other_stage[0]$_DFF_PN0_/CLK at 284.7, common pin port_buffer_scan_clk7799/Y (credit 3.8)
   clock_report: OPEN, shift: 1 listed misses

That item stands in ``signoff/pending``, and release 2.2 misses the requirements' 60 ps
skew target with OCV in shift by 1.6 ps. Repeaters on long tree wires, or a tree built
with the local gates placed near their drivers, were not tried, since each change of
the netlist or the constraints rebuilt the trees differently (runs 26 to 29).

Run 29's whole sign-off of the 1.25 GHz bin (``make signoff SIGNOFF_ARGS=--record``,
main build folder, layout of commit ``4318788``, final DEF sha256 703b9421...):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 788 s
   FAIL  electrical   12 of 13 items passed, 1187 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cl_rsp_valid
   PASS  slack        48 of 48 items passed, 1195 s
   PASS  bench        17 of 17 items passed, 1644 s
   PASS  power        4 of 4 items passed, 1846 s
   PASS  coverage     3 of 3 items passed, 2101 s
   PASS  ir           2 of 2 items passed, 2242 s
   PASS  rtl          7 of 7 items passed, 2452 s
           note: not a full proof: 7 of 58828 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2935 s
   PASS  drc          3 of 3 items passed, 2953 s
   PASS  mutants      2 of 2 items passed, 3269 s
   figures: ... synth_cells=77437 ... power_mw=218.06 period_ns=0.8 setup_slack_ns=0.0671
     hold_slack_ns=0.007017 timed_endpoints=81058 exceptions=20 excepted_endpoints=150
   SIGNOFF FAIL pluvialis_rts_r22_g1250 (not signed off): 27 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing repair had merged the reset gate of ``cl_rsp_valid`` and the inverter behind it,
which placement took for a buffer and left without a port buffer, into one AND2
(``remap24021``). The item is listed in ``signoff/pending``. A trial of a placement rule
that buffers every output port not fed by a register or the inverter after its QN, in a
worktree on commit ``1640862``, put 100 port buffers in and its trees missed the
core_clk target (69.6 ps with OCV), so the rule was not kept. The 1.175 GHz bin was not
run on this layout. The frozen check against release 2.1's final DEF (by hand, with a
configuration outside the tree) found 0 changes in ports, pins, pin order and outline.
The run wrote the 1.25 GHz bin's figures into ``runs/signoff.csv``.

