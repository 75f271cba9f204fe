Runs 21 and 22: release 2.1's record runs in both bins
======================================================

Both runs signed off the same layout of release 2.1 in a clean clone with an
empty build folder (``/work/rel21``), whose flow rebuilt release 1.0's and
1.1's final DEFs to their recorded hashes (cdaa8be0..., 6302da23...) and
release 2.1's to sha256 3723862...cef60c, the same as run 20's. Each wrote its
rows to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - run
     - configuration, commit
     - command
     - verdict
   * - 21
     - ``pluvialis_rts_r21_g1175`` (0.851 ns), commit ``5da3f3c``
     - ``make signoff-bin RELEASE=2.1 BIN=1175 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed, 19 figures recorded (34 minutes, ``-j 8``)
   * - 22
     - ``pluvialis_rts_r21_g1250`` (0.800 ns), commit ``65aa986``
     - ``signoff run signoff/pluvialis_rts_r21_g1250.toml -j 6 --record``
     - SIGNOFF PASS, 29 passed, 19 figures recorded (40 minutes)

The first record run of the 1.25 GHz bin, at commit ``5da3f3c`` ahead of run 21,
died in its timing group: the kernel killed the sign-off for memory while a
dry run of CI ran beside it. Its own checks then stopped on a fault of the
hand-off SDC check, which read ``$mode_g1250`` as one shell variable; commit
``8f1a319`` braces it. Run 22 repeated the sign-off alone, at ``-j 6``. The
commits between ``5da3f3c`` and ``65aa986`` change the own checks, the
documents and the integration notes, not the layout or the constraints.

.. code-block:: text

   SIGNOFF PASS pluvialis_rts_r21_g1175: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pluvialis_rts_r21_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed   (both)
   PASS  clocks       13 of 13 items passed (both)
   PASS  slack        48 of 48 items passed (both)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.175 GHz bin (run 21)
     - 1.25 GHz bin (run 22)
   * - setup at SS (worst group: the arrival count's Gray crossing, 200 ps bound)
     - +67.1 ps
     - +67.1 ps
   * - setup at SS, core_clk group
     - +167.5 ps
     - +116.5 ps
   * - hold at FF
     - +9.6 ps
     - +9.6 ps
   * - ``clock_skew_ns``; clock slew
     - 32.1 ps; 23.6 ps
     - 32.1 ps; 23.6 ps
   * - power at TT on the workload, of it clock
     - 210.68 mW, 14.58 mW
     - 219.50 mW, 15.43 mW
   * - static IR drop, VDD and VSS
     - 1.80% (12.6 mV), 1.95% (13.7 mV)
     - 1.90% (13.3 mV), 2.06% (14.4 mV)
   * - read return, worst phase bin; issue rate
     - 6.130 ns of 8.858 ns; 95.9%
     - 5.862 ns of 8.552 ns; 95.8%
   * - utilization; cells placed
     - 70.96%; 97,313 with 3,731 spares
     - the same
   * - coverage; mutants
     - 100%, 99.7%; 96.7%, 95.0% (control)
     - the same

Own checks of each bin, at its period, in the main build of the same layout:
``make checks`` (SLVT share 3.29%, gated share 92.10%, clock report PASS in
func and shift, read issue 8 of 8 cycles, read return within the bound, gate
checks four runs, four-state check, scan shift 12 chains, shift-mode cuts,
spare capacity, gate share and issue rates), ``make check-views`` (both
hand-off SDCs within 0.5 ps), ``make route-gate`` and ``make check-floorplan``
all passed. ``make bin-timing RELEASE=2.1 BIN=1175`` times the layout in func at 0.851 ns in the
flow: core_clk +160.4 ps, crossings +66.7 ps, hold +11.0 ps at FF (at 0.800 ns the
flow's own final report gives +109.4, +66.7 and +11.0 ps). The worst regional enable slack is 394.3 ps at 0.851 ns and
343.3 ps at 0.800 ns; the gates are open 95.7% (0.800 ns) and 95.5% (0.851 ns)
of the core edges in ``test=workload``, and the issue rate script gives 95.8%
and 95.9%. ``make check-cases`` failed all 27 bad inputs as intended in each
bin (25 of the earlier releases' kind at the bin's period, and the two spare
cases: no spares, and the drain's column without them).

``make -f mk/checks.mk issue-rates`` alone stopped with no bench file list
(``/bench.f``), since ``BENCH_DIR`` came from the simulation include that only
the Makefile reads; ``make issue-rates``, which ``make checks`` runs, worked.
mk/checks.mk now sets the same folder when it is read alone (95.8% at 0.800 ns
so).

Not run here: the release run from a clean checkout with ``--release``, which
also rebuilds release 2.0's final DEF.

CI dry run and older releases
-----------------------------

``.ci/run`` on another clean clone of commit ``65aa986``, with HOME empty and
the machine's environment otherwise, pinned to three processors (``taskset -c
12-14``, ``FLOW_CPUS=12-14`` given to make): 35 passed, 0 failed, 47.5 minutes
(function 16.2, release 1.x 16.8, release 2.1 14.6). Run 22 and the checks of
both bins ran beside it on other processors. A first try with the whole
environment cleared (``env -i``) failed every layout step, since it dropped
``FLOW_HOME``; that was the try's fault, not CI's.

A second dry run on a clean clone of ``7be3d3a``, after the final timing scripts
became one: 35 passed, 0 failed, 50.5 minutes (function 16.8, release 1.x 18.0,
release 2.1 15.7).

Release 2.0 rebuilt from a copy of commit ``77d63c4``'s files to its recorded
final DEF (19548ff1...), and releases 1.0 and 1.1 in run 21's clone of
``4a043ff`` to theirs; no flow script changed after ``4a043ff``.
