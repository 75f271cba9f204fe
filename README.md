# Pluvialis-RTS

Pluvialis-RTS is the read-write turnaround scheduler for one RLDRAM 3 channel of a
packet-buffer line card. Clients on the west edge send reads, writes and configuration
requests over one valid/ready channel. Writes are SEC-DED encoded and staged, a hashed
8-way directory forwards reads that hit staged writes, and the others wait in 16 bank
queues. A scheduler places READ, WRITE and AREF commands around the device's write
latency and sends them through a two-clock crossing to the PHY on the east edge. Read
data is corrected and returned in request order. The block is built flat in ASAP7 at
1.175 GHz (core_clk) and 533 MHz (phy_clk), with about 77,000 synthesized cells and 24
register files. Release 2.0 is a faster grade of the same design for a 1.25 GHz core
clock (core_clk 0.800 ns), laid out anew in release 1.1's outline and pins. Release 2.1
is the tape-out base of both bins: one layout of release 1.1's RTL at 0.800 ns, with
spare cells, signed off at 0.851 ns and at 0.800 ns.

![Routed layout, 240 x 120 um core](runs/layout_r21.png)

The routed layout of release 2.1 (run 20): staging and directory columns at the west,
the bank queues and scheduler in the middle, the return buffer and command crossing at
the east. Release 2.0's layout is [runs/layout_g1250.png](runs/layout_g1250.png) and
release 1.1's, the ECO on release 1.0's, is [runs/layout.png](runs/layout.png).

## Release 2.1, the tape-out base

Release 2.1 lays out release 1.1's RTL and testbench (`rtl/`, `tb/`, unchanged) once, in
release 1.1's outline and pins, closed at core_clk 0.800 ns, and signs it off twice from
the same netlist, DEF and GDS: `pluvialis_rts_r21_g1175` at 0.851 ns under the
requirements' limits (`signoff/pluvialis_rts_r21_g1175.toml`, `design.json`) and
`pluvialis_rts_r21_g1250` at 0.800 ns under the grade's
(`signoff/pluvialis_rts_r21_g1250.toml`, `design_g1250.json`). Every make target takes
`RELEASE=2.1`, builds the layout in `build/r21` and runs the checks and views of the bin
that `BIN` names (1250 by default) at that bin's period; `make signoff RELEASE=2.1`
rebuilds releases 1.0, 1.1 and 2.0 to their recorded final DEFs
(`signoff/final_defs.sha256`) and runs both bins.

The base carries 287 clusters of spare cells (ten gates, two flops and a tie cell each),
so that a later fix can be made in wires and vias only. From every standard cell at
least 60 spare gates and 4 spare flops lie within 25 um, measured Manhattan, as a fix
routes. The specification derives the setup cost of such a fix at SS, a spare gate with
25 um of wire to it and back, as 104 ps (the plan estimated 40), and the base is closed
with that slack on every core_clk path: the repair margin is release 1.x's 5 ps plus the
budget, and data cells on the paths still under it take SLVT by slack, after the trees,
at global route and once more on the routed design, where the twins share footprint and
pins and no wire moves. Repeaters and region placement were not needed, since the paths
that bind are over 600 ps of cells and under 20 ps of wire (run 20).

Every clock meets 380 ps of insertion delay and 60 ps of skew in every mode where it
runs, both as the nominal spread and with the constraints' OCV derates and common-path
credit (`make clock-report`). The `phy_clk` root delay is sized from the `scan_clk` pin
in shift, and after routing clock cells step down from SLVT, one threshold at a time,
to even out core_clk's early leaves and the two trees in shift. Releases 1.0, 1.1 and
2.0 miss 60 ps: their `phy_clk` root delay, sized in func, left the `phy_clk` tree about
45 ps early in shift, which is what the sign-off's `clock_skew_ns` of 65.9 and 69.2 ps
measured (run 19). Release 1.x misses a target of the requirements there, and release
2.1 meets it.

| figure | release 1.1 (run 15) | release 2.0 (run 17) | release 2.1 (run 20 layout; runs 21 and 22, the record runs of commits `5da3f3c` and `65aa986`; run 23, the release run of `7796af4`, read the same sign-off setup, hold, clock_skew_ns, power, IR drop, issue rate, read return and frozen figures) |
|---|---|---|---|
| core_clk period | 0.851 ns | 0.800 ns | 0.800 ns layout; bins 0.851 ns and 0.800 ns |
| setup at SS, sign-off | +33.3 ps | +24.2 ps | 0.800 ns: +67.1 ps (the arrival count's Gray crossing, bounded at 200 ps), core_clk +116.5 ps; 0.851 ns: +67.1 ps (the same crossing), core_clk +167.5 ps |
| setup at SS, flow on the routed design | +23.3 ps | +15.1 ps | 0.800 ns: core_clk +109.4 ps, crossings +66.7 ps; 0.851 ns: core_clk +160.4 ps, crossings +66.7 ps |
| ECO budget, slack against it | none | none | 104 ps; core_clk +109.4 ps in the flow; the crossing's four bits keep +66.7 ps, where no fix can put a gate |
| hold at FF, sign-off; flow func and shift | +7.1 ps; +7.6, +4.2 ps | +8.4 ps; +9.5, +9.5 ps | +9.6 ps at both periods; +11.0, +11.0 ps at both periods |
| core_clk, func: insertion; nominal spread; spread with OCV | 321.2; 39.1; 71.7 ps | 313.1; 37.4; 64.0 ps | 312.5; 21.5; 52.0 ps |
| phy_clk, func | 296.1; 11.3; 29.2 ps | 291.0; 12.6; 27.9 ps | 341.8; 16.5; 32.7 ps |
| scan_clk, shift | 333.4; 71.4; 103.5 ps | 322.9; 68.0; 98.3 ps | 323.9; 22.9; 56.4 ps |
| sign-off's `clock_skew_ns` (scan_clk, shift, SS) | 69.2 ps | 65.9 ps | 32.1 ps |
| gated share; worst regional enable slack | 92.10%; 377.2 ps | 92.10%; 346.6 ps | 92.10%; 343.3 ps at 0.800 ns |
| SLVT share of cells | 3.19% (clock trees) | 3.07% (clock trees) | 3.29% of 97,313: clock trees and 623 data cells |
| power at TT on the workload, of it clock | 207.98 mW, 12.41 mW | 216.63 mW, 12.96 mW | 219.50 mW, 15.43 mW (0.800 ns); 210.68 mW, 14.58 mW (0.851 ns) |
| leakage at TT and SS; standard cells; spares | 3.21, 3.92 mW; 0.12, 0.83 mW | 3.21, 3.94 mW; 0.12, 0.85 mW | 3.24, 4.21 mW; 0.150, 1.120 mW; 0.5, 7.3 uW (0.3% and 0.7% of the cells') |
| static IR drop, VDD and VSS | 1.80%, 1.95% | 1.90%, 2.06% | 1.90% (13.3 mV), 2.06% (14.4 mV) at 0.800 ns; 1.80%, 1.95% at 0.851 ns |
| read issue, 8 core cycles | 8 cycles (6.81 ns) | 8 cycles (6.40 ns) | 8 cycles at both periods (6.81 and 6.40 ns) |
| read return, worst of 8 phase bins | 6.130 of 8.858 ns | 5.862 of 8.552 ns | 5.862 of 8.552 ns (0.800 ns); 6.130 of 8.858 ns (0.851 ns) |
| issue rate, sustained workload | 95.9% | 95.8% | 95.8% (0.800 ns); 95.9% (0.851 ns) |
| cells synthesized; placed with and without spares | 77,967; 87,995 | 77,497; 88,874 | 77,497; 97,313 and 93,582 |
| utilization (sign-off) | 67.1% | 67.4% | 70.96% |
| spares | none | none | 287 clusters: 2,870 gates, 574 flops, 287 tie cells; 3.83% of cells, 1.79% of the core; at least 64 gates and 12 flops in reach of every cell (rule 60 and 4) |
| frozen check against release 1.1 | not applicable | 4 of 4 | 4 of 4 in both bins: ports, pins, pin order, outline unchanged |

Release 2.1's clock report per region, at 0.800 ns on the routed design (run 20, `make
route-clock-report`; ps: insertion
with derates; nominal spread; spread with OCV). In shift the regions read the same
spreads and 11.4 ps more insertion.

| region | core_clk | scan_clk, shift |
|---|---|---|
| trunk (ungated) | 312.5; 21.5; 49.6 | 323.9; 21.5; 49.6 |
| bank groups 0 to 3 | 300.2 to 309.0; 9.6 to 17.7; 26.0 to 32.2 | 311.6 to 320.4; same spreads |
| return east, west | 303.4, 298.9; 12.6, 8.0; 31.0, 20.7 | 314.8, 310.3 |
| staging east, west | 301.3, 307.7; 10.6, 16.5; 29.8, 34.2 | 312.7, 319.1 |
| phy_clk tree | 341.8; 16.5; 32.7 (func) | 317.1; 16.5; 32.7 |

The spares cost 3.83% of the cells (run 20, `make spare-capacity`), about twice the plan's 2%: the Manhattan reach
covers 1,250 um2 where a circle of 25 um covers 1,963, and the macro columns with their
halos take half of the grid's places, so 197 of the 287 clusters stand along halos,
channels and edges. The spares leak 0.3% of the standard cells' leakage at TT.

A fix trial on the base (`make spare-eco RELEASE=2.1`, run 24 on commits `1ed3838` to
`dadebc8`, [runs/r24_spare_eco_trial.rst](runs/r24_spare_eco_trial.rst)) moved one gate
on each of the four worst core_clk paths to a spare of the same function and clocked a
spare flop from a leaf net, in wires and vias only: 15 nets routed again incrementally
(17 with the farthest spares), no cell added, removed, resized or moved, no router
marker, the netlist equivalent to the RTL. With
the nearest spares (6.0 to 8.5 um) the paths lost 17.3 to 50.6 ps of setup at SS; with
the farthest within the 25 um reach (24.5 to 24.9 um, `SPARE_ECO_PICK=farthest`) 47.3
to 95.9 ps, within the 104 ps budget, leaving core_clk +59.7 and +15.7 ps at 0.800 ns.
The spare flop's wire moved its leaf's ten registers 3.8 ps later, more than the half
picosecond that the integration notes first gave; they now give the measured figure.
The trial's layout printed SIGNOFF PASS pluvialis_rts_r21_spare_eco (29 checks, with
`--record`, not `--release`), its frozen check reading 0 changes to the base layers,
ports, pins, pin order and outline against release 2.1's final DEF.

## Release 2.0, the 1.25 GHz grade

Release 2.0 lays out release 1.1's RTL and testbench (`rtl/`, `tb/`, unchanged) with
core_clk at 0.800 ns in place of 0.851 ns. phy_clk, scan_clk, the port budgets in ps
and every other target are those of release 1.1. It is a drop-in for release 1.1: the
sign-off's frozen check of the grade finds no change in ports, pin shapes, pin order
or outline against release 1.1's final layout. Its design file is `design_g1250.json`
and its sign-off configuration `signoff/pluvialis_rts_g1250.toml`, which includes only
the grade's limits. Every make target takes `RELEASE=2.0` and then builds into
`build/g1250` (flow, views, checks). The constraints take the core period from
`CORE_PERIOD_PS`, which make reads from the release's design file, and every bound of
one period follows it (doc/integration.rst, section Hand-off constraints). Every own
check runs at the release's period and fails on its bad input at 0.800 ns.

The grade met every path group at the first lever of the plan, synthesis and placement
at the new period with release 1.x's repair margins (setup 5 ps, hold 10 ps). No SLVT
cell was placed on a data path, no repeater or macro was moved by hand and no RTL
changed. Two faults of the scan stitching showed at the new placement (a chain ending
on a phy_clk flop, then a synchronizer's first stage before a lockup latch) and were
fixed in the stitching, without a change to release 1.0's or 1.1's layouts, whose final
DEF hashes were rebuilt unchanged. The worst paths are the drain window's ownership
logic and the scheduler's pick from the bank queues, with over 600 ps of cell delay and
under 50 ps of wire; the client ports keep about 140 ps and the return bus did not
bind (runs/r16_g1250_layout.rst gives the ten worst paths of each group, placed and
routed).

| figure | release 1.1 (run 15) | release 2.0 (run 17, the record run of commit `4512ac6`; run 18, the release run of `69e8bbe`, printed the same) |
|---|---|---|
| core_clk period | 0.851 ns | 0.800 ns |
| setup at SS, sign-off and flow | +33.3 ps, +23.3 ps | +24.2 ps, +15.1 ps |
| hold at FF, sign-off; flow func and shift | +7.1 ps; +7.6 ps, +4.2 ps | +8.4 ps; +9.5 ps, +9.5 ps |
| core_clk insertion delay, skew (own report, routed) | 321.2 ps, 40.0 ps | 313.1 ps, 37.2 ps |
| phy_clk insertion delay, skew | 296.1 ps, 13.1 ps | 291.0 ps, 13.5 ps |
| skew per region (trunk, bank groups 0 to 3, return east and west, staging east and west) | 22.6; 15.3, 19.3, 18.2, 24.1; 33.3, 18.9; 19.1, 23.9 ps | 24.5; 25.7, 22.7, 16.1, 20.6; 23.9, 14.3; 26.0, 22.1 ps |
| gated share of core_clk flops | 92.10% | 92.10% |
| worst regional gate enable slack (propagated clocks) | 377.2 ps | 346.6 ps (`u_cg_stage_west`) |
| SLVT share of cells | 3.19% (clock trees) | 3.07% of 88,874 (clock trees) |
| power at TT on the workload, of it clock | 207.98 mW, 12.41 mW | 216.63 mW, 12.96 mW |
| leakage at TT and SS (`make leakage` on the layouts of runs 15 and 17), of it standard cells | 3.21 mW, 3.92 mW; 0.12 mW, 0.83 mW | 3.21 mW, 3.94 mW; 0.12 mW, 0.85 mW |
| static IR drop, VDD and VSS | 1.80% (12.6 mV), 1.95% (13.7 mV) | 1.90% (13.3 mV), 2.06% (14.4 mV) |
| read issue, 8 core cycles | 8 cycles (6.81 ns) | 8 cycles (6.40 ns) |
| read return, worst of 8 phase bins | 6.130 ns of 8.858 ns | 5.862 ns of 8.552 ns |
| issue rate, sustained workload | 95.9% | 95.8% |
| cells synthesized, placed; cell area | 77,967, 87,995; 13,992.7 um2 | 77,497, 88,874; 14,082.2 um2 |
| utilization (sign-off; placed, own check) | 67.1%; 65.4% | 67.4%; 65.6% |
| frozen check | 10 of 10 against release 1.0 (62 added, 21 removed, 0 resized, 0 moved) | 4 of 4 against release 1.1: ports, pins, pin order, outline unchanged |
| coverage; mutants (own testbench) | 100%, 99.7%; 28 of 30, 19 of 20 | 100%, 99.7%; 28 of 30, 19 of 20 |

The leakage of the register files (3.09 mW) comes from their typical-only view and is
the same at every corner. The grade's per-region clock report is handed off with its
views (`build/g1250/views/pluvialis_rts.clock.txt`). Power rises by 4.2% (register files 181.4 to 188.9 mW in
the sign-off's split), less than the 6.4% of the clock. The workload's commands are
paced by phy_clk, which the grade does not change, and the regional gates stay closed
for more core cycles.

## Release 1.1

Release 1.1 fixes design review row Q1 as a functional ECO on release 1.0's routed
layout. In release 1.0 the drain window requested staging entries by comparing
`stage_count` with its own count, but staging counts an entry until its retire has
passed the retire pipeline, so after a write burst the window asked for entries that did
not exist and both staging clock gates stayed open until the next write. Release 1.1's
window asks only for a committed entry that is neither read out nor requested
(`drain_ready`), so every request is served and the gates close once staging has
drained. The staging gate check now judges the whole run; on release 1.0's RTL it fails
in `test=core_reset` on `u_cg_stage_west` at 804.195 ns (core cycle 945), which
`make check-cases` holds as a bad input.

`rtl/` and `tb/` hold release 1.1. The change from release 1.0 is kept as
`eco/rtl.patch` and `eco/tb.patch`, and `make release-1-0-src` takes them off a copy
in `build/release_1_0`, which equals release 1.0's sources file for file. The flow
synthesizes that copy and rebuilds release 1.0's layout in `build/flow`, and
`make eco-start` holds its final DEF to the sha256 of a clean rebuild of commit
`707fa27` (`eco/release_1_0.sha256`). Moving the sources changed neither that hash nor
the ECO's edit or final layout (runs 13 and 15).

The ECO stages (`make eco-synth eco-cones eco-patch eco-place eco-route eco-repair
eco-finish`, [tools/README.rst](tools/README.rst)) synthesize `rtl/` with the flow's
script, find the 7 register inputs whose logic changed (`outstanding` in the window,
`drain_requests` in staging), copy their new cones into release 1.0's final database
(61 cells, with 27 of 49 cone inputs taken from nets that the layout already has), sweep
the 21 gates left without loads, place the new cells and repair them to a setup margin
of 25 ps with every other cell and net held (26 resized, 1 buffer added), route the 120 touched nets again and run
the flow's repair rounds and finishing stage. Outline, pins, pin order, clock trees,
placement and the M8 and M9 power grid are those of release 1.0 (the sign-off's frozen
check: 62 cells added, 21 removed, none of release 1.0's resized or moved, 150 nets
rerouted). Release 1.0 is rebuilt with the same make targets and `RELEASE=1.0` (views
in `build/views_1_0`).

| figure | release 1.0 (run 10) | release 1.1 (run 15, the release run of commit `4226d4d`) |
|---|---|---|
| core_clk setup at SS, sign-off and flow | +33.3 ps, +23.3 ps | +33.3 ps, +23.3 ps (the ECO's worst path +26.2 ps in the flow, run 13) |
| hold at FF, sign-off and flow (func, shift) | +7.1 ps; +7.6 ps, +4.2 ps | +7.1 ps; +7.6 ps, +4.2 ps |
| frozen check | not applicable | 10 of 10: 62 cells added, 21 removed, 0 resized, 0 moved, 150 nets rerouted |
| power, workload at TT (sign-off) | 208.07 mW | 207.98 mW (of it 12.41 mW clock); the idle case after writes was not given a power run |
| static IR drop, VDD and VSS | 1.80%, 1.95% | 1.80%, 1.95% (13.7 mV) |
| staging gates open, `test=reset_idle` | 17.7% of core_clk edges | 11.2% (`make gate-share` at commit `a896d6f`, both RTLs) |
| staging gates open, `test=core_reset` | 92.9% | 72.0% (the two runs take different traffic) |
| staging gates open, `test=workload` | 98.6% | 98.4% |
| all eight regional gates open, `test=reset_idle` | 18.0% | 16.4% |
| coverage, lines and branches | 100%, 100% | 100%, 99.7% (360 of 361 in run 13; the one branch is unreachable, design review row Q5) |
| mutants, own testbench (what a release counts) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (29 of 30 with both testbench builds, run 13) |

The sustained workload keeps the staging gates open in nearly every cycle in both
releases, so the fix saves clock power only in idle periods after writes. The gated
share of flops (92.10%) is unchanged, since no register moved between regions.

## Targets

Release 1.0's figures come from run 10, the release run of the whole sign-off and the
project's own checks on a clean clone of commit `707fa27`
([runs/r10_release_1_0.rst](runs/r10_release_1_0.rst)). Release 1.1's whole record run
(run 13, [runs/r13_release_1_1_record.rst](runs/r13_release_1_1_record.rst)) on a clean
clone of commit `a896d6f` and its release run (run 15,
[runs/r15_release_1_1.rst](runs/r15_release_1_1.rst)) on a clean clone of commit
`4226d4d` gave the same figures within 0.1 ps and 0.1% except those in the table of
section Release 1.1 and these: 87,995 cells placed, 77,967 synthesized, cell area
13,992.7 um2.

| target | limit | release 1.0 (run 10) | source |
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
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 28 of 30 and 19 of 20 | run 10 |

Figures through the register files rest on their typical-only Liberty views and are
estimates.

## Status

**Release 1.0** is commit `707fa27` (tag `v1.0`), and it is **signed off** (run 10:
SIGNOFF PASS with `--release` on a clean clone, 29 checks, and every own check with its
bad input).

**Release 1.1** is commit `4226d4d` (tag `v1.1`), and it is **signed off** (run 15,
[runs/r15_release_1_1.rst](runs/r15_release_1_1.rst): `make signoff
SIGNOFF_ARGS=--release` on a clean clone with an empty build folder printed SIGNOFF
PASS, 30 checks with the record check 21 of 21 and frozen 10 of 10, and every own check
passed with its 22 bad inputs). Its record is runs/signoff.csv from the whole record run
(run 13, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit `a896d6f`,
whose later commits change documents only). Tag `v1.1` was moved to `4226d4d` from
commit `955d23c`, whose release run (run 12,
[runs/r12_release_1_1.rst](runs/r12_release_1_1.rst)) failed the record check on a
figure missing from its record. The first release run of `4226d4d` (run 14,
[runs/r14_release_1_1.rst](runs/r14_release_1_1.rst)) failed the rtl check because its
reader crashed (below); run 15 repeated it unchanged.

**Release 2.0** is commit `69e8bbe` (tag `v2.0`), and it is **signed off** (run 18,
[runs/r18_g1250_release.rst](runs/r18_g1250_release.rst): `make signoff RELEASE=2.0
SIGNOFF_ARGS=--release` on a clean clone with an empty build folder printed SIGNOFF PASS
pluvialis_rts_g1250, 30 checks with the record check 21 of 21 and frozen 4 of 4, and
every own check passed with its 24 bad inputs, in 97 minutes). Its record is
runs/signoff.csv from the whole record run (run 17,
[runs/r17_g1250_record.rst](runs/r17_g1250_record.rst), `make signoff RELEASE=2.0
SIGNOFF_ARGS=--record` on a clean clone of commit `4512ac6`, whose later commits up to
`69e8bbe` add the record, the picture target and documents). Release 1.0's and 1.1's
final DEFs were rebuilt to their recorded hashes in both runs.

**Release 2.1** is commit `7796af4` (tag `v2.1`), and it is **signed off** in both bins
(run 23, [runs/r23_r21_release.rst](runs/r23_r21_release.rst): `make signoff RELEASE=2.1
SIGNOFF_ARGS=--release` on a clean clone with an empty build folder printed SIGNOFF PASS
pluvialis_rts_r21_g1250 and SIGNOFF PASS pluvialis_rts_r21_g1175, 30 checks each with
the record check 21 of 21 and frozen 4 of 4, and every own check passed in both bins
with its 27 bad inputs, in 110 minutes). The same run rebuilt releases 1.0, 1.1 and 2.0
to their recorded final DEFs and release 2.1 to run 20's (sha256 3723862...cef60c). Its
record is runs/signoff.csv from the whole record runs of commits `5da3f3c` and
`65aa986` (runs 21 and 22, [runs/r21_r21_records.rst](runs/r21_r21_records.rst)), whose
later commits up to `7796af4` change the own checks, documents and CI, not the layout or
the constraints. Commits after `7796af4` add the spare-cell fix trial (section Release 2.1) and
documents; they change no release's layout.

CI builds two layouts from nothing: release 1.0's flow and release 1.1's ECO on it
(with the function checks of release 1.1, the route gate, the early sign-off on the
ECO's placement, the floorplan check and equivalence), then release 2.1's layout of
`rtl/` at 0.800 ns through its final routed timing (with its testbench at 0.800 ns,
route gate, early sign-off on its placement, floorplan check, spare-capacity rule,
clock report in both modes and equivalence), and the spare-cell fix trial on that layout
with its checks. Release 2.0's layout is no longer built in CI; its release run (run 18)
and the release run of release 2.1 (run 23) rebuild it. A dry run of `.ci/run` on a clean
clone of commit `d66c007` with an empty HOME, pinned to 3 processors (`taskset -c 12-14`,
`FLOW_CPUS=12-14` given to make through MAKEFLAGS; nothing else heavy ran): 36 passed, 0
failed, 54.4 minutes (function 16.8, release 1.x 18.6, release 2.1 19.0 with the trial
3.0). It rebuilt release 2.1's final DEF and the trial's DEF to the same hashes as the
main build (3723862...cef60c and 86d0b135...fab0e). Later commits change a comment of
the trial script, documents, and the trial step's checks (the sign-off's frozen check in
place of an own copy of it, and no GDS); that step alone was run again in the same clone
on commit `87b30e0` with the same HOME and processors: frozen 5 of 5, route gate PASS,
EQUIVALENT, exit 0. Earlier dry runs: `7be3d3a`, 35
passed in 50.5 minutes; `65aa986`, 35 passed in 47.5 minutes.

Open:

- The sign-off's rtl check failed once in run 14 because its SystemVerilog reader
  (Yosys with read_slang) died on a segmentation fault with no output, while eight
  checks ran side by side; the same read replayed alone, and the check in runs 12, 13
  and 15, ran to the end. No cause was found, so a release run can fail on it without
  a fault of the design.
- Release 1.0's final netlist against release 1.1's RTL (`make equivalence-release-1-0`)
  is undecided: with a budget of 4,500 s on four processors of its own it compared no
  point and named none as differing before the budget ran out (run 13). The cone
  comparison of the two synthesized netlists names exactly the registers that the
  change names, `outstanding[0..2]` and `drain_requests[0..3]`.
- CI takes 89 minutes on 3 processors of a shared machine (run 17), against the aim of
  30; the function checks are 28 minutes of it, and release 1.1's steps alone took 54
  minutes on 3 processors and 35 on 15 before the grade was added.
- Release 2.0 closed at the first lever, so the plan's later levers (SLVT on data
  paths, repeaters on the long buses, macro and region placement, RTL) were not tried.
  Its margins are thinner than release 1.1's: +24.2 ps setup in the sign-off and
  +15.1 ps in the flow, on the drain window's `u_drain.index[1]` to `u_drain.owned[0]`
  (730 ps of cells, 9 ps of wire).
- The grade's frozen check covers ports, pins, pin order and outline only. Its M8 and
  M9 power straps come from the same grid script as release 1.1's but are not compared.
- Releases 1.0, 1.1 and 2.0 miss the requirements' 60 ps skew target, and their layouts
  are frozen: scan_clk in shift spreads 71.4 ps nominal and 103.5 ps with OCV (release
  2.0: 68.0 and 98.3 ps), because their `phy_clk` root delay, sized in func, left the
  `phy_clk` tree 45 to 50 ps early in shift, and core_clk spreads 71.7 ps with OCV
  (release 2.0: 64.0 ps; 39.1 and 37.4 ps nominal). The sign-off's `clock_skew_ns` of
  69.2 and 65.9 ps is the shift spread at SS (run 19). The misses are listed in
  signoff/pending, and the clock report passes them as OPEN.
- Release 2.1's ECO budget (104 ps) is held on every core_clk path (+109.4 ps in the
  flow), but not on the four bits of the arrival count's Gray crossing, which keep
  +66.7 ps against their 200 ps bound: a fix cannot put a gate between a Gray register
  and its synchronizer. Its clock targets are met with thin room: scan_clk 56.4 ps and
  core_clk 52.0 ps with OCV, reached by threshold steps on the routed trees; the tree
  stage's estimates were 10 to 12 ps off the routed spreads.
- Release 2.1's spares are 3.83% of the cells, about twice the plan's estimate, since
  the rule is measured Manhattan and 197 of the 287 clusters stand along macro halos,
  channels and edges. The rule counts spares within reach. The fix trial (run 24) found
  spares of the four gate types and a flop that it needed, near and at the reach's
  limit; whether any other fix finds the gate types that it needs is not checked. The
  trial moves gates without changing the function, so it prices wire and spare, not the
  new logic of a real fix.
- Design review row G5 stays open: the locked regional gate checks allow 48 core edges,
  and the longest quiet wait measured is 3 edges at 0.800 ns and 4 at 0.851 ns, on a
  copy of the checks with the allowance set to 0, not on a run of the checks
  themselves.
- The cone of `drain_requests[3]` still runs about 10 um west of its register and back,
  because its last gate is pulled towards a control net of release 1.0 whose pins lie
  20 to 45 um away. The ECO's repair sizes and buffers but moves no cell; the path meets
  with +26.2 ps, 3 ps more than the design's worst (run 13).
- Two mutants survive although the bars are met: `copy_first` held in reset in the
  staging unit, and `read_forward` without its reset in the return path. No test that
  the interface note supports tells them apart from the design, and no proof was run
  ([doc/design_review.rst](doc/design_review.rst), rows Q2 and Q3). Bank group 3's
  clock enable held on changes power only. The regional gate checks catch it, but they
  are bound into the gate cells and so run in a second testbench build, which a release
  does not count.
- Branch coverage is 99.7% (360 of 361). The unreached branch, the drain window's
  refill wait at its limit, cannot be reached in release 1.1: `make refill-wait-proof`
  proves that the wait never passes 3 cycles (design review row Q5). It is listed, not
  excluded.
- The ECO finds changed register inputs and reusable nets by simulation on two
  independent pattern draws, not by proof. Only the equivalence checks afterwards prove
  the result; the first draw alone missed two staging enable registers and took one
  wrong net (runs 11 and `f2ac350`).
- The sign-off's notes (runs 15 and 17): drc judged 65 of 325 windows; LVS traces metal
  to pins only, since ASAP7 has no LVS deck; 21 of 58,764 compare points of the rtl check
  rest on random simulation (6 of 58,777 for release 2.0); the register files have typical-only views, so their paths, power
  and IR drop are estimates.
- The hand-off SDC names internal reference pins, so it reads with the netlist and not
  with the Liberty models, and the timer drops the exceptions' reasons, which the
  integration notes list. The router's timer and OpenSTA read a reference pin on an
  output delay with opposite early and late arrivals: on the layout of run 10, OpenSTA
  gives up to 33 ps more output slack (hand-off SDC check sessions at commit `4d11859`).
- STREAM_LEAD 3, 4 and 5 are legal but limit the issue rate at 0.851 ns to 57.2%, 71.3%
  and 84.6%; 6 and above keep the full rate (`make issue-rates` at commit `1e6ef05`).
  At 0.800 ns only 3 and 4 fall below 85% (58.5% and 77.2%, 93.4% at 5). The
  specification's table, section Stream lead, was measured before release 1.1's change
  (57.0%, 71.3%, 84.3%).
- Neither the model nor the testbench shows the fall in issue rate at small queue depths
  that the requirements expect (95.9% at depth 4, `make issue-rates` at commit
  `4081999`); the reason is given in the specification, section Rate budget.

## Building and testing

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants checks on
release 1.1, the flow at full size from synthesis to release 1.0's final routed timing,
the ECO stages of release 1.1 on that layout, a gate that fails on
negative slack or a router DRC marker that [signoff/pending](signoff/pending) does not
list, the early sign-off on the placed design, the floorplan check and the equivalence
check of release 1.1's final netlist against its RTL, and then the same for release
2.1 in place of release 2.0's layout: its bench at 0.800 ns, its layout to the final
routed timing, route gate, early sign-off on its placement, floorplan check, spare-capacity
rule, clock report in both modes and equivalence, and the fix trial with spare cells on
that layout (`make spare-eco`). Every target below takes the release
that `RELEASE` names (1.0, 1.1, 2.0 or 2.1), 1.1 by default, and for release 2.1 the bin
that `BIN` names (1175 or 1250, 1250 by default); `make signoff RELEASE=2.0` first builds
release 1.1's layout, which the grade's frozen check reads, and `make signoff
RELEASE=2.1` first rebuilds releases 1.0, 1.1 and 2.0 to their recorded final DEFs and
then signs off both bins. Other targets:

| target | what it does |
|---|---|
| `make sim-verilator` | the twelve testbench runs in Verilator |
| `make model`, `make model-faults` | the Murphi models, and each pre-fix rule failing (outside CI, needs the Debian package rumur) |
| `make synth place cts route eco finish gds` | the flow stages; each restarts from the first stage whose inputs changed |
| `make release-1-0-src`, `make eco-finish` | release 1.0's sources in `build/release_1_0`, rebuilt by taking the patches in `eco/` off `rtl/` and `tb/`; the ECO stages on release 1.0's final layout, after `make eco-start` has checked its hash |
| `make gate-check`, `make gate-share` | the regional gate checks in the second testbench build; the share of edges at which each gate was open (`GATE_SHARE_RTL=1.0` for release 1.0's RTL) |
| `make checks` | the project's own checks: SLVT share, gated share, clock report (every clock in every mode, nominal and with OCV), read-issue and read-return bounds, regional gate checks, four-state reset check, scan shift, shift-mode hold cuts, and for release 2.1 the spare-capacity rule |
| `make spare-capacity`, `make spare-list`, `make eco-budget`, `make bin-timing` | release 2.1: the spare rule per window and per unit; the cluster list of the integration notes; the setup cost of a fix made from a spare; the final layout in func at the bin's period |
| `make spare-eco`, `make spare-eco-signoff` | release 2.1: a fix in wires and vias with spare cells on the final layout (`SPARE_ECO_PICK=farthest` for the farthest spares in reach), checked by the sign-off's frozen check alone against the base layers, timed in both modes and compared with the RTL; then its GDS and the whole sign-off with `signoff/pluvialis_rts_r21_spare_eco.toml` |
| `make check-floorplan`, `make route-gate` | the floorplan, outline and scan targets on the placed design; slack and router DRC of the final layout |
| `make check-cases` | each of the project's checks on its own bad input, where it must fail (25 cases, and for release 2.1 two more for the spares, at the release's core period where they simulate) |
| `make path-groups`, `make leakage` | the ten worst setup paths of each group on the stage that `PATH_STAGE` names, with cell and wire delay; leakage of the final layout at TT and SS |
| `make model-rates`, `make model-starvation`, `make model-test` | the cycle model's issue rates and starvation bound at the release's period, and its unit tests (need pytest, which CI does not install) |
| `make refill-wait-proof`, `make refill-wait-proof-case` | a proof that the drain window's refill wait never exceeds 3 cycles, with a cover that it reaches 3 (`REFILL_RTL=1.0` for release 1.0's RTL); the same proof on release 1.0's RTL, where it must fail on the bound (outside CI, needs SymbiYosys with yices) |
| `make issue-rates` | the issue rate at other queue depths and stream leads at the release's period (the specification's tables); fails if the design's own setting is below 85% |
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
