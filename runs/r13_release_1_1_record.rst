Run 13: release 1.1's sources, the ECO's setup margin and the whole record
==========================================================================

Sources
-------

``rtl/`` and ``tb/`` now hold release 1.1 (commit b0789de; the make files that read it, dab3f4e). The patches in
``eco/`` still describe the change from release 1.0, and ``make
release-1-0-src`` takes them off a copy in ``build/release_1_0`` (a hunk that
does not apply exactly stops it; taking them off a copy that is already release
1.0 fails with "Unreversed patch detected"). The copy equals the files of
commit 707fa27 under ``rtl/`` and ``tb/`` one for one.

.. list-table:: Hashes before and after the move
   :header-rows: 1

   * - file
     - before (commit c2a331a, clean clone)
     - after (commit dab3f4e)
   * - release 1.0's final DEF, ``build/flow/6_final.def``
     - cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf
     - the same, built from the reverse copy, as eco/release_1_0.sha256 holds
   * - the ECO's edit, ``build/eco/patch/edit.tcl``
     - 0b2365845f0f0da9ee65b0d57219d7853ab6b72de0ecaf8a21fdbf395f7aa49c
     - the same
   * - the ECO's final DEF, ``build/eco/6_final.def``
     - 62591dbbf3e0f1fe102bdff52d9f66208aff08c87d5d63b52358c20f0aa119f5, also
       that of run 12 (commit 955d23c)
     - the same

No path leaked into a name or a netlist: the synthesized and final netlists of
both releases hold no source file name, so reading ``build/release_1_0/rtl``
for release 1.0 and ``rtl/`` for release 1.1 changed no hash.

The staging gate check now has release 1.0's own RTL as a bad input
(``gate-check GATE_RTL_RELEASE=1.0`` in ``make check-cases``). It fails as
release 1.0 did under the new check, on ``u_cg_stage_west`` at 804.195 ns in
``test=core_reset``, and the earlier edit of the window's request rule stays as
a second case.

The ECO's setup margin
----------------------

In run 12's layout the flow's worst setup slack at SS was +2.3 ps, on the path
from staging's ``drain_ptr`` through the compare and ``drain_rd`` into
``drain_requests[3]``. The second worst, +6.8 ps, ran from
``drain_requests[0]`` through the request count into the window's
``outstanding[0]``. The paths were read in the final database with the
positions of their cells.

.. code-block:: text

   arrival  pin                          cell                 place (um)
     800.0  eco_124813_/A                AND3x1_ASAP7_75t_R   (61.88 66.42)
     982.7  eco_132756_/Y                OR3x2_ASAP7_75t_L    (64.04 65.88)
    1012.2  eco_132758_/Y                NOR2x2_ASAP7_75t_L   (57.35 67.23)
    1031.6  eco_132759_/Y                INVx1_ASAP7_75t_L    (52.65 62.91)
    1068.5  eco_132761_/Y                AOI221x1_ASAP7_75t_L (50.87 59.94)
    1069.5  u_staging.drain_requests[3]$_DFF_P_/D            (61.34 64.53)

    915.9  eco_124145_/A                INVx1_ASAP7_75t_L    (65.88 63.18)
    981.5  eco_124145_/Y
    986.6  eco_124147_/A1               OA211x2_ASAP7_75t_R  (87.53 49.95)

Three causes showed in them:

- The new cells kept the sizes that synthesis had chosen for its own
  placement. ``eco_124145_``, an INVx1, drove a 25 um wire to the window and
  took 66 ps. Its provisional place, half way along that net, had no free site
  within 12 rows, so legalization moved it 23.1 um back to staging
  (DPL-9537).
- The last gates of the ``drain_requests[3]`` cone sat 10 um west of their
  register. Their provisional places are the mean of their nets' centres, and
  the AOI221's C input is a buffered control net of release 1.0 whose other
  pins lie 20 to 45 um south-west.
- The flow's repair round repairs only negative slack and to a margin of 0, so
  it resized 4 cells and stopped at +2.3 ps.

The ECO's place stage now repairs the new cells on placement estimates to a
setup margin of 25 ps (``ECO_SETUP_MARGIN``, release 1.0's worst slack of
+23.3 ps, which lies on a client response path that the ECO does not touch).
Every unchanged cell and every net that the patch did not touch is held with
dont_touch, so only new cells are resized and only touched nets can be
buffered, and the route stage routes the nets that the repair touched too.

.. list-table:: Flow slack at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - ECO form
     - after the ECO route
     - after the repair round
     - ECO's worst path
     - frozen check
   * - run 12's (commit c2a331a)
     - -28.3, 3 ends
     - +2.3 (4 cells resized), hold +7.6
     - +2.3, ``drain_requests[3]``
     - 10 of 10 (run 12)
   * - repair in the place stage, unchanged cells held by dont_touch only
     - +23.3
     - +23.3 (nothing to repair), hold +7.6
     - +26.6
     - fails: ``_089542_`` moved by one site (88.02 to 88.074 um)
   * - unchanged cells also locked during the repair (commit 7e9918b)
     - +23.3
     - +23.3 (nothing to repair), hold +7.6
     - +26.2, ``drain_requests[3]``
     - 10 of 10: 62 cells added, 21 removed, 0 resized, 0 moved, 150 nets
       rerouted

The repair moved a neighbour of a cell it had enlarged, although the neighbour
was dont_touch, so the stage locks every unchanged cell through the repair and
now stops if any of them moved. That guard was run once on the second form and
stopped it ("the repair moved 1 unchanged cells: _089542_"). On placement
estimates the repair took the worst slack from -21.5 to +15.6 ps; it resized 26
new cells, most to a lower threshold voltage, and added 1 buffer. It could not
reach the margin, because endpoints of release 1.0's own logic that read below
25 ps on placement estimates are held. After routing, the ECO's worst path is
+26.2 ps and the design's worst slack is release 1.0's +23.3 ps. The cone of
``drain_requests[3]`` still runs 10 um west and back, since the repair does not
move cells. It now meets with 3 ps more than the design's worst path, so it was
left as it is.

Whole record run
----------------

On a clean clone of commit a896d6f with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` rebuilt release 1.0's layout (final DEF cdaa8be0, as
recorded), ran the ECO stages (final DEF
6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, the same as
in the working tree), the GDS and the views. Its first sign-off run was killed
by the kernel for lack of memory after 156 s, while a CI dry run and an
equivalence run shared the machine; the project's own checks of that attempt
all passed. The sign-off was then run again on the same build folder, every
check in one run, with nothing else of its size on the machine, and wrote the
record in runs/signoff.csv (19 figures) in 55 minutes on 12 processors. The
project's own checks then passed on the same build: the routing gate, SLVT
3.19% of 87,995 cells, gated share 92.10%, the clock report (core_clk 238.0 to
321.2 ps, skew 40.0 ps; phy_clk 248.3 to 296.1 ps, skew 13.1 ps), read issue 8
cycles, read return 6.130 ns of 8.858, the regional gate checks over the whole
run, the four-state reset check, the scan shift (12 chains of 1,534 and 1,535
flops), the shift-mode hold cuts (38 endpoints), the floorplan check and the
views check with both hand-off SDC files read alone. All 22 bad inputs failed
as intended, release 1.0's RTL under the staging gate check among them.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 492 s
           note: placement: frozen.except allows 21 changes
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  slack        48 of 48 items passed, 1063 s
   PASS  equiv        6 of 6 items passed, 1436 s
   PASS  coverage     3 of 3 items passed, 1443 s
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 2195 s
   PASS  bench        17 of 17 items passed, 2553 s
   PASS  ir           2 of 2 items passed, 2799 s
   PASS  gatesim      24 of 24 items passed, 2832 s
   PASS  drc          3 of 3 items passed, 2961 s
   PASS  mutants      2 of 2 items passed, 3182 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 3268 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pluvialis_rts_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Against run 10 and run 12
   :header-rows: 1

   * - item
     - run 10, release 1.0
     - run 12, commit 955d23c
     - run 13, this ECO
   * - setup, hold (sign-off)
     - +33.3 ps, +7.1 ps
     - +21.1 ps, +7.1 ps
     - +33.3 ps, +7.1 ps
   * - setup at SS, hold at FF (flow)
     - +23.3 ps, +7.6 ps func and +4.2 ps shift
     - +2.3 ps, +7.6 and +4.2 ps
     - +23.3 ps, +7.6 and +4.2 ps
   * - frozen figures
     - not applicable
     - 61 added, 21 removed, 2 resized, 0 moved, 151 nets rerouted
     - 62 added, 21 removed, 0 resized, 0 moved, 150 nets rerouted
   * - power at TT, workload
     - 208.07 mW
     - 207.98 mW
     - 207.98 mW, of it 12.41 mW clock
   * - IR drop
     - 1.80% VDD, 1.95% VSS
     - 1.80%, 1.95%
     - 1.80% VDD (12.6 mV), 1.95% VSS (13.7 mV)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     - 100% (972 of 972), 99.7% (360 of 361)
   * - mutants, own testbench and both builds
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30 and 19 of 20; 29 of 30 with both builds
   * - cell area, wire length
     - 13,988.5 um2, 725,630 um
     - 13,992.6 um2, 726,062 um (record of run 11)
     - 13,992.7 um2, 726,020 um

The only unreached branch is the window's refill-wait limit at
rtl/rts_drain.sv line 134. ``make refill-wait-proof`` proves by k-induction
that the wait never passes 3 cycles in release 1.1, so no stimulus reaches the
limit of 8 (design review row Q5); on release 1.0's RTL the same proof fails at
step 7 (``make refill-wait-proof-case``). The branch stays listed as unreached,
with no exclusion.

Equivalence of release 1.0's netlist with release 1.1's RTL
-------------------------------------------------------------

``make equivalence-release-1-0 EQ_BUDGET_S=4500 EQ_THREADS=4 FLOW_CPUS=0-3``,
on four processors that nothing else used, ended undecided after its whole
budget: "Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran
out" (4,500 s wall, 10,865 s of processor time, 3.0 GB). It compared no point
and named none as differing: it had not finished pairing 18,580 stores of the
reference with 20,208 of the netlist. The check stays listed as undecided. The
cone comparison of the two synthesized netlists names ``outstanding[0..2]`` and
``drain_requests[0..3]``, the registers that the change names, and the first
form of the change had been named by the checker as differing at exactly
``drain_requests[0..2]`` and ``outstanding[0..2]`` (run 11).

Other checks
------------

- Regional gate shares (``make gate-share`` at commit a896d6f, the same as at
  955d23c): staging gates open in ``test=reset_idle`` 17.7% of core_clk edges
  with release 1.0's RTL and 11.2% with release 1.1's, in ``test=core_reset``
  92.9% and 72.0%, in ``test=workload`` 98.6% and 98.4%; all eight gates in
  ``test=reset_idle`` 18.0% and 16.4%.
- CI dry run of ``.ci/run`` on a clean clone of commit a896d6f with an empty
  HOME, pinned to 3 processors while the record run used the other 12: 20
  passed, 0 failed, 53.7 minutes (function 1,549 s, of it mutants 1,545 s; early
  663 s; the cone search 369 s). A first attempt started with an empty
  environment lost the kit's path and failed every step; it was stopped and is
  not counted.
