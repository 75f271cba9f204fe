Run 24: a fix in wires and vias with the spare cells of release 2.1
====================================================================

The trial (``flow/spare_eco.tcl``, ``make spare-eco RELEASE=2.1``) starts from
release 2.1's final layout (DEF sha256 3723862...cef60c, the layout of runs
20 to 23) in the main build folder. On each of the four worst core_clk setup
paths at SS and 0.800 ns it moves the gate nearest the capturing end whose type
the clusters carry to a free spare of the same function, and clocks one spare
scan flop from the leaf net of the first path's capturing register, with its D
on the first moved gate's output and SE on that register's scan enable net.
The spares taken are released from dont_touch, the touched nets lose their
wires, and only they are routed again, in an incremental global route and a
detailed route, on 4 threads. The layout session took 31 to 35 s.

Two picks were run, the nearest free spare (``build/r21/spare_eco``, built
with the trial script of commit ``6eba73d`` and again with that of ``1ed3838``,
to the same DEF, sha256
86d0b135258dc9ad9566e93047526977b98b776896c53c739223fab6545fab0e) and the
farthest within the capacity rule's 25 um (``SPARE_ECO_PICK=farthest``,
``build/r21/spare_eco_farthest``, commit ``1ed3838``).

.. list-table:: Setup at SS, 0.800 ns, on extracted wires
   :header-rows: 1

   * - path's capturing register, moved gate
     - before
     - nearest spare: distance, after
     - farthest spare: distance, after
   * - ``u_return.cl_rsp_status[1]``, INVx4 (LVT) to INVx2 (RVT)
     - +109.4 ps
     - 6.0 um, +76.7 ps (-32.7)
     - 24.9 um, +61.8 ps (-47.7)
   * - ``u_drain.owned[1]``, BUFx4 (LVT to RVT)
     - +110.3 ps
     - 6.9 um, +59.7 ps (-50.6)
     - 24.5 um, +45.9 ps (-64.5)
   * - ``u_client_if.stage_count[7]``, NAND2x1 (LVT to RVT)
     - +111.6 ps
     - 8.5 um, +65.2 ps (-46.4)
     - 24.5 um, +15.7 ps (-95.9)
   * - ``u_client_if.stage_count[8]``, NAND2x1 (LVT to RVT)
     - +112.7 ps
     - 7.3 um, +95.4 ps (-17.3)
     - 24.9 um, +65.4 ps (-47.3)

Every loss is under the ECO budget of 104 ps. The spare flop
(``spare_031_flop``, 5.6 um from the first moved gate) meets setup by
162.7 ps (143.4 ps in the farthest pick) and hold by 125.6 ps (135.0 ps). Its
leaf net ``clknet_leaf_29_u_cg_return_west_gclk`` went from 2.89 to 8.86 fF of
wire and 10 to 11 pins; the leaf's registers were clocked 3.8 ps later
(290.6 to 294.4 ps at the earliest) and the spare flop at 297.9 ps. The clock
report of the nearest trial (``make clock-report`` on its DEF and SPEF) gives
the same region figures as the base's but for 0.1 to 0.2 ps: core_clk 21.5 ps
nominal and 52.0 ps with OCV, scan_clk 22.9 and 56.4 ps, gated share 92.10%.

The trial's own checks (``make spare-eco``) passed in both picks:

.. code-block:: text

   metal_only: PASS, 170204 components, 639 pins and the power nets unchanged; 15 signal nets changed in wires, vias or connections
   check-cases: metal_moved failed as expected
   metal_only: FAIL, 1 components altered
   route-gate/drc                                          markers 0  pass
   route gate: PASS, 0 unlisted misses
   Verdict: EQUIVALENT (exit 0)

``scripts/metal_only.py`` and its bad input were later taken out (commit after
``eb9b487``), since they repeated the sign-off's frozen check; ``make
spare-eco`` now runs ``signoff run signoff/pluvialis_rts_r21_spare_eco.toml
--only frozen`` in their place, which read 0 changes to the base layers, ports,
pins, pin order and outline. The farthest pick changed 17 nets. In both, the route gate read core_clk
setup +59.7 ps (farthest +15.7 ps) and hold +11.0 ps at FF in func and shift;
no antenna violation was found after global routing.

Sign-off of the nearest trial (``make spare-eco-signoff RELEASE=2.1``,
``signoff/pluvialis_rts_r21_spare_eco.toml``: the 1.25 GHz bin's limits and
sections, with ``base_layers``, ports, pins, pin order and outline frozen
against release 2.1's final DEF), on commit ``77ef52a``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  slack        48 of 48 items passed, 647 s
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  clocks       13 of 13 items passed, 2282 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pluvialis_rts_r21_spare_eco: run once with --record, and commit it
   SIGNOFF FAIL pluvialis_rts_r21_spare_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed; the configuration had no record yet.
Run again with ``SIGNOFF_ARGS=--record`` on commit ``dadebc8`` (whose changes
after ``77ef52a`` are documents), the same configuration wrote its rows to
runs/signoff.csv and passed, 08:10 to 08:39 on ``-j 8``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 251 s
   PASS  slack        48 of 48 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1348 s
   PASS  clocks       13 of 13 items passed, 1528 s
   SIGNOFF PASS pluvialis_rts_r21_spare_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check read base_layers, ports, pins, pin order and outline with 0
changes each, and counted 0 cells added, removed, resized or moved and 15
nets routed again. Its figures against the base (run 23, 1.25 GHz bin): setup
at SS +67.1 ps on the arrival count's Gray crossing, as before; hold +9.6 ps;
power 219.51 mW (219.50); ``clock_skew_ns`` 32.1 ps; IR drop 2.06%; wire
752,156 um (752,034); 80,994 timed endpoints (80,992; the spare flop's D and
SE). Notes as in run 23, among them the rtl check's 13 of 58,777 compare
points on random cycles and drc on 65 of 325 windows. The trial is not a
release: ``--release`` was not run on it.

A dry run of ``.ci/run`` on a clean clone of ``d66c007`` (empty HOME, 3
processors) built release 2.1's layout and ran the trial as its last step
(179 s): the trial's DEF had the same sha256 (86d0b135...fab0e) and the same
figures, metal-only PASS, route gate PASS, EQUIVALENT; 36 passed, 0 failed in
54.4 minutes.

After the frozen check replaced ``scripts/metal_only.py`` (commit ``87b30e0``),
``make spare-eco RELEASE=2.1`` was run again in that clone on ``87b30e0`` (3
processors, the same empty HOME) and in the main build with both picks: frozen
5 of 5 with 15 and 17 nets rerouted, route gate PASS, EQUIVALENT, and the
nearest trial's DEF again 86d0b135...fab0e.
