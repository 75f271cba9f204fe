Run 14: release 1.1, sign-off with ``--release`` (the reader crashed)
=====================================================================

On a clean clone of commit 4226d4d with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0's layout (final DEF
cdaa8be09fa155b33517c497d90ad97d0b8c6b80a3777829c54a8192d61537cf, as
eco/release_1_0.sha256 holds), ran the ECO stages (final DEF
6302da238f055aa15969ed57fb6b37b0553d341c6819d168becea9f697bf279c, as in run 13),
the GDS and the views, then ``signoff run signoff/pluvialis_rts_eco.toml -j 8
--release`` and the project's own checks, in 64 minutes on 12 processors. It
exited 2, because the sign-off failed.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 376 s
           note: placement: frozen.except allows 21 changes
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  bench        17 of 17 items passed, 720 s
   PASS  slack        48 of 48 items passed, 750 s
   ERROR rtl          0 of 1 items passed, 855 s
           error run: read_slang: yosys exited with -11: no output; see .../rtl/read_slang-written/read.log;
           read_verilog: yosys exited with 1: rtl/rts_ecc_encode.sv:10: ERROR: syntax error, unexpected '['
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  power        4 of 4 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 1854 s
   PASS  gatesim      24 of 24 items passed, 2151 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  mutants      2 of 2 items passed, 2403 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL pluvialis_rts_eco (not signed off): 29 passed; failed: rtl;
   not applicable: antenna, rebuilt, levels, faults

The rtl check could not run, so it failed. Its first reader, Yosys with
read_slang, died on a segmentation fault two minutes after it started (the
kernel log gives "yosys.bin ... segfault ... error 4"), with no output, while
the sign-off ran eight checks side by side. Its second reader, Yosys's own
Verilog reader, does not read SystemVerilog and stopped on the first packed
array port. The same read script, replayed on a copy of its three generated
files with the same command on 3 free processors of the same machine, ran to
the end (exit 0, 10 minutes, 8.8 GB), and the rtl check passed 7 of 7 in runs
12 and 13 on sources of the same content (rtl/ at a896d6f, and release 1.0's
sources with eco/rtl.patch, unchanged since 955d23c, at 955d23c). The crash is therefore not repeatable on this
input, and no cause was found. Every other check of the design passed, and the
record check found all 21 figures within their tolerance of runs/signoff.csv.
Release 1.1 is not signed off by this run.

The project's checks on the same clone all passed: the routing gate (setup
+23.3 ps at SS, hold +7.6 ps func and +4.2 ps shift at FF), SLVT share, gated
share 92.10%, the clock report, read issue, read return, the regional gate
checks over the whole run, the four-state reset check, the scan shift, the
shift-mode hold cuts, the floorplan check and the views check with both
hand-off SDC files read alone. All 22 bad inputs failed as intended.

The release run was made again on a new clean clone of the same commit, with
nothing else changed (`run 15 <r15_release_1_1.rst>`_), and passed. The crash
stays listed as a weakness of the reader: a release run can fail on it without
a fault of the design.
