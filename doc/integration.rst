Pluvialis-RTS integration notes
===============================

Pluvialis-RTS is one hardened block per RLDRAM 3 channel, so the chip places
four of them. Each sits between the packet-buffer manager to its west and its
PHY at the die edge to its east, with the client pins abutting the manager.
The block is flat, about 243 x 123 um with the long axis east-west. The LEF of
the hand-off gives the final outline and pin positions.


Hand-off views
--------------

``make views`` writes every view into ``build/r22/views`` from the final layout,
and ``make check-views`` checks that they agree: the same ports and
directions in the netlist, the LEF and each Liberty model, a LEF outline equal
to the die, arcs on every timed port, and a fast clock-to-output below the
slow one. For the shift models it also checks that ``scan_clk`` is the only
clock pin, that every scan input and ``scan_en`` has setup and hold, that every
scan output has a rising-edge arc, and that no other port has an arc.

Release 2.2 is the tape-out base of both speed bins: one new layout at
0.800 ns, with spare cells, in the outline, ports, pin shapes, pin layers and
pin order of every earlier release, so it fits the same place in the chip's
floorplan and the same top-level routing to its pins. Placement, clock trees
and wiring are new, so its timing models, SPEF, netlist and hand-off SDC are
its own. The netlist, LEF, DEF, GDS, SPEF, database and Liberty models serve
both bins. The mode constraints and the clock report are written for each bin
by ``make views BIN=1175`` and ``BIN=1250``, with the suffix ``_g1175`` or
``_g1250`` in place of ``_gBIN`` in the table below. The chip top times the
1.175 GHz bin with the ``g1175`` files and the 1.25 GHz bin with the ``g1250``
files.

Figures below that name an earlier release were read from its views, release
1.0's in run 10 (release 1.1's mean clock arrivals are the same to 0.1 ps) and
release 2.0's in run 17. The views of releases 1.0 to 2.1 are built at commit
5455c06.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - view
     - file
     - contents
   * - routed database
     - ``pluvialis_rts.odb``
     - the final database of the layout flow, with placement, clock trees,
       routing, fill and the power grid; it opens in the layout tool of the
       same version that wrote it (tools/README.rst)
   * - DEF
     - ``pluvialis_rts.def``
     - the same layout in DEF 5.8, for other tools, read with the kit's
       technology and cell LEFs and the register files' LEFs
   * - GDS
     - ``pluvialis_rts.gds``
     - full layout with the standard cells merged; the register files stay
       empty cells, because the kit has abstracts of them only
   * - LEF
     - ``pluvialis_rts.lef``
     - outline of 242.676 x 122.580 um, edge pins on M4 and M6, north and
       south pins on M5, VDD and VSS on the M8 and M9 straps, and
       obstructions over the whole outline on M1 to M7
   * - Liberty
     - ``pluvialis_rts_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - functional-mode timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C), with the block's clock insertion delay included
   * - Liberty, scan shift
     - ``pluvialis_rts_shift_slow.lib``, ``_shift_fast.lib``
     - shift-mode timing model at SS and FF, for timing the chains at the chip
       top, with ``scan_clk`` as the clock
   * - netlist
     - ``pluvialis_rts.v``
     - routed Verilog netlist with the scan chains stitched, without fill,
       decap and tap cells
   * - SPEF
     - ``pluvialis_rts.spef``
     - extracted parasitics of the routed block, from one set of RC rules
       that serves every corner
   * - SDC
     - ``pluvialis_rts.func_gBIN.sdc``, ``pluvialis_rts.shift_gBIN.sdc``
     - the block's constraints of the functional and scan shift modes, in
       plain SDC with every object and number written out (see Hand-off
       constraints)
   * - clock report
     - ``pluvialis_rts.clock_gBIN.txt``
     - insertion delay, skew and gated share of each clock and regional gate
       on the routed design with its SPEF, and the setup slack of each gate
       enable

Paths through the register-file macros rest on a typical-only Liberty view
with a 10% derate, so every arc of the abstract that passes through a macro is
an estimate.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints pick the port delays' reference from the routed
design when they are read. The hand-off SDC files are therefore written by the
timer from the routed block with its SPEF, after those constraints have been
read there, and hold plain SDC only: no variables, procedures or sourced files.
Each port delay counts from the clock arrival at one register clock pin, named
with ``-reference_pin``, which is the pin nearest the mean arrival over the
clock's registers at every corner (within 0.1 ps). The files thus name internal
pins and read with the netlist, not with the Liberty models. The mean arrival,
midway between early and late, is also given in a comment of each file.

.. list-table:: Mean clock arrival at the registers (ps), final layout of release 1.0 (run 10)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 279.6
     - 214.9
     - 179.8
   * - phy_clk
     - 268.1
     - 205.9
     - 171.4
   * - scan_clk (shift)
     - 287.2
     - 219.2
     - 182.4

.. list-table:: Mean clock arrival at the registers (ps), release 2.0 (run 17)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 273.0
     - 208.8
     - 173.9
   * - phy_clk
     - 264.6
     - 203.1
     - 169.1
   * - scan_clk (shift)
     - 278.8
     - 211.8
     - 175.4

``make check-views`` reads each file alone, one corner a session, into a
timing session that has only the hand-off netlist, the SPEF and the Liberty
of the kit and the register files. It fails on any warning while the file is
read, a command that was not run, an unconstrained port, or a worst setup or
hold slack of a port group (client, PHY and scan ports, inputs and outputs
apart, and the paths that the register files launch) more than 0.5 ps from the
block's own figure. On release 1.0's final layout all groups agreed within
0.04 ps at SS and FF in both modes (run 10).

The timer leaves out the reasons of the exceptions, which are these. Every
bound of one core period is written in the constraints from ``core_period``,
which takes the bin's period in ps from ``CORE_PERIOD_PS`` (851 in the
1.175 GHz bin and 800 in the 1.25 GHz bin, whose hand-off files carry the
suffixes ``_g1175`` and ``_g1250``). The flow sets it from the bin's design
file and the sign-off from its configuration. The layout is made at 800. The
arrival count's 200 ps bound is the same in both bins.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mode
     - exception
     - reason
   * - functional
     - max delay of one core period (851 or 800 ps) without clock latency,
       no hold check, from the lockup latches
     - with ``scan_en`` at 0 no flop loads its scan input, so the crossing
       through the latch needs only a bound
   * - functional
     - max delay of half a core period rounded up to 50 ps (450 or 400 ps)
       without clock latency, no hold check, from ``core_rst_n`` and
       ``phy_rst_n``
     - asynchronous assertion reaches both domains within about half a core
       cycle; release is timed inside each domain by its synchronizer
   * - functional
     - max delay of one core period and no hold check to the first stage of
       the Gray-coded pointer synchronizers of the command crossing
     - one bit changes per step, so only the skew must stay within a core
       period
   * - functional
     - max delay 200 ps and no hold check to the arrival-count synchronizer
     - the count must reach the first stage well inside a core cycle to
       keep the read-return bound
   * - functional
     - max delay of one core period and no hold check from the read latency
       setting (``u_config.cfg_rl``) to the PHY side's write taps
     - the setting changes only under the config fence, with the channel
       drained
   * - functional
     - max delay of one core period and no hold check to the ready, busy and
       dropped-count synchronizers
     - single-bit levels and a Gray-coded count, crossing into core_clk
   * - shift
     - no hold check from the reset pins to the reset synchronizers'
       asynchronous inputs
     - the synchronizers are bypassed in test mode and take no part in shift
   * - shift
     - no hold check to the D pins of the crossing synchronizers and write
       taps
     - with ``scan_en`` at 1 these flops load their scan input; the chains
       through them are timed at SI

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a layout session of its own, with only that
corner's libraries loaded, the extracted SPEF and propagated clocks, so that no
other corner's delays can enter it. A fast model that carried the slow
clock-to-output would hide hold misses at the chip top.

The models are written from a copy of the functional SDC without its
``set_driving_cell`` line, which make derives in ``build/r22/views``. OpenROAD's
``write_timing_model`` can add the clock ports' driving cell to every arc
(6 to 9 ps of clock-to-output at the slow corner on this block), which would be
optimistic for hold at the chip top. The driving cell and loads that the block
was closed against stay in the hand-off SDC (see Port budgets).

The functional models have no arcs on ``scan_clk``, ``test_mode`` and
``scan_en``, which are stopped or held at 0 in the functional mode.

The shift models are written the same way, one corner a session, from a copy of
the shift SDC that make derives without ``set_driving_cell`` and without the case
analysis on ``scan_en``. ``scan_en`` then gets setup and hold arcs of its own,
while ``test_mode`` stays at 1, so the clock muxes pass ``scan_clk`` to both
trees. Only the scan ports carry arcs. Freeing ``scan_en`` also opens paths from
the functional inputs to D pins, but no flop loads D during shift, so those
arcs would only make the chip top repair hold that is never needed. The
functional ports and ``test_mode`` are therefore static pins in these models.

These figures are read from the release 1.0 models (run 10) at the smallest
clock slew and load of their tables. The models carry no derates, which the chip top applies itself.
With the 5% derates the routed block gives ``scan_clk`` an insertion delay of
216 to 330 ps at SS and 135 to 211 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - shift model
     - SS
     - FF
   * - ``scan_clk`` insertion delay, rising edge
     - 227 to 314 ps
     - 142 to 201 ps
   * - largest setup at ``scan_in``
     - -64 ps
     - -77 ps
   * - largest hold at ``scan_in``
     - 207 ps
     - 143 ps
   * - setup and hold at ``scan_en``
     - 1034 ps, 325 ps
     - 513 ps, 208 ps
   * - clock-to-output at ``scan_out``, early to late
     - 398 to 469 ps
     - 234 to 268 ps

``scan_en`` reaches every scan flop and clock gate through its buffer tree,
which is why its setup is far above that of the chain inputs. It is still a
small part of the 10 ns shift period.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - every ``cl_`` pin (288), on M4 and M6, each bus in bit order
   * - east
     - every ``phy_`` pin (318), on M4 and M6, each bus in bit order, with
       ``phy_clk`` and ``phy_rst_n`` at the middle
   * - north
     - ``core_clk`` and ``core_rst_n`` at the middle, ``scan_clk``,
       ``test_mode``, ``scan_en`` and ``scan_in[11:0]``
   * - south
     - ``scan_out[11:0]``

The buses keep their bit order on both edges, so the neighbours' buses can
reach them without crossing.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - pin
     - provide
     - notes
   * - core_clk
     - 1.175 or 1.25 GHz, by bin
     - from the chip PLL, into the middle of the north edge
   * - phy_clk
     - 533 MHz
     - from the channel's own PHY, the same clock that times the PHY's port
       flops, asynchronous to core_clk
   * - scan_clk
     - 100 MHz
     - scan shift only, may stop in functional mode
   * - core_rst_n, phy_rst_n
     - active low
     - asserted asynchronously, in either order

The block synchronizes both reset pins into both domains itself, so no
external synchronizer is needed. The pins may be asserted and released in any
order, but both clocks must be running when the later one is released. A reset
of either pin alone resets the whole channel. What the ports show is the same
for ``core_rst_n`` alone, ``phy_rst_n`` alone and both together:

* From the assertion, without a clock edge and from power-up,
  ``cl_req_ready`` and ``cl_rsp_valid`` are 0, ``cl_chan_reset`` is 1,
  ``phy_cmd`` is NOP and ``phy_wdata_valid`` is 0. These five outputs pass one
  gate with the block's internal reset, which the pins clear through the reset
  synchronizers' asynchronous inputs. No timer traces that clear, so the
  assertion to the ports is not timed.
* After the later release, each side stays in reset for 2 synchronizer and 4
  more cycles of its own clock. The PHY side then drives NOP and ignores
  ``phy_rdata_valid`` for 64 phy_clk cycles, and signals the core through a
  two-flop synchronizer.
* ``cl_chan_reset`` falls and ``cl_req_ready`` rises at the same
  ``core_clk`` edge, and a request offered in that cycle is taken.

The interface note (section Resets) gives the exact sequence, and the section
below gives what the client must do while ``cl_chan_reset`` is 1.

In functional mode ``test_mode`` and ``scan_en`` must be 0. For scan shift set
``test_mode = 1`` and ``scan_en = 1`` and clock ``scan_clk``. Then each reset
synchronizer is bypassed by its own domain's pin, and the 12 chains run from
``scan_in[i]`` to ``scan_out[i]``.


Port budgets
------------

The block was closed against these external delays. In the functional mode
they count from the clock's mean arrival at the block's registers (see Clocks
and resets), in the shift mode from ``scan_clk`` in the same way. The chip must
keep its own side of every port within them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - mode
     - ports
     - clock
     - input delay
     - output delay
     - load
   * - functional
     - ``cl_*``
     - core_clk
     - 340 ps
     - 340 ps
     - 4 fF
   * - functional
     - ``phy_*``
     - phy_clk
     - 940 ps
     - 840 ps
     - 15 fF
   * - functional
     - ``scan_in*``, ``scan_en``, ``scan_out*``
     - core_clk
     - 340 ps
     - 340 ps
     - 4 fF
   * - shift
     - every data port, scan ports included
     - scan_clk
     - 4000 ps
     - 4000 ps
     - as above

Every minimum delay is 0. The block's constraints assume a BUFx4_ASAP7_75t_L
driving each input. Every input on ``core_clk`` or ``phy_clk`` goes straight
into a flop and every output comes straight from one, apart from the five
outputs that pass one gate with the internal reset and a buffer or inverter
(see Clocks and resets). In
the functional mode the scan ports are held quiet by ``scan_en`` at 0, and in
the shift mode ``test_mode`` and ``scan_en`` are held at 1. The reset pins have their own
bound of 450 ps (400 ps in the 1.25 GHz bin) to the synchronizers in the
functional mode, and the data budget in the shift mode.

The two latency bounds at the pins are 8 core cycles from a read taken at the
west pins to its command entering the crossing, and 2 phy_clk plus 6 core_clk
cycles (8.86 ns, 8.552 ns in the 1.25 GHz bin) from read data at the east pins
to the response at the west pins. The interface note gives their exact
measurement points.

Power
-----

The block's power pins are its VDD and VSS straps on M8 and M9, and the chip
grid connects to them from above. Straps alternate VDD and VSS within each
layer.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - notes
   * - M1, M2
     - east-west
     - 0.018
     - 0.27
     - rails on the standard-cell rows
   * - M5
     - north-south
     - 0.12
     - 5.4
     - 0.504 um at 1.35 um over each register file
   * - M6
     - east-west
     - 0.288
     - 10.8
     - sparse, to keep tracks for the return bus over the macro columns
   * - M7
     - north-south
     - 0.544
     - 10.8
     - 2.7 um pitch over each register file
   * - M8
     - east-west
     - 1.2
     - 5.4
     - pin
   * - M9
     - north-south
     - 1.6
     - 10.8
     - pin

The specification's limit on static IR drop is 3% per rail, and since the
block is flat it has taken the whole of that limit. With the supply held at
every M9 pin, the drop inside the block was 1.80% on VDD and 1.95% on VSS in
the 1.175 GHz bin and 1.90% and 2.06% in the 1.25 GHz bin (release 2.2, run 30;
release 2.1 read the same figures in runs 21 and 22). The chip grid's own
drop to these pins comes on top of that, so a chip that holds the whole path to
3% must bring the supply to the M9 pins within 3% less the larger rail's drop
(1.05% in the 1.175 GHz bin, 0.94% in the 1.25 GHz bin), or give the block a
share of its own budget.

For the chip's power and IR analysis use these macro figures, which are
estimates from typical-only models.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - each
     - total
   * - fakeregfile_128x64
     - 16
     - 2.5 mW
     - 40 mW
   * - fakeregfile_32x46
     - 8
     - 1.0 mW
     - 8 mW

The power of the standard cells comes from the activity of the sustained
workload run and is given in the run records.


Spare cells
-----------

The layout carries clusters of spare cells for fixes in metal and vias only
(287 in release 2.1, run 20). Each cluster holds two NAND2x1, two NOR2x1, two
INVx2, an AOI22x1, an OAI22x1, an XOR2x2 and a BUFx4, a scan-type flop
(SDFHx1), a flop with asynchronous set and reset (DFFASRHQNx1) and a TIEHIx1,
all RVT, in two rows around the cluster's centre. Every input is on the tie
cell and every output is open. From every standard cell, at least 60 spare
gates and 4 spare flops lie within 25 um (Manhattan); ``make spare-capacity``
measures it on the final DEF.

A fix uses a spare as follows:

- The spares are held (dont_touch) in the database from placement on. A fix
  releases the spares that it takes; the others stay held.
- It cuts the spare's inputs from the tie cell and wires them to the nets of
  the fix. Inputs that the fix leaves unused stay on the tie cell, which holds
  them at 1. A design cell whose function moves to a spare keeps its place and
  its inputs, with its output open.
- To clock a spare flop, it moves the clock pin from the tie cell to a leaf
  net of the clock tree of the region whose registers the fix extends, within
  reach of the cluster: a net driven by a ``clkbuf_leaf_*`` buffer below the
  region's gate (``u_cg_*``) for gated registers, or below a trunk tap for
  ungated ones. The pin adds 0.3 to 0.45 fF, but the wire to it counts for
  more: in the fix trial below, a flop 5.6 um from its leaf's registers added
  6.0 fF of wire to the leaf net, whose ten registers were then clocked 3.8 ps
  later (from 290.6 to 294.4 ps at the earliest), and the spare flop at
  297.9 ps. The region's figures in the clock report did not change, but a fix
  that clocks a spare flop checks hold on the leaf's registers and its
  region's skew again.
- The scan-type flop's ``SE`` is on the tie cell, so it loads ``SI``. A fix
  that uses it moves ``SE`` to the nearest ``scan_en`` buffer net, which is 0
  in function, and leaves ``SI`` on the tie cell. The flop stays off the scan
  chains.
- The reset flop's ``SETN`` and ``RESETN`` are held inactive by the tie cell.
  A fix that needs an asynchronous reset moves ``RESETN`` to the reset output
  of its domain's synchronizer (``u_core_reset`` or ``u_phy_reset``).

The clusters of release 2.1's final layout (run 20), with their centres in um
from the die's origin:

.. include:: spare_clusters.rst

Fix trial
~~~~~~~~~

A trial made a fix of this kind on release 2.1's final layout, in wires and
vias only (run 24; ``make spare-eco RELEASE=2.1`` at commit 5455c06). On each of
the four worst ``core_clk`` setup paths at SS, the gate nearest the capturing
end whose type the clusters carry moved to a free spare of the same function,
and one spare scan flop captured the first moved gate's output, clocked and
enabled as above. Only the touched nets were routed again, incrementally. The
trial then ran the sign-off's frozen check alone (base layers, ports, pins, pin
order and outline against the base;
``signoff/pluvialis_rts_r21_spare_eco.toml``), timed both modes at 0.800 ns
with the route gate, and compared the netlist with the RTL. With
``SPARE_ECO_PICK=farthest`` each gate took the farthest free spare within the
25 um reach instead, the case that the ECO budget prices. Figures of run 24, at
SS and 0.800 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path's capturing register
     - nearest spare
     - setup lost
     - farthest spare
     - setup lost
   * - ``u_return.cl_rsp_status[1]`` (INVx4 to INVx2)
     - 6.0 um
     - 32.7 ps
     - 24.9 um
     - 47.7 ps
   * - ``u_drain.owned[1]`` (BUFx4)
     - 6.9 um
     - 50.6 ps
     - 24.5 um
     - 64.5 ps
   * - ``u_client_if.stage_count[7]`` (NAND2x1)
     - 8.5 um
     - 46.4 ps
     - 24.5 um
     - 95.9 ps
   * - ``u_client_if.stage_count[8]`` (NAND2x1)
     - 7.3 um
     - 17.3 ps
     - 24.9 um
     - 47.3 ps

Every loss is under the 104 ps budget: the worst ``core_clk`` setup slack
went from +109.4 ps to +59.7 ps with the nearest spares and to +15.7 ps with
the farthest. Hold stayed at +11.0 ps at FF in both modes. The router left no
marker, and no antenna violation was found after global routing. The nearest
trial changed 15 nets, the farthest 17; no cell was added, removed, resized or
moved, and both netlists were equivalent to the RTL. The trial moved gates
without changing the function; a real fix changes it, and its own paths must
be timed.


Scan chains
-----------

Every flop of the block is a scan flop on one of 12 chains, except the 16 flops
of the two reset synchronizers, which have an asynchronous reset that no scan
flop of the kit has, and the spare flops. The chains were stitched by placement
and balanced to within one flop. Each scan flop has only an inverted output, so
a chain of odd length inverts its data from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 24 20

   * - chain
     - input
     - output
     - flops
     - inverts
     - clock trees, in shift order
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1535
     - yes
     - core_clk
     - none
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1535
     - yes
     - core_clk
     - none
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1535
     - yes
     - core_clk
     - none
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1535
     - yes
     - core_clk
     - none
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1534
     - no
     - core_clk
     - none
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1534
     - no
     - core_clk
     - none
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1534
     - no
     - core_clk
     - none
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1534
     - no
     - core_clk
     - none
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1534
     - no
     - core_clk
     - none
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1534
     - no
     - core_clk
     - none
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1534
     - no
     - core_clk, phy_clk, core_clk
     - ``scan_lockup_10_0``, ``scan_lockup_10_1``
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1534
     - no
     - core_clk, phy_clk, core_clk
     - ``scan_lockup_11_0``, ``scan_lockup_11_1``

Chains 10 and 11 pass from the core_clk tree into the phy_clk tree and back,
with a lockup latch at each change. In shift mode both trees are driven by
``scan_clk`` through the clock muxes, so the latches only cover the skew
between the two trees. The lengths are release 2.1's (run 23), from the scan
report of the flow and from the scan shift simulation of the routed netlist
(``make scan-shift``), which shifts every chain end to end.


Client behaviour on cl_chan_reset
---------------------------------

``cl_chan_reset`` is 1 from the assertion of any channel reset,
whether the chip pulsed ``core_rst_n``, ``phy_rst_n`` or both, until the edge
at which ``cl_req_ready`` first rises again. While it is 1 the client must:

* drop every outstanding read and config read from its list of expected
  responses, since none of them will be answered
* treat every write not yet known to have drained as lost, including writes
  that were only staged
* expect every configuration register at its reset value

The first response after ``cl_chan_reset`` falls belongs to the first read or
config read taken after it. A client that must know that its writes have
drained can send a config write followed by a config read. The config write
waits until every earlier write has reached the device, and the config read's
response then confirms it.
