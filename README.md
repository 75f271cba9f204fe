# Pluvialis-RTS

Pluvialis-RTS is the read-write turnaround scheduler for one RLDRAM 3 channel of a
packet-buffer line card. Clients on the west edge send reads, writes and configuration
requests over one valid/ready channel. Writes are SEC-DED encoded and staged, a hashed
8-way directory forwards reads that hit staged writes, and the others wait in 16 bank
queues. A scheduler places READ, WRITE and AREF commands around the device's write
latency and sends them through a two-clock crossing to the PHY on the east edge. Read
data is corrected and returned in request order. The block is built flat in ASAP7 at
1.175 GHz (core_clk) and 533 MHz (phy_clk), with 76,897 cells and 24 register files.

![Routed layout, 240 x 120 um core](runs/layout.png)

The routed layout of run 03: staging and directory columns at the west, the bank
queues and scheduler in the middle, the return buffer and command crossing at the east.

## Status

The design is **not signed off**. The figures below come from the layout of run 03,
which the CI script rebuilt unchanged from a clean clone of commit `ed6a0dc`, and from
the runs named in each row (records in [runs/](runs/)).

Closed: the RTL and its testbench (twelve runs, 100% line and branch coverage, 27 of 30
and 15 of 20 mutants caught), both Murphi models, the Python model, synthesis and
equivalence of the synthesized and final netlists, and a routed layout that meets setup
and hold in both modes at the slow, typical and fast corners with no router DRC marker.

Open (each is a row of [signoff/pending](signoff/pending)):

- IR drop: 17.0% on VDD and 16.7% on VSS against 3% (run 04). The grid is fed through
  six pin shapes on M9 only.
- Electrical: the scan_en tree misses the 320 ps slew limit at 21 clock-gate SE pins (run 04).
- Clock insertion delay: 413.8 ps on core_clk and 415.9 ps on phy_clk against 380 ps (run 03).
  The depth-16 layout of run 01 had 368 ps; the tree of the depth-14 layout has not been
  tuned again.
- STREAM_LEAD: the specification says a lead of 3 or more keeps the full issue rate, but
  the testbench measured 57% at 3, 71% at 4 and 85% at 5 (96% at the default of 8). Either
  the legal range or the pick pipeline has to change.
- Two mutants in control logic survive (write-after-read flags of banks 10 and 12) although
  the check's bar is met; the testbench does not yet make write mode start in that case.
- The full sign-off (drc, gatesim, equiv, rtl, crossings, clocks, sdc, constrained,
  exceptions) has not been run on this layout; the last whole run (run 02) was on the
  depth-16 layout and was stopped by memory before the timing group ended.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, SS with 5% OCV | 0.851 ns period | +32.0 ps WNS, 0 failing | 03 (flow), 04 (sign-off slack: 48 of 48 items pass) |
| phy_clk setup | 1.876 ns period | +648.8 ps | 03, 04 |
| hold, FF | 8 ps uncertainty | +9.6 ps core_clk, +9.8 ps phy_clk, +9.6 ps scan_clk | 03, 04 |
| issue rate, sustained workload | at least 85% | 95.9% (testbench, depth 14), 96.4% (model, depth 16) | bench `test=workload`, `model/issue_rate.py` |
| read issue, west pins to crossing write | at most 8 core_clk cycles | 8 cycles | `make read-issue-latency` |
| read return, east to west pins | 2 phy_clk + 6 core_clk (8.86 ns) | 6.13 ns worst over 8 phase bins | bench `test=return_latency` |
| insertion delay per clock | at most 380 ps | 413.8 ps core_clk, 415.9 ps phy_clk | 03, `make route-clock-report`, **open** |
| skew per clock, flops and macro pins | at most 60 ps | 46.6 ps core_clk, 18.0 ps phy_clk | 03, `make route-clock-report` |
| core_clk flops behind regional gates | at least 85% | 92.1% (15,391 of 16,712) | 03, `make route-clock-report` |
| regional gate enables on propagated clocks | met | at least 361 ps of setup slack | 03, `make route-clock-report` |
| SLVT share of cells | at most 35% | 0% (no SLVT cell is used) | `make vt-share` |
| static IR drop per rail | at most 3% | 17.0% VDD, 16.7% VSS | 04, **open** |
| starting utilization | 63% | 62.9% at floorplan, 68% routed | 03 |
| cells | about 78,000 | 76,897 at BANK_QUEUE_DEPTH 14 | 03 |
| router DRC | none | 0 | 03 |

Figures through the register files rest on their typical-only Liberty views and are
estimates.

## Building and testing

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench and mutants checks, the flow at full
size from synthesis to the final routed timing, a gate that fails on negative slack or a
router DRC marker that [signoff/pending](signoff/pending) does not list, the early
sign-off on the placed design, the floorplan check and the equivalence check of the
final netlist. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator` | the twelve testbench runs in Verilator |
| `make model`, `make model-faults` | the Murphi models, and each pre-fix rule failing (outside CI, needs the Debian package rumur) |
| `make synth place cts route eco finish gds` | the flow stages; each restarts from the first stage whose inputs changed |
| `make checks` | the project's own checks: SLVT share, gated share, clock report, read-issue bound, four-state reset check, scan shift |
| `make signoff` | the whole sign-off |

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
| `tb/`, `tests/` | testbench, directed cases, latency, four-state and scan-shift tops |
| `model/` | Python reference and issue-rate models, Murphi models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | one script per stage, and the flow's settings |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
