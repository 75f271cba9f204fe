# Release 2.2, the tape-out base of both speed bins, signed off in the 1.175 GHz bin: one
# layout of rtl/ and tb/ with spare cells, closed at core_clk 0.800 ns in release 1.1's
# outline and pins, and timed here at 0.851 ns.
include = "signoff/pluvialis_rts.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/r22/flow/1_synth.v"
def = "build/r22/flow/6_final.def"
gds = "build/r22/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pluvialis_rts.func.sdc"]
vars = { CORE_PERIOD_PS = "851" }

[[mode]]
name = "shift"
sdc = ["constraints/pluvialis_rts.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# The regional gate checks are bound into the clock gate cells, which the
# testbench proper must not do, so a second build of the testbench carries them.
# The coverage and mutant checks run it. The bench check, gate simulation and a
# release do not. Four short runs keep both builds within 40 s on the mutant
# check's flat RTL: idle periods, resets in traffic and idle, and mixed traffic.
[[extra_bench]]
top = "pluvialis_rts_tb"
files = ["tb/rts_tb_pkg.sv", "tb/rts_gate_checks.sv", "tb/rts_rldram_model.sv", "tb/pluvialis_rts_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ecc", "+test=core_reset", "+test=reset_idle", "+test=random +seed=7"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the twelve chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the two easternmost scan chains pass between the core_clk and phy_clk trees; transparent only in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_xing.read_gray", "u_cmd_xing.write_gray", "u_phy_seq.arrival_gray", "u_phy_seq.dropped_count_gray"]
reason = "Gray-coded pointers and counts, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_seq.phy_busy", "u_phy_seq.phy_side_ready"]
reason = "single-bit levels that hold for many cycles; the fence waits three cycles for them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.own_stage", "u_phy_reset.other_stage"]
reason = "asynchronous reset pin, asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_core_reset.other_stage", "u_phy_reset.own_stage"]
reason = "asynchronous reset pin, asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "static"
from = ["u_config.cfg_rl"]
to = ["u_phy_seq.write_odd", "u_phy_seq.write_tap"]
reason = "RL changes only under the config fence, when no command is held and no write data is pending on the PHY side"
