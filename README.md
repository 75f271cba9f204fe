# Pluvialis-RTS

Pluvialis-RTS is the read-write turnaround scheduler for one RLDRAM 3 channel of a
packet-buffer line card. Clients on the west edge send reads, writes and configuration
requests over one valid/ready channel. Writes are SEC-DED encoded and staged, a hashed
8-way directory forwards reads that hit staged writes, and the others wait in 16 bank
queues. A scheduler places READ, WRITE and AREF commands around the device's write
latency and sends them through a two-clock crossing to the PHY on the east edge. Read
data is corrected and returned in request order. The block is built flat in ASAP7 at
1.175 GHz (core_clk) and 533 MHz (phy_clk), with 76,873 synthesized cells and 24
register files.

![Routed layout, 240 x 120 um core](runs/layout.png)

The routed layout of release 1.0 (run 10, commit `707fa27`; the same as runs 08 and 09):
staging and directory columns at the west, the bank queues and scheduler in the middle,
the return buffer and command crossing at the east.

## Targets

All figures come from run 10, the release run of the whole sign-off and the project's own
checks on a clean clone of commit `707fa27` ([runs/r10_release_1_0.rst](runs/r10_release_1_0.rst)),
unless the row names another source. The RTL is frozen at commit `39820a0`.

| target | limit | measured | source |
|---|---|---|---|
| core_clk setup, SS with 5% OCV | 0.851 ns period | +33.3 ps (sign-off); +23.3 ps (flow) | run 10 (slack, 48 of 48; `make route-gate`) |
| phy_clk setup | 1.876 ns period | +628.4 ps (flow) | run 10, `make route-gate` |
| hold, both modes, SS/TT/FF | 8 ps uncertainty | +7.1 ps (sign-off, func FF); +7.6 ps func and +4.2 ps shift (flow, FF) | run 10 (slack; `make route-gate`) |
| slew, capacitance, port buffers, clock slew | Liberty and SDC limits, 60 ps | all pass; clock slew 27.2 ps | run 10 (electrical, clocks) |
| issue rate, sustained workload | at least 85% | 95.9% (testbench, depth 14) | run 10, bench `test=workload` |
| read issue, west pins to crossing write | at most 8 core_clk cycles | 8 cycles over 40 reads | run 10, `make read-issue-latency` |
| read return, east to west pins | 2 phy_clk + 6 core_clk (8.858 ns) | 6.130 ns worst over 8 phase bins | run 10, `make return-latency` |
| insertion delay per clock | at most 380 ps | 321.2 ps core_clk, 296.1 ps phy_clk | run 10, `make route-clock-report` |
| skew per clock, flops and macro pins | at most 60 ps | 40.0 ps core_clk, 13.1 ps phy_clk | run 10, `make route-clock-report` |
| core_clk flops behind regional gates | at least 85% | 92.10% (15,391 of 16,712) | run 10, `make gated-share` |
| regional gate enables on propagated clocks | met | at least 377.2 ps of setup slack | run 10, `make route-clock-report` |
| SLVT share of cells | at most 35% | 3.19% of 87,954 cells (clock trees only) | run 10, `make vt-share` |
| static IR drop per rail | at most 3% | 1.80% VDD (12.6 mV), 1.95% VSS (13.7 mV) | run 10 (ir) |
| power, workload at TT | estimate | 208.1 mW | run 10 (power) |
| outline | 29,750 um2 (locked) | 242.676 x 122.580 um, 29,747 um2 | run 10 (goals) |
| starting utilization | 63% | 62.9% at the floorplan; 65.4% placed (cells, taps, macros) | run 10, `make check-floorplan` |
| cells | about 78,000 | 76,873 synthesized, 87,954 placed | run 10 |
| router DRC, sign-off DRC and LVS | none | 0; drc and lvs pass | run 10 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 19 of 20 (29 of 30 with the regional gate checks) | run 10; 29 of 30 from the sign-off's mutant check with the second testbench build (`make function` groups) at commit `1a34e8e` |

Figures through the register files rest on their typical-only Liberty views and are
estimates. The layout of runs 08, 09 and 10 is the same, byte for byte in its DEF.

## Status

**Release 1.0** is commit `707fa27` (tag `v1.0`), and it is **signed off**: on a clean
checkout of it with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
rebuilt the layout at the frozen outline (242.676 x 122.580 um) to GDS and views, the
whole sign-off gave **SIGNOFF PASS** with `--release` and an empty pending list (run 10:
29 checks pass, both modes, slow, typical and fast corners, figures within 2% of the
record), and every one of the project's own checks passed, each also failing on its own
bad input. Later commits change documents and run records, and turn the gate check's
bad input from a copy of an RTL file into a sed edit of it, which `make check-cases`
ran again at the last commit.

Closed: the RTL, frozen at commit `39820a0`, and its testbench (twelve runs, 100% line
and branch coverage, 28 of 30 and 19 of 20 mutants caught, 29 of 30 with the regional
gate checks); both Murphi models and the Python model; synthesis, scan (12 chains with
lockup latches), the clock trees with their regional gates, the frozen outline, routing
on M1 to M7 with power on M8 and M9, GDS, and the hand-off views (routed database, DEF,
GDS, LEF, functional and scan shift Liberty, netlist, SPEF, plain SDC of both modes,
clock report) with the integration notes; equivalence of the synthesized and final
netlists; timing in both modes at three corners, IR drop, power, DRC, LVS, crossings
and gate-level simulation in the sign-off.

Open:

- Two mutants survive although the bars are met: `copy_first` held in reset in the
  staging unit, and `read_forward` without its reset in the return path. No test that
  the interface note supports tells them apart from the design, and no proof was run
  ([doc/design_review.rst](doc/design_review.rst), rows Q2 and Q3). Bank group 3's
  clock enable held on changes power only. The regional gate checks catch it, but they
  are bound into the gate cells and so run in a second testbench build, which a release
  does not count.
- The staging gates stay open from the end of a write burst until the next write,
  because the drain window requests entries that staging still counts (row Q1). This
  costs clock power only and stays in the frozen RTL.
- The sign-off's notes in run 10 (commit `707fa27`): drc judged 65 of 325 windows; LVS
  traces metal to pins only, since ASAP7 has no LVS deck; 15 of 58,776 equivalence
  compare points rest on random simulation; the register files have typical-only views,
  so their paths, power and IR drop are estimates.
- The hand-off SDC names internal reference pins, so it reads with the netlist and not
  with the Liberty models, and the timer drops the exceptions' reasons, which the
  integration notes list. The router's timer and OpenSTA read a reference pin on an
  output delay with opposite early and late arrivals: on the layout of run 10, OpenSTA
  gives up to 33 ps more output slack (hand-off SDC check sessions at commit `4d11859`).
- STREAM_LEAD 3, 4 and 5 are legal but limit the issue rate to 57%, 71% and 84%; 6 and
  above keep the full rate (`make issue-rates` at commit `4081999`; specification,
  section Stream lead).
- Neither the model nor the testbench shows the fall in issue rate at small queue depths
  that the requirements expect (95.9% at depth 4, `make issue-rates` at commit
  `4081999`); the reason is given in the specification, section Rate budget.

## Building and testing

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
flow at full size from synthesis to the final routed timing, a gate that fails on
negative slack or a router DRC marker that [signoff/pending](signoff/pending) does not
list, the early sign-off on the placed design, the floorplan check and the equivalence
check of the final netlist. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator` | the twelve testbench runs in Verilator |
| `make model`, `make model-faults` | the Murphi models, and each pre-fix rule failing (outside CI, needs the Debian package rumur) |
| `make synth place cts route eco finish gds` | the flow stages; each restarts from the first stage whose inputs changed |
| `make checks` | the project's own checks: SLVT share, gated share, clock report, read-issue and read-return bounds, regional gate checks, four-state reset check, scan shift, shift-mode hold cuts |
| `make check-floorplan`, `make route-gate` | the floorplan, outline and scan targets on the placed design; slack and router DRC of the final layout |
| `make check-cases` | each of the project's checks on its own bad input, where it must fail |
| `make issue-rates` | the issue rate at other queue depths and stream leads (the specification's tables) |
| `make views`, `make check-views` | the hand-off views in `build/views` (GDS, LEF, functional Liberty at the slow, typical and fast corners, scan shift Liberty at the slow and fast ones, netlist, SPEF, routed database and DEF, plain SDC of both modes, per-region clock report), and a check that they agree and that each SDC reads alone and gives the block's own port slacks |
| `make signoff` | the layout from a clean checkout, the whole sign-off and the project's own checks; a release gives `SIGNOFF_ARGS=--release`, which compares its figures with runs/signoff.csv |

## Tools

The sign-off is the installed `signoff` command, which the project needs and never
changes. Synthesis, place and route, simulation and equivalence run on the team's tools;
[tools/README.rst](tools/README.rst) gives their versions and which one runs each step.
Verilator, OpenROAD (pictures), KLayout (GDS merge), Python 3 and, for `make model`,
rumur come from the machine.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register files' simulation models |
| `tb/`, `tests/` | testbench, directed cases, latency, four-state and scan-shift tops, bad inputs of the checks |
| `model/` | Python reference and issue-rate models, Murphi models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | one script per stage, and the flow's settings |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
