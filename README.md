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

The routed layout of run 05 (commit `9452dc3`): staging and directory columns at the west, the bank
queues and scheduler in the middle, the return buffer and command crossing at the east.

## Status

The design is **not signed off**. Each figure below names its run and commit (records in
[runs/](runs/)).

Closed: the RTL and its testbench (twelve runs, 100% line and branch coverage, 27 of 30
and 15 of 20 mutants caught), both Murphi models, the Python model, synthesis and
equivalence of the synthesized and final netlists, and a routed layout that meets setup
and hold in both modes at the slow, typical and fast corners with no router DRC marker.

Open (the sign-off misses are rows of [signoff/pending](signoff/pending)):

- IR drop: the sign-off measured 17.0% on VDD and 16.7% on VSS against 3% on the grid of
  run 05. The grid of commit `c87edd6` (run 06) gives 1.80% and 1.95% in our own analysis,
  set up like the sign-off's, but the sign-off's ir and drc checks have not run on it.
- phy_clk insertion delay on the landed layout is 376.9 ps against 380 ps (run 06), only
  3 ps in hand; run 05 had 361.4 ps.
- STREAM_LEAD: the specification says a lead of 3 or more keeps the full issue rate, but
  the testbench measured 57% at 3, 71% at 4 and 85% at 5 (96% at the default of 8). Either
  the legal range or the pick pipeline has to change.
- Two mutants in control logic survive (write-after-read flags of banks 10 and 12) although
  the check's bar is met; the testbench does not yet make write mode start in that case.
- No whole sign-off has run on the depth-14 layout: drc, lvs, gatesim, equiv, rtl,
  structure and crossings were last judged on the depth-16 layout (run 02, stopped by
  memory; lvs passed there, drc, gatesim, equiv and rtl gave no verdict). The timing and
  layout groups pass on run 05 except ir.
- RTL freeze has not been declared, and coverage is not yet part of CI.

## Targets

Run 05 is the layout of commit `9452dc3` with the sign-off's timing and layout groups;
run 06 is the landed layout (commit `c87edd6`, the new power grid), which went through
the CI flow but not yet through the sign-off. RTL and testbench figures come from the CI
run of commit `9452dc3`; the RTL and testbench have not changed since.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup, SS with 5% OCV | 0.851 ns period | +34.1 ps (sign-off); +36.5 ps (flow, run 06) | 05 `9452dc3` (48 of 48 slack items pass); 06 `c87edd6` |
| phy_clk setup | 1.876 ns period | +443.1 ps (sign-off); +651.9 ps (flow) | 05 `9452dc3`; 06 `c87edd6` |
| hold, both modes, SS/TT/FF | 8 ps uncertainty | +8.9 ps (sign-off); +9.1 ps (flow) | 05 `9452dc3`; 06 `c87edd6` |
| slew, capacitance, port buffers | Liberty and SDC limits | all pass | 05 `9452dc3` (sign-off electrical) |
| issue rate, sustained workload | at least 85% | 95.9% (testbench, depth 14); 96.4% (model, depth 16) | CI bench `test=workload`, `9452dc3`; `model/issue_rate.py`, `90ae113` |
| read issue, west pins to crossing write | at most 8 core_clk cycles | 8 cycles over 40 reads | `make read-issue-latency`, `a1da10a` |
| read return, east to west pins | 2 phy_clk + 6 core_clk (8.86 ns) | 6.13 ns worst over 8 phase bins | CI bench `test=return_latency`, `9452dc3` |
| insertion delay per clock | at most 380 ps | 365.5 ps core_clk, 376.9 ps phy_clk (run 05: 360.0, 361.4) | 06 `c87edd6`, `make route-clock-report` |
| skew per clock, flops and macro pins | at most 60 ps | 43.7 ps core_clk, 20.7 ps phy_clk | 06 `c87edd6`, `make route-clock-report` |
| core_clk flops behind regional gates | at least 85% | 92.1% (15,391 of 16,712) | 06 `c87edd6`, `make route-clock-report` |
| regional gate enables on propagated clocks | met | at least 364 ps of setup slack | 05 `9452dc3`, `make route-clock-report` |
| SLVT share of cells | at most 35% | 0% of 89,004 cells | 06 `c87edd6`, `make vt-share` |
| static IR drop per rail | at most 3% | 1.80% VDD, 1.95% VSS (own analysis); sign-off 17.0% / 16.7% on the old grid | 06 `c87edd6`; 05 `9452dc3`; **open** |
| starting utilization | 63% | 62.9% at floorplan, 68% routed | 06 `c87edd6` |
| cells | about 78,000 | 76,897 at BANK_QUEUE_DEPTH 14 | 03 `39820a0` |
| router DRC | none | 0 | 06 `c87edd6` (route gate); 05 `9452dc3` (sign-off routing passes) |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 15 of 20 | coverage on `ed6a0dc`; mutants in the CI run of `9452dc3` |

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
| `make views`, `make check-views` | the hand-off views in `build/views` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC of both modes), and a check that they agree |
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
