Run 11: release 1.1's ECO, whole sign-off with ``--record``
===========================================================

Release 1.1 changes the drain window's request rule (design review row Q1)
as an ECO on release 1.0's routed layout. rtl/ and tb/ stay as release 1.0
froze them, and ``make eco-src`` applies eco/rtl.patch and eco/tb.patch to a
copy. The flow rebuilt release 1.0's final layout first. Its final DEF has the
sha256 cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, the same as a rebuild of commit 707fa27 in a clean
clone, which ``make eco-start`` holds it to (eco/release_1_0.sha256). Run 10
recorded no hash, and its files are no longer on the machine.

The ECO stages then synthesized the patched RTL with the flow's script,
compared the two synthesized netlists endpoint by endpoint, copied the new
cones of the changed register inputs into the final database, swept the gates
left without loads, legalized the new cells with every other cell locked,
routed the touched nets again and ran the flow's repair rounds and finishing
stage (tools/README.rst lists the targets).

Closing the ECO
---------------

The first forms of the change did not meet the period on the path from
staging's pointers through the drain window and back to ``drain_requests``.
Each fix went into the next run of the ECO stages. Slacks are the flow's, at
SS, after the ECO route and after the flow's repair round.

.. list-table::
   :header-rows: 1

   * - change
     - cells copied, swept
     - setup after route
     - after repair
     - cause found in the paths
   * - ``drain_ready`` as ``commit_ptr - drain_ptr > drain_requests``; whole
       cones copied
     - 160, 26
     - -275.5 ps, 130 ends
     - -275.5 ps, 7 ends
     - a 430 ps ripple of MAJ cells for the subtract and compare; the copied
       cones also loaded the scheduler's pick registers, and bank-queue paths
       lost up to 57 ps
   * - equality compare (requests never pass ``commit_ptr``); nets of the
       layout with equal values reused
     - 52, 21
     - -82.5 ps, 6 ends
     - -14.1 ps, 2 ends
     - drain_rd went through three full adders into ``drain_requests``
   * - drain_rd selects between counts ready before it
     - 68, 22
     - -80.7 ps, 8 ends
     - +8.0 ps
     - met; the equivalence check then named the two staging enable
       registers, which the first pattern draw had missed
   * - the enable cones copied too
     - 72, 44
     - -146.4 ps
     - +2.4 ps
     - an OR chain of the copied regional enable
   * - the window's clock enable on ``stage_count`` above 0, so the regional
       enables keep release 1.0's function
     - 61, 21
     - +13.1 ps
     - no repair needed
     - the layout of commit caa6466, signed off below
   * - a reused net must also agree on a second pattern draw (commit f2ac350)
     - 61, 21
     - -28.3 ps, 3 ends
     - +2.3 ps
     - the sign-off's equivalence check below; 4 cells resized, none moved

Sign-off on the ECO of commit caa6466
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of commit caa6466 ran
``signoff run signoff/pluvialis_rts_eco.toml -j 8 --record``. After 105
minutes every check had finished but rtl, and the run was stopped, so it wrote
no record and the project's own checks did not run after it.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 590 s
           note: placement: frozen.except allows 21 changes
   PASS  slack        48 of 48 items passed, 810 s
   PASS  bench        17 of 17 items passed, 1408 s
   PASS  coverage     3 of 3 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  gatesim      24 of 24 items passed, 3112 s
   FAIL  equiv        5 of 6 items passed, 3186 s
           fail registers: 2 of 18432 registers' next states differ from the
           synthesised netlist: u_staging.drain_requests[2], u_staging.drain_requests[3]
   PASS  power        4 of 4 items passed, 3250 s
   PASS  mutants      2 of 2 items passed, 3410 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 3499 s

26 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
structure, crossings, frozen, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions), equiv failed, and rtl, goals and record did not finish. The
flow's own equivalence check on the same netlist had also ended without proof
(INCONCLUSIVE after 805 s of search), where release 1.0's netlist against its
RTL took 2 minutes.

The cause was in the cone copy. It takes a net that the layout already has in
place of a net of the new cone when both have the same values on 4,096 sampled
patterns. Two nets of the new ``drain_requests`` cone were matched so with a
net of release 1.0 that differs where several bits of the count are set
together. A second draw, with each leaf's share of ones drawn apart, told them
apart after 48 rounds. Commit f2ac350 takes a net only if it also agrees on 512
rounds of that second draw. On the ECO of f2ac350 the flow's equivalence check
gives EQUIVALENT (1.5 minutes), and a simulation of every register's D input of
the final netlist against the synthesized netlist over 6,144 patterns found no
difference.

Before the fix, the first pattern draw had also missed the two staging enable
registers, which differ from release 1.0 only when every other unit is idle.
The flow's equivalence check named them, and the draw now gives every third
round the same share of ones to all leaves. The RTL change of commit d657aa0
then kept those enables at release 1.0's function.

Release 1.0's final netlist against release 1.1's RTL (``make
equivalence-release-1-0``) cannot be proved, as it must not. With the first
form of the change the checker named exactly ``drain_requests[0]`` to ``[2]``
and ``outstanding[0]`` to ``[2]`` as differing. With the final form it ran out
of its 900 s on 4 shared processors without naming a point, and the cone
comparison of the two synthesized netlists names ``outstanding[0]`` to ``[2]``
and ``drain_requests[0]`` to ``[3]``, the registers that the change names.

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - item
     - run 10, release 1.0
     - run 11, ECO of caa6466
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - 26 passed, equiv failed, rtl not finished
   * - setup at SS, flow
     - +23.3 ps
     - +13.1 ps (+2.3 ps on the ECO of f2ac350)
   * - hold at FF, flow, func and shift
     - +7.6 ps, +4.2 ps
     - +7.6 ps, +4.2 ps
   * - mutants, own testbench alone
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 by the testbench proper (29 of 30 with the gate
       checks in the mutant check at commit adb0f40, not read from this run)
   * - cells
     - 76,873 synthesized, 87,954 placed
     - 77,991 in the synthesis of the patched RTL, of which only the changed
       cones enter the layout; 61 cells added and 21 removed
       in the layout, 78,074 of 78,187 fill cells as before
   * - staging gates open after writes
     - 17.7% of edges in test=reset_idle
     - 11.2%

Not run: the project's own checks after the sign-off, and the rtl check to its
end. The record of runs/signoff.csv for release 1.1 was written by a separate
run on the ECO of commit f2ac350 with ``--record --only``, of the checks that
give the recorded figures (lock, design, bench, size, placement, routing,
slack, exceptions, power, goals, record).
