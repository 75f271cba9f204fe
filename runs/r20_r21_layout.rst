Run 20: release 2.1's layout, the ECO budget and the clock trees
=================================================================

Release 2.1 lays out ``rtl/`` at 0.800 ns with spare cells, to hold the
specification's ECO budget (104 ps of setup slack in the flow on the routed
design) and every clock inside 380 ps and 60 ps in both measures. Each attempt
below is a full flow from placement to the final routed timing in
``build/r21`` on 8 threads, judged first at placement or after the trees, then
routed. The layout that the record runs sign off is the last one, made from
commit ``767f559`` on; a clean clone of commit ``4a043ff`` rebuilt it to the
same final DEF (sha256 3723862...cef60c), and releases 1.0 and 1.1 to their
recorded hashes.

Setup slack on core_clk at SS in the flow, by lever
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - placed
     - after the trees
     - routed
     - hold at FF
   * - release 2.0 (run 17), margin 5 ps
     - +33.2
     - 
     - +15.1
     - +9.5
   * - lever 1: repair to 5 ps plus the budget from placement on
     - +77.3
     - +71.2
     - +52.9
     - +5.1
   * - lever 2: SLVT by slack after the tree and at global route, ahead of
       hold repair
     - +75.9
     - 
     - +85.2
     - +11.0
   * - lever 2, after hold repair in both stages
     - +75.9
     - +109.0
     - +101.9
     - +6.6
   * - lever 2 once more on the routed design (the layout signed off)
     - +75.9
     - +109.0
     - +109.3
     - +11.0

Lever 1 made the placed design 44 ps better than release 2.0's. Global routing's
estimate then read -73.5 ps before its repair and +19.0 ps after it, and the
routed design kept +52.9 ps. In the second attempt the hold buffers, which repair put in after the
SLVT swaps, sat on the setup-critical paths: the worst routed path
(``u_bank_group0.u_bank_queue0.flag[40]`` to ``u_scheduler.write_addr[5]``,
619 ps of cells and 18 ps of wire) carried a 28 ps hold buffer and not one SLVT
cell. With the swaps after hold repair the tree stage reached the target, and
the routed design fell 7 ps short of the target plus margin (109 ps). The swaps
on the routed design, where the twins share footprint and pins and no wire
moves, took 4 cells and closed it.

The paths that bind are cell-bound, over 600 ps of cells against 7 to 18 ps of
wire, so repeaters on the long buses (lever 3) and region placement (lever 4)
had nothing to work on and were not tried. The SLVT share is 3.29% of 97,313
cells, most of it the clock trees; 623 data cells were swapped in all (219 after
the tree, 366 at global route, 38 on the routed design), mostly AND4, AND5,
OA332, MAJ and AO33 cells and buffers.

Ten worst setup paths of each group, at SS (``make path-groups``; worst of
each group, slack, cell and wire delay in ps):

.. list-table::
   :header-rows: 1

   * - group
     - 2.0 placed
     - 2.0 routed
     - 2.1 placed
     - 2.1 routed
   * - core_clk internal
     - +33.2 (691.0, 8.6)
     - +15.1 (730.6, 9.3)
     - +75.9 (658.5, 8.4)
     - +109.4 (605.0, 7.4)
   * - client inputs
     - +320.1 (50.6, 11.4)
     - +173.0 (202.0, 1.6)
     - +320.2 (50.6, 11.2)
     - +175.5 (208.4, 2.0)
   * - client outputs
     - +179.2 (208.4, 47.4)
     - +139.9 (227.9, 33.8)
     - +179.3 (208.4, 47.3)
     - +157.0 (221.0, 33.0)
   * - PHY ports
     - +762.8
     - +668.2
     - +762.1
     - +661.4
   * - crossings
     - +55.2 (102.3, 0.0)
     - +48.2 (114.9, 0.1)
     - +66.8 (90.8, 0.1)
     - +66.7 (96.6, 0.1)

The crossings' worst paths are the four bits of the arrival count's Gray
crossing, bounded at 200 ps, flop to flop. No fix can put a gate there, so the
budget does not apply to them. The full lists are in
``build/r21/flow/reports/paths_*.txt``.

Clock trees
-----------

Own clock report on the routed design (``make route-clock-report``), ps:
insertion with derates; nominal spread; spread with OCV and common-path
credit.

.. list-table::
   :header-rows: 1

   * - attempt
     - core_clk, func
     - scan_clk, shift
   * - tree target 30 ps, ``phy_clk`` root delay sized in shift
     - 318.7; 26.8; 55.8
     - 325.3; 26.8; 60.6
   * - the same on the second placement
     - 309.2; 32.7; 60.1
     - 320.4; 32.7; 61.4
   * - tree target 20 ps
     - no change at the tree stage; the tree builder keeps 47 ps for what
       routing adds and stops at its own 29 ps
     - 
   * - a delay buffer in front of every leaf more than 20 ps early (tree stage)
     - 337.6; 42.6; 75.2 (estimated): a buffer added 20 ps and more
     - 
   * - threshold steps on early leaf drivers at the tree stage
     - 320.0; 35.0; 63.6 routed (54.2 estimated at the tree stage)
     - 333.5; 35.0; 64.3
   * - threshold steps on early leaf drivers and on the ``phy_clk`` root
       buffers after routing (the layout signed off)
     - 312.5; 21.5; 52.0
     - 323.9; 22.9; 56.4

The tree stage's estimates did not hold after routing: a tree that read 23 ps
of nominal spread there read 35 ps routed. The threshold steps therefore run on
the routed design, on extracted wires at the slow corner only, where the early
arrivals are the slow corner's, and in sessions of their own, because
extraction drops the router's patches from the database: 315 leaf drivers
stepped from SLVT towards RVT in func (late less early 73.5 to 64.3 ps before
credit), and 2 steps on the two ``phy_clk`` root buffers in shift (69.5 to
60.1 ps).

``phy_clk`` in func: 341.8; 16.5; 32.7 ps. Gated share 92.10%, worst regional
enable slack +343.3 ps (``u_cg_bank_group0``).

Spares and the rest
-------------------

The first placement of spares served the design cells as they stood after
global placement: the port buffers, which go in afterwards at the core's
edges, were 10 cells short (3 gates in reach). The clusters now go in after the
port buffers and serve every place in the rows, sampled every micron on every
fourth row: 287 clusters, 90 on the 18 by 8 um grid and 197 added, 3,731 cells
(3.83%), 518.9 um2 (1.79% of the core). Every window reaches at least 64 spare
gates and 12 spare flops from its worst cell.

The floorplan check counted the spare flops as scan flops off the chains, and
the equivalence check's netlist copy stopped on a spare flop whose ``SE`` is on
the tie cell; both now leave spares out by name. The equivalence copy fails if
any other cell reads a net that a spare drives: a copy of the final netlist with
one inverter's input moved to a spare tie net failed so (``_078727_: connected to
a net that a spare cell drives``).

A whole sign-off of the signed-off layout without ``--record`` (35 minutes,
``-j 8``) passed every check but the record, which had no row yet.
