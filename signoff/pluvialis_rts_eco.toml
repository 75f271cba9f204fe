include = "signoff/pluvialis_rts.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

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

# Release 1.1 is an ECO on release 1.0's routed layout, which the flow rebuilds from
# release 1.0's sources (rtl/ and tb/ with the patches in eco/ taken off) and scripts.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = [
    "_086237_", "_099590_", "_099591_", "_114741_", "_114742_", "_114743_",
    "_114744_", "_114745_", "_114746_", "_114747_", "_114764_", "_114765_",
    "_114766_", "_114767_", "_122005_", "_122006_", "_122007_", "_127673_",
    "_127674_", "_127675_", "remap17786",
]
reason = "gates of release 1.0's drain request logic that drive nothing once the changed register inputs take their new cones; the ECO sweeps them (build/eco/patch/cones.txt lists them)"
