# Pluvialis-RTS

Pluvialis-RTS is the read-write turnaround scheduler for one RLDRAM 3 channel of a
packet-buffer line card. Clients on the west edge send reads, writes and configuration
requests over one valid/ready channel. Writes are SEC-DED encoded and staged, a hashed
8-way directory forwards reads that hit staged writes, and the others wait in 16 bank
queues. A scheduler places READ, WRITE and AREF commands around the device's write
latency and sends them through a two-clock crossing to the PHY on the east edge. Read
data is corrected and returned in request order. The block is built flat in ASAP7 at
1.175 GHz (core_clk) and 533 MHz (phy_clk), with about 77,400 synthesized cells and 24
register files. Release 2.2 is the tape-out base of two speed bins: one layout of
`rtl/`, with spare cells, closed at core_clk 0.800 ns in release 1.1's outline and
pins, for sign-off at 0.851 ns (1.175 GHz) and at 0.800 ns (1.25 GHz). Both bins are
signed off on run 30's layout. The release run from a clean checkout has not been made,
so release 2.2 has no tag yet (section Status).

![Routed layout, 240 x 120 um core](runs/layout_r22.png)

The routed layout of release 2.2 (run 30): staging and directory columns at the west,
the bank queues and scheduler in the middle, the return buffer and command crossing at
the east.

## Release 2.2, the tape-out base

Release 2.2 lays out `rtl/` and `tb/` once, with spare cells, closed at core_clk
0.800 ns, and signs the same netlist, DEF and GDS off twice:
`pluvialis_rts_r22_g1175` at 0.851 ns under the requirements' limits
(`signoff/pluvialis_rts_r22_g1175.toml`, `design.json`) and `pluvialis_rts_r22_g1250`
at 0.800 ns under the grade's (`signoff/pluvialis_rts_r22_g1250.toml`,
`design_g1250.json`). Every make target builds the layout in `build/r22` and runs the
checks and views of the bin that `BIN` names (1250 by default) at that bin's period;
`make signoff` runs the sign-off and the own checks in both bins.

Its RTL is release 2.1's with three repairs, each with a testbench run that fails on
release 2.1's RTL (design review rows F1 to F3):

- A read burst pairs only with a READ whose command was on `phy_cmd` in an earlier PHY
  cycle. A junk burst just before a READ, or in its own cycle, had been taken as that
  READ's data, and every later read was then answered with the data of the one before
  (`+test=return_latency +then=junk_burst`).
- A waiting config fence holds only the refresh requests raised after its hold began,
  and releases them when its write takes effect. Holding every pending AREF, as before,
  stopped refresh under back-to-back config writes (`+test=refresh_config`).
- `cl_req_ready`, `cl_rsp_valid`, `cl_chan_reset`, `phy_cmd` and `phy_wdata_valid` are
  their registers gated by the internal reset, so they take their reset values at the
  assertion of either pin and from power-up, without a clock edge, and no partly reset
  word leaves the block (`+test=reset_idle +then=reset_edge`, and the four-state check
  `make xcheck`, which now checks the ports from power-up).

The layout has release 1.1's outline, ports, pin shapes and pin order: the sign-off's
frozen check, run alone against release 2.1's final DEF rebuilt at commit `5455c06`
(sha256 3723862...cef60c), found 0 changes in ports, pins, pin order and outline (runs
26, 29 and 30). The configurations of release 2.2 carry no frozen table, since this
tree does not rebuild release 2.1.

| figure | release 2.1 (run 23, release run of `7796af4`) | release 2.2 (run 30, layout of `97eb7f0`) |
|---|---|---|
| core_clk period | 0.800 ns layout; bins 0.851 and 0.800 ns | the same |
| setup at SS, sign-off | +67.1 ps in both bins (the arrival count's Gray crossing, bounded at 200 ps) | +67.3 ps in both bins (the arrival count's Gray crossing) |
| setup at SS, flow on the routed design, 0.800 ns | core_clk +109.4 ps, crossing +66.7 ps | core_clk +109.7 ps, crossing +66.6 ps |
| hold at FF, sign-off; flow func and shift | +9.6 ps; +11.0, +11.0 ps | +7.4 ps in both bins; +8.4, +11.5 ps |
| core_clk, func: insertion; nominal spread; spread with OCV | 312.5; 21.5; 52.0 ps | 320.3; 22.1; 52.8 ps |
| phy_clk, func | 341.8; 16.5; 32.7 ps | 345.2; 16.7; 30.9 ps |
| scan_clk, shift | 323.9; 22.9; 56.4 ps | 331.8; 22.1; 59.0 ps |
| sign-off's `clock_skew_ns` | 32.1 ps | 38.1 ps |
| gated share | 92.10% | 92.01% |
| SLVT share of cells | 3.29% | 3.23% of 95,736 cells |
| power at TT on the workload | 219.50 mW (0.800 ns); 210.68 mW (0.851 ns) | 219.44 mW (0.800 ns); 210.63 mW (0.851 ns) |
| static IR drop, worse rail | 2.06% (0.800 ns); 1.95% (0.851 ns) | 2.06% (0.800 ns); 1.95% (0.851 ns), VSS in both |
| read issue | 8 cycles at both periods | 8 cycles at both periods |
| read return, worst of 8 phase bins | 5.862 of 8.552 ns; 6.130 of 8.858 ns | 5.862 of 8.552 ns; 6.130 of 8.858 ns |
| issue rate, sustained workload | 95.8%; 95.9% | 95.8%; 95.9% |
| cells synthesized; placed | 77,497; 97,313 | 77,437; 95,736 |
| spares | 287 clusters, 3.83% of cells | 287 clusters; every cell reaches 60 spare gates and 4 spare flops (`make spare-capacity`) |
| coverage, lines and branches; mutants | 100%, 99.7%; 93.3%, 95.0% (own bench) | 100%, 99.7%; 93.3%, 95.0% (own bench) |
| ports, pins, pin order, outline against release 2.1 | not applicable | 0 changes (frozen check run alone, run 30) |

Each change of release 2.2's netlist or constraints rebuilt its clock trees
differently, and the tree builder twice hung a local clock gate or a leaf buffer far
from its driver (runs 25 and 27, 63.5 and 84.0 ps of core_clk spread with OCV). The flow
upsizes, on the routed design and ahead of the balance, every tree buffer and local
clock gate whose net reaches a sink above 60 ps of slew (`flow/7_eco.tcl`, clock round,
[runs/r26_r22_clock_round.rst](runs/r26_r22_clock_round.rst)). The routed balance then
slows early core_clk leaves and, since run 30, phy_clk leaves that drive registers
alone, whose earliest register had set scan_clk's spread in shift (61.6 ps in run 29,
59.0 ps in run 30, [runs/r30_r22_signoff.rst](runs/r30_r22_signoff.rst)).

## Earlier releases

This tree builds release 2.2 only (`make` stops for any other `RELEASE`). Releases
1.0, 1.1, 2.0 and 2.1 are signed off at their tags, and their figures are in the
README and run records of commit `5455c06`, which also builds them (`make
RELEASE=1.0`, `1.1`, `2.0` or `2.1`, and `make signoff RELEASE=2.1`, which rebuilds
every release to its recorded final DEF, `signoff/final_defs.sha256`). The scripts
and patches that release 2.2 does not need stay in the tree and run at that commit:
release 1.1's ECO on release 1.0's layout (`eco/`, `flow/eco_*.tcl`, `tools/eco.mk`,
`mk/eco.mk`), release 2.1's spare-cell fix trial (`flow/spare_eco.tcl`,
`mk/spare_eco.mk`, `tools/spare_eco.mk`, `signoff/pluvialis_rts_r21_spare_eco.toml`)
and the earlier releases' sign-off configurations. Only `eco/rtl.patch` is still
read, to rebuild release 1.0's drain window as the bad input of the staging gate
check and the refill-wait proof.

| release | commit, tag | what | sign-off |
|---|---|---|---|
| 1.0 | `707fa27`, `v1.0` | first layout at 0.851 ns | run 10 |
| 1.1 | `4226d4d`, `v1.1` | ECO on release 1.0's layout for design review row Q1 | run 15 |
| 2.0 | `69e8bbe`, `v2.0` | new layout of release 1.1's RTL at 0.800 ns | run 18 |
| 2.1 | `7796af4`, `v2.1` | tape-out base of both bins, with spare cells; fix trial run 24 | run 23 |

Releases 1.0, 1.1 and 2.0 miss the requirements' 60 ps skew target with OCV (core_clk
71.7 and 64.0 ps, scan_clk 103.5 and 98.3 ps, run 19), which their pending rows at
commit `5455c06` list. Release 2.1 meets it, and so does release 2.2.

## Targets

Release 2.2's figures, at 0.800 ns unless noted, come from run 30: the flow's final
reports and own checks on the layout of commit `97eb7f0`, and the whole sign-off of
both bins with `--record` (`make signoff-bin BIN=1250` and `BIN=1175` with
`SIGNOFF_ARGS=--record`, at commit `ac94f50`, which changes only the pending list)
([runs/r30_r22_signoff.rst](runs/r30_r22_signoff.rst)).

| target | limit | release 2.2 (run 30) | source |
|---|---|---|---|
| core_clk setup, SS with 5% OCV | 0.800 ns (0.851 ns bin) | +67.3 ps (the arrival count's Gray crossing) (sign-off); core_clk +109.7 ps, crossing +66.6 ps (flow) | sign-off slack; `make route-gate` |
| phy_clk setup | 1.876 ns | +580.3 ps (flow) | `make route-gate` |
| hold, both modes, SS/TT/FF | 8 ps uncertainty | +7.4 ps (sign-off); +8.4 ps func, +11.5 ps shift (flow, FF) | sign-off slack; `make route-gate` |
| slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | sign-off electrical |
| issue rate, sustained workload | at least 85% | 95.8% | sign-off bench, `test=workload` |
| read issue, west pins to crossing write | at most 8 core_clk cycles | 8 cycles over 40 reads (6.40 ns) | `make read-issue-latency` |
| read return, east to west pins | 2 phy_clk + 6 core_clk (8.552 ns) | 5.862 ns worst over 8 phase bins | sign-off bench, `make return-latency` |
| insertion delay per clock | at most 380 ps | 320.3 ps core_clk, 345.2 ps phy_clk, 331.8 ps scan_clk | `make route-clock-report` |
| skew per clock, with OCV | at most 60 ps | 52.8 ps core_clk, 30.9 ps phy_clk, 59.0 ps scan_clk in shift | `make route-clock-report` |
| core_clk flops behind regional gates | at least 85% | 92.01% (15,391 of 16,728) | `make route-clock-report` |
| regional gate enables on propagated clocks | met | at least 360.0 ps of setup slack | `make route-clock-report` |
| SLVT share of cells | at most 35% | 3.23% of 95,736 cells | `make vt-share` |
| static IR drop per rail | at most 3% | 2.06% VSS (14.4 mV), 1.90% VDD | sign-off ir |
| power, workload at TT | estimate | 219.44 mW (0.800 ns) | sign-off power |
| outline | 29,750 um2 (locked) | 242.676 x 122.580 um, 29,747 um2 | sign-off goals; frozen check against release 2.1 |
| cells | about 78,000 | 77,437 synthesized, 95,736 placed | synthesis; sign-off |
| router DRC, sign-off DRC and LVS | none | 0; drc and lvs pass | `make route-gate`; sign-off |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 99.7%; 28 of 30 and 19 of 20 (own bench) | sign-off coverage, mutants |

Figures through the register files rest on their typical-only Liberty views and are
estimates.

## Status

**Release 2.2** is signed off in both bins on the layout of commit `97eb7f0` (run 30).
The whole sign-off with `--record` (`make signoff-bin SIGNOFF_ARGS=--record` for
`BIN=1250` and `BIN=1175`, in a build folder of its own, at commit `ac94f50`) printed
SIGNOFF PASS pluvialis_rts_r22_g1250 and SIGNOFF PASS pluvialis_rts_r22_g1175, 28
checks each, and wrote their rows of [runs/signoff.csv](runs/signoff.csv). The
project's own checks after each sign-off passed (route gate, the checks, floorplan,
views) and every bad input failed as intended (26 in each bin). [signoff/pending](signoff/pending)
is empty. No release run (`make signoff SIGNOFF_ARGS=--release` on a clean checkout
with an empty build folder) has been made, so release 2.2 has no tag. **Release 2.1**
(commit `7796af4`, tag `v2.1`, run 23) is the last released base, and carries the
three RTL faults that release 2.2 repairs. The figures above come from commit
`97eb7f0`; later commits change the pending list, documents, run records, the
generated cluster list and the picture, and fold the routed balance's two leaf loops
into one proc, which rebuilt the same final DEF (sha256 8eb67751...1c195c79).

CI runs release 2.2 only. The CI run of commit `cbb9e0e` failed its function step
when Yosys, inside the sign-off's mutant check, crashed reading the RTL; the sign-off
groups now run Yosys on one thread (`Makefile`, run 30's record). A dry run of
`.ci/run` on a clean clone of commit `606552a` with an empty HOME passed all 16 steps
in 36 minutes, beside the 1.175 GHz bin's own checks, and rebuilt run 30's final DEF
(sha256 8eb67751...1c195c79).

Open:

- The release run and the tag `v2.2`.
- Hold at FF is +7.4 ps in the sign-off and +8.4 ps in the flow, thinner than release
  2.1's +9.6 and +11.0 ps.
- The clock margins are thin (scan_clk 59.0 ps of 60 in shift, core_clk 52.8 ps), and
  each change of the netlist or the constraints rebuilt the trees differently (63.5,
  55.3, 84.0, 65.5, 55.5 and 52.8 ps of core_clk spread in runs 25 to 30). The clock
  round upsizes the drivers of slow clock wires, but a stronger driver does not mend a
  long wire; repeaters, or a tree that places local gates near their drivers, were not
  tried.
- The frozen check against release 2.1 (ports, pins, pin order and outline, 0 changes)
  was run alone with a configuration outside the tree, on release 2.1's final DEF
  rebuilt at commit `5455c06`; release 2.2's configurations have no frozen table.
- The spare-cell fix trial (run 24) was made on release 2.1's layout and was not
  repeated on release 2.2's.
- A refresh request raised while a fence waits is delayed by up to about two fence
  waits. The testbench's refresh watch allows 240 ns beyond each bank's interval and
  passed at intervals 80, 400 and 9000 under back-to-back config requests; no bound is
  derived in the specification.
- The two bits of `phy_cmd` fall within a few picoseconds of each other at a reset's
  assertion, so a PHY edge inside that spread could see a mixture. No timer traces the
  asynchronous clear, so the assertion to the ports is not timed.
- The issue-rate and STREAM_LEAD tables of the specification were measured on earlier
  RTL (`make issue-rates` at commits `1e6ef05` and `4081999`) and not again; the
  workload's own rate is unchanged (95.8% at 0.800 ns, run 30).
- Yosys's parallel `opt_clean` crashed in 3 of 60 reads of the RTL outside the
  sign-off at its stack limit and in none of 60 on one thread. The cause inside Yosys was
  not looked for beyond the core dump, and the sign-off's rtl check failed once in run
  14 in the same way with no cause found then.
- Carried from release 2.1: the ECO budget (104 ps) is not held on the four bits of the
  arrival count's Gray crossing (+66.6 ps in the flow, bound 200 ps), where no fix can
  put a gate; spares cost about twice the plan's 2% of cells; the sign-off's rtl check
  rests 9 of 58,828 compare points on random cycles (run 30); drc judges 65 of 325
  windows; ASAP7 has no LVS deck, so LVS traces metal to pins only; the register files
  have typical-only views, so their paths, power and IR drop are estimates.
- Two mutants survive although the bars are met: `copy_first` held in reset in the
  staging unit, and `read_forward` without its reset in the return path (design
  review rows Q2 and Q3). Bank group 3's clock enable held on is caught only by the
  regional gate checks in the second testbench build, which a release does not count.
- Branch coverage is 99.7%; the unreached branch, the drain window's refill wait at its
  limit, cannot be reached (`make refill-wait-proof`, design review row Q5).
- Design review row G5 stays open: the locked regional gate checks allow 48 core edges,
  and the longest quiet wait measured is 3 edges at 0.800 ns and 4 at 0.851 ns, on a
  copy of the checks with the allowance set to 0.
- CI took 36 minutes on this machine (run 30's dry run) and about 50 minutes on 3
  processors (release 2.1), against the aim of 30; the function checks are 17 and 25
  minutes of it.
- The hand-off SDC names internal reference pins, so it reads with the netlist and not
  with the Liberty models, and the router's timer and OpenSTA read a reference pin on an
  output delay with opposite early and late arrivals.
- STREAM_LEAD 3 and 4 are legal but limit the issue rate below 85%, and neither the
  model nor the testbench shows the fall in issue rate at small queue depths that the
  requirements expect (specification, section Rate budget).

## Building and testing

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants checks at
0.800 ns and the bench at 0.851 ns, then release 2.2's layout from synthesis to the
final routed timing, a gate that fails on negative slack or a router DRC marker that
[signoff/pending](signoff/pending) does not list, the early sign-off on the placed
design, the floorplan check, the spare-capacity rule, the clock report in both modes
and the equivalence of the final netlist with the RTL. Every target below takes the
bin that `BIN` names (1175 or 1250, 1250 by default). Other targets:

| target | what it does |
|---|---|
| `make sim-verilator` | the twelve testbench runs in Verilator; `make sim-run RUN="+test=NAME"` runs one test alone |
| `make model`, `make model-faults` | the Murphi models, and each pre-fix rule failing (outside CI, needs the Debian package rumur) |
| `make synth place cts route eco finish gds` | the flow stages; each restarts from the first stage whose inputs changed |
| `make gate-check`, `make gate-share` | the regional gate checks in the second testbench build; the share of edges at which each gate was open (`GATE_SHARE_RTL=1.0` for release 1.0's drain window) |
| `make checks` | the project's own checks: SLVT share, gated share, clock report (every clock in every mode, nominal and with OCV), read-issue and read-return bounds, regional gate checks, four-state reset check, scan shift, shift-mode hold cuts, spare-capacity rule, gate share and issue rates |
| `make spare-capacity`, `make spare-list`, `make eco-budget`, `make bin-timing` | the spare rule per window and per unit; the cluster list of the integration notes; the setup cost of a fix made from a spare; the final layout in func at the bin's period |
| `make check-floorplan`, `make route-gate` | the floorplan, outline and scan targets on the placed design; slack and router DRC of the final layout |
| `make check-cases` | each of the project's checks on its own bad input, where it must fail, at the bin's core period where they simulate |
| `make path-groups`, `make leakage` | the ten worst setup paths of each group on the stage that `PATH_STAGE` names, with cell and wire delay; leakage of the final layout at TT and SS |
| `make model-rates`, `make model-starvation`, `make model-test` | the cycle model's issue rates and starvation bound at the bin's period, and its unit tests (need pytest, which CI does not install) |
| `make refill-wait-proof`, `make refill-wait-proof-case` | a proof that the drain window's refill wait never exceeds 3 cycles, with a cover that it reaches 3; the same proof on release 1.0's drain window, where it must fail on the bound (outside CI, needs SymbiYosys with yices) |
| `make issue-rates` | the issue rate at other queue depths and stream leads at the bin's period; fails if the design's own setting is below 85% |
| `make views`, `make check-views` | the hand-off views in `build/r22/views` (GDS, LEF, functional Liberty at the slow, typical and fast corners, scan shift Liberty at the slow and fast ones, netlist, SPEF, routed database and DEF, plain SDC of both modes and the clock report, for the bin), and a check that they agree and that each SDC reads alone and gives the block's own port slacks |
| `make signoff` | the layout from a clean checkout, the whole sign-off in both bins and the project's own checks; a release gives `SIGNOFF_ARGS=--release`, which compares its figures with runs/signoff.csv |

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
