Run 04: sign-off timing and layout groups on run 03
===================================================

``signoff run signoff/pluvialis_rts.toml --only timing,layout -j 8`` on the
layout of run 03. Every timing item that finished passed, with two
exceptions:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   fail slew/func/SS: 21 pins over; worst u_cg_stage_west.u_icg/SE 0.4004 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           fail drop/VDD: 16.973 % (at most 3), 119 mV at u_return.g_forward_column[2].u_buffer.u_regfile
                      fail drop/VSS: 16.697 % (at most 3), 117 mV at u_return.g_forward_column[3].u_buffer.u_regfile
                      note: static, with ideal supplies: VDD over its 6 pin shapes on M9

The shift-mode removal and hold misses of run 02 are gone, and so are the
port-buffer failures.

- The slew misses are on scan_en, which reaches the SE pins of the regional
  clock gates through the end of its buffer tree. The tree is rebuilt with a
  slew target at those pins.
- The IR drop comes from feeding each rail over only six pin shapes on M9,
  far from the forward-buffer macros. The grid needs block pins along every
  top strap. This stays open until the grid is redone.

The clocks, sdc, constrained and exceptions checks had not reported when the
run was read; they are judged in the next whole run.
