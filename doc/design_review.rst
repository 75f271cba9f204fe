Pluvialis-RTS design review
===========================

The plan was reviewed twice before design work, each time by readers who had
only the requirements and the plan and who worked concrete cases through it.
Rows R1 to R14 are the first review's findings and rows S1 to S3 the second's.
Every one of them held for the plan, and the fix is now part of the
specification.

Rows P1 to P5 are faults that our own verification found later. P1 and P2 are
faults of the ordering rules that the Murphi models found, and P3 to P5 are
faults of the RTL that the testbench found. Each is fixed in the
specification and the RTL.

Rows F1 to F3 are faults of release 2.1's RTL found after its layout, and
release 2.2 is their fix, laid out anew. Each has a test that fails on release
2.1's RTL.

Rows Q1 to Q5 were found after the RTL freeze, by the gate checks and by the
analysis of the surviving mutants and of the coverage. Q1 costs clock power
only. It was left in release 1.0 and fixed in release 1.1 by an ECO
(``eco/rtl.patch``), the one change made to the frozen RTL before release 2.2.
Q2 and Q3 are mutants that no test supported by the interface note can tell
from the design. The arguments are by reasoning. No proof was run, and the
sign-off's own analysis left both as survivors. Q4 is a mutant of release 1.1's
draw that a new step of the testbench now catches. Q5 is a branch that no legal
stimulus reaches, which a proof shows.

Rows G1 to G5 are the review of release 2.0, the 1.25 GHz grade, which laid
out release 1.1's RTL anew with core_clk at 0.800 ns in release 1.1's outline
and pins.

Rows T1 to T5 are the review of release 2.1, the first tape-out base of both
speed bins, which laid out release 1.1's RTL anew at 0.800 ns with spare cells
and was signed off at 0.851 ns and at 0.800 ns. Release 2.2, the current base,
is made by the same flow.

Bench runs are named by their ``test=`` plusarg, and a directed case by its
file in ``tests/cases``, which the ordering run replays. The ordering model
and the pipeline model are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - W1(A) waits in the drain window when W2(A) takes over its way. W1 then
       drains and clears W2's way, so a later read of A misses, reads the
       device before W2 drains and gets W1's data. If both drain, W2 then W1,
       the device keeps W1's data.
     - serious
     - Ownership is checked again at the pick and a write that lost it is
       retired without a WRITE. A drain clears its way only if the way still
       names its staging index, and a same-cycle takeover wins.
     - ordering model, pipeline model, test=ordering
   * - R2
     - W1(A) and W2(A) in consecutive cycles. W2 reads the set before W1's way
       is written, misses and claims a second way, giving A two owners. A
       fresh valid bit compared with a stale macro address gives a false hit.
     - serious
     - Every request compares with the writes ahead of it in the lookup
       pipeline. Valid bits are sampled with the macro read, and a way claimed
       in flight is compared with its new address.
     - pipeline model, test=ordering
   * - R3
     - ``cl_req_ready`` was decided before the bank and hit of the requests in
       flight were known. Back-to-back reads to a bank holding 15 of 16
       overflow its queue, and the lost tag hangs the in-order return. The same
       holds for the forward buffer, staging and a set at 7 of 8 ways.
     - serious
     - No taken request is dropped. Each resource is checked where it is first
       needed and a full one holds the pipeline. A two-entry skid buffer keeps
       ``cl_req_ready`` a register.
     - pipeline model, test=resources
   * - R4
     - Staging is above the high watermark and every window write is flagged
       by an older read to its bank. Write mode issues no read, no write can
       drain, staging fills and the channel hangs.
     - serious
     - Flagged reads are eligible in every mode and rank above window writes,
       and a batch ends when no window write can issue.
     - ordering model, test=ordering
   * - R5
     - Three writes below the low watermark, then a config write. If staged
       writes count as outstanding the fence never opens. If they do not, a
       new hash seed hides W(A) and a read of A returns stale device data.
       Changing RL or WL with WRITEs in flight misplaces their data.
     - serious
     - A waiting config write drains the whole channel, counting as full
       staging for write mode, and applies only when nothing is outstanding.
     - ordering model, test=config
   * - R6
     - A short ``core_rst_n`` pulse in mid-traffic. Bursts of READs issued
       before the reset return afterwards and pair with new tags, so the first
       reads return another address's data and every later response is
       shifted.
     - serious
     - The PHY side drives NOP and ignores read bursts for a quiet time longer
       than any round trip. ``cl_req_ready`` waits for a "PHY side ready" flag.
       A burst with no READ outstanding is dropped and counted.
     - test=core_reset, test=phy_reset
   * - R7
     - Reads R1 and R2 to one idle bank a cycle apart. R2's head-ready is
       computed before R1's pick updates the bank timer, so two READs reach
       the bank 2 tCK apart against a tRC of 8 tCK. Writes, AREF and a read in
       the pick bypass have the same fault, and the write-after-read compare
       missed the bypass.
     - serious
     - The scheduler never picks in two consecutive core cycles (1.70 ns is
       still below one PHY cycle). A read in the pick bypass counts as queued
       for the empty test and the write-after-read compare.
     - pipeline model, tRC check of the device model in test=workload and
       test=random
   * - R8
     - Macro clock pins (25 fF each) attached after tree synthesis move their
       leaf by 30 to 90 ps, past the 60 ps skew target that includes them.
     - serious
     - Macro clock pins are sinks of the register tree in the same run and are
       balanced with the flops.
     - per-region clock report (``make clock-report``)
   * - R9
     - The outline was sized without halos and from too small a cell area.
       216 x 108 um starts at 70 to 71%, and three stacked large macros with
       halos need about 105 um of core height.
     - serious
     - Utilization is cells and macros over the core, the area is built from
       per-type cell estimates (228 x 114 um), and the core height holds a
       three-high stack with halos.
     - floorplan check (``make check-floorplan``)
   * - R10
     - Cross-coupled combined resets hold each domain in reset for ever. With
       only pin resets crossing, the core leaves reset before the PHY side and
       takes a request too early.
     - minor
     - Only pin resets cross, and ``cl_req_ready`` waits for the synchronized
       "PHY side ready" flag, which never feeds a reset.
     - test=core_reset, test=phy_reset
   * - R11
     - The return bound summed to exactly 2 phy plus 6 core cycles, and a
       one-period max delay on the arrival count let it miss the first core
       edge.
     - minor
     - The arrival decode drives the return buffer's read address directly,
       the synchronizer sits beside the count register with a 0.2 ns max
       delay, and the sum is 2 phy plus at most 5 core cycles.
     - latency script, test=return_latency
   * - R12
     - The return bus was planned on M5 to M7, but only M6 runs east-west over
       the macro columns, and the wire takes 130 to 250 ps.
     - minor
     - The bus takes M6 over the macros and the M6 straps there leave tracks.
       The stage still closes at about 600 to 700 ps.
     - sign-off timing at the slow corner
   * - R13
     - A regional gate's enable register clocked at the tap is 100 to 150 ps
       early and breaks the skew target for ungated flops.
     - minor
     - Enable registers are clocked from a balanced leaf.
     - per-region clock report (``make clock-report``)
   * - R14
     - WL of 11 tCK is 5.5 PHY cycles, but write data was timed in whole PHY
       cycles, so the free read-to-write turn was 1 tCK off either way.
     - minor
     - ``phy_wdata_phase`` marks a burst that starts on the second tCK of its
       PHY cycle.
     - bus collision check of the device model in test=workload and
       test=random
   * - S1
     - A read waits unflagged in bank 5's queue while the client streams
       writes to consecutive addresses. Staging fills and forces write mode,
       the window always has a write that can issue, so the batch never ends
       and the read, with every response behind it, waits as long as the
       stream lasts.
     - serious
     - While a read is queued a batch ends after the DRAIN batch limit of
       WRITEs, and write mode is not forced again until the DRAIN minimum of
       READs has issued.
     - test=starvation
   * - S2
     - Reads A and B are outstanding when ``phy_rst_n`` alone is pulsed. The
       client sees only ``cl_req_ready`` low, sends read C, and takes C's data
       as A's. Every later response is off by two, and staged writes are lost
       without notice.
     - serious
     - The registered output ``cl_chan_reset`` reports every channel reset.
       Outstanding reads are cancelled and undrained writes are lost, as the
       interface note states.
     - test=phy_reset
   * - S3
     - Staged writes below the watermark, traffic stopped and the staging gate
       closed when ``core_rst_n`` is pulsed. The synchronously reset valid bits
       get no clock and survive, so a read of an old address hits a way that
       names a reused staging entry and returns another write's data.
     - serious
     - Every core unit stays in reset for 4 core cycles after the internal
       reset is released, and the regional gates are forced open until
       then.
     - test=reset_idle
   * - P1
     - A write right behind a config write that changes HASH_SEED reads the
       directory with the old seed and writes its way in the cycle the seed
       changes. A later read of that address looks in the new set, misses and
       returns the device's old data.
     - serious
     - No request enters the directory read while a config write is in stages
       2 to 4 of the lookup pipeline.
     - pipeline model, ``murphi_fence_hash_seed.txt`` in test=ordering
   * - P2
     - A write held in the compare stage by a full staging buffer keeps its
       directory sample while the write ahead, to the same address, leaves
       the queue stage. It misses that write's way and claims a second one,
       so the address has two owners.
     - serious
     - A held compare stage reads its set again in every cycle.
     - pipeline model, ``murphi_held_compare_reread.txt`` in test=ordering
   * - P3
     - A WRITE issues at RL 3 and a config write then raises RL to 16. The
       WRITE's mark in the write-data delay is not cleared when it falls due,
       so the larger RL tap reaches it again and the burst is sent a second
       time.
     - serious
     - A write-data mark is cleared in the cycle it falls due.
     - ``dev_timing_rl_raise.txt`` in test=ordering, test=random
   * - P4
     - A ``core_rst_n`` pulse shorter than a core cycle ends before the core
       clears the crossing's write pointer. The PHY side leaves reset 2 PHY
       cycles after the pin, still sees the old pointer and issues stale
       READs and WRITEs from the crossing.
     - serious
     - The PHY-side units take the PHY domain's stretched reset, released 4
       PHY cycles after the synchronizer.
     - test=reset_idle (32 pulses shorter than a clock period at different
       phases)
   * - P5
     - REFRESH.interval is set to a value from 80 to 200 and a config write
       follows. AREFs keep the crossing busy, so the empty-channel condition
       never holds for the 3 core cycles the fence needs and it never opens.
     - serious
     - A fence that waits with the channel empty holds the refresh requests
       raised after its hold began, and releases them when its write takes
       effect (row F2 gives why the first fix, a hold of every request, was
       replaced).
     - ``refresh_interval_fence.txt`` in test=ordering
   * - F1
     - No READ is outstanding and the PHY returns a junk burst in the PHY cycle
       before a READ's command, or in its own cycle. The sequencer compared the
       burst with the tags one edge after sampling it, when ``tag_in`` already
       counted that READ, so the junk was written at its tag and every later
       read was answered with the data of the read before it.
     - serious
     - A burst pairs only with a READ whose command was on ``phy_cmd`` in an
       earlier PHY cycle. The interface note defines an outstanding READ so.
     - test=return_latency +then=junk_burst
   * - F2
     - Config writes follow each other closely, or config writes and reads of
       STATUS alternate with one idle cycle. The fence waited in all but one or
       two cycles between writes and held every pending AREF, so no bank was
       refreshed for 30.6 us at the default interval.
     - serious
     - A fence holds only the requests raised after its hold began, and
       releases them when its write takes effect. The requests raised earlier
       issue while it waits, and those it holds cannot keep it from opening.
       The rule is given in the same words in the interface note and the
       specification.
     - test=refresh_config +then=refresh_phy_ready
   * - F3
     - A reset pin falls within the setup window of an edge that launches a
       response, command or write burst, or the regional gate's enable
       register powers up at 0. The port registers, reset synchronously from
       an asynchronously cleared stretch, could launch a partly reset word
       that stayed on the port for a whole cycle.
     - serious
     - The five qualifiers are their registers gated by the domain's
       ``late_rst_n``, so they clear at the assertion and from power-up
       without a clock edge (specification, section Resets).
     - test=reset_idle +then=reset_edge; the four-state check from power-up
       (``make xcheck``)
   * - Q1
     - A burst of writes ends and staging drains. An entry still counts in
       ``stage_count`` until its retire has left staging's retire pipeline,
       so the drain window of release 1.0 requested entries that staging did
       not yet have. The requests stayed outstanding until the next write
       committed and held both staging gates open. With the gate check over
       the whole run, release 1.0's RTL fails in test=core_reset on
       u_cg_stage_west at 804.195 ns (core cycle 945) and in test=reset_idle
       at 1383.726 ns.
     - minor
     - Release 1.1 (commits fb51870 and 1b6e437): the window asks only for a
       committed entry that is neither read out nor requested
       (``drain_ready``), so every request is served. The staging gate check
       now judges the whole run.
     - second testbench build with the gate checks (test=core_reset,
       test=reset_idle), ``make gate-check``, and its bad input
       ``gate_staging_request_on_retire.sed`` in ``make check-cases``
   * - Q2
     - Mutant 1: ``copy_first`` in staging held at its reset value, so the
       drain read wins every same-bank clash with a forward copy. A copy that
       loses waits one cycle, since the drain's next read goes to the other
       bank. A forwarded read's response, or a staged write's entry to the
       window, moves by at most a cycle per clash. Data, response order and
       WRITEs are unchanged, and the interface note fixes none of those
       cycles.
     - none
     - None: the order of the two requesters is free at the ports. A test of
       the forwarded response's exact cycle would check the implementation,
       not the interface.
     - no test; survivor in runs 08 to 10
   * - Q3
     - Mutant 98: ``read_forward`` in the return path without its reset. It is
       written at the same edges as ``read_valid`` and read only while
       ``read_valid`` is 1. ``read_valid`` keeps its reset, so whenever it is
       1 both were last written outside reset, with the same values in the
       design and the mutant. Every output is the same in every cycle.
     - none
     - None: equivalent at the ports by this argument.
     - no test; survivor in runs 08 to 10
   * - Q4
     - Mutant 3 of the release 1.1 draw: slot 2 of the drain window counted as
       full in the window's room. With three window writes held by queued
       reads of their addresses and the fourth issued, a write taken next
       cannot enter the window until a held write leaves, against the four
       window writes of section "Units" and the batch rule of section
       "Scheduler and throughput". No run had the window full of held writes.
     - minor
     - A better test. The RTL is unchanged.
     - test=starvation, step "a write taken behind three held window writes"
       (the late write must issue while 11 of the 12 reads of each held write
       are still queued)
   * - Q5
     - Branch coverage of release 1.1 is 360 of 361. No legal stimulus
       reaches the branch of the drain window that holds ``refill_wait`` at
       its limit of 8 cycles (``REFILL_PATIENCE``). Staging and the window see
       the same clock edges, and a request adds one to both ``outstanding``
       and ``drain_requests``, so each outstanding request is either waiting
       in staging or in one of its two read stages. Release 1.1 asks only
       for committed entries, so a waiting request always has an entry, and a
       clash with a forward copy costs it one cycle at most because
       ``copy_first`` flips on every clash. A granted read reaches the window
       two edges later, so a refill never waits more than 3 cycles.
     - none
     - None: release 1.1's RTL was frozen. The branch is listed as unreached,
       with no exclusion, and coverage stayed at 360 of 361 branches. The
       comment above ``REFILL_PATIENCE`` overstates the wait, since forward copies
       hold a refill back by one cycle at most.
     - ``make refill-wait-proof`` (a k-induction that ``refill_wait`` never
       exceeds 3, and a cover that it reaches 3) and its bad input on release
       1.0's RTL, ``make refill-wait-proof-case``, where the window may ask
       for uncommitted entries and the bound fails at step 7
   * - G1
     - The functional SDC bounded the path from ``u_config.cfg_rl`` to the PHY
       write taps, the Gray pointers, the status levels and the lockup latches
       at 851 ps, above the grade's longest allowed bound of 0.800 ns, and the
       integration notes gave the chip the same figures.
     - serious
     - Every one-period bound is written from ``core_period``, which the flow
       and the sign-off set from the bin (``CORE_PERIOD_PS``). The reset
       pins' bound is half a period rounded up to 50 ps: 450 ps at 851 ps and
       400 ps at 800 ps. The arrival count keeps 200 ps.
     - the grade's sign-off checks sdc, constrained, exceptions and crossings
       (runs 16 and 17); integration notes, section Hand-off constraints
   * - G2
     - One design file gave core_clk 0.851 ns, so a grade built from it would
       run the bench, gate simulation, coverage and mutants at 0.851 ns, and
       the project's own checks wrote 0.851 too (return and issue latency, gate
       checks and share, issue-rate script, cycle model, four-state check).
     - serious
     - ``design_g1250.json`` gives core_clk 0.800 ns, period and target. Make
       reads the period from the bin's design file, and every own check
       takes it from there, with no default. The return bound is
       2 x 1.876 + 6 x 0.800 = 8.552 ns.
     - the grade's bench at +period_ns=0.800 (run 17); ``make check-cases``
       on release 2.0, where each check fails on its bad input at 0.800 ns
       (read issue 36 cycles against 8, read return 32.770 ns against 8.552
       ns, the design at STREAM_LEAD 3 giving 58.5% against 85%, the cycle
       model at STREAM_LEAD 2 giving 65.28%)
   * - G3
     - Release 1.1's configuration reads ``rtl/`` through ``design.json``, so an
       RTL edit for the grade would change release 1.1's rtl check and the
       ECO's cone search.
     - minor
     - No RTL change was needed: every path group met at the first lever,
       synthesis and placement at 0.800 ns (run 16). The grade was built from
       ``rtl/`` unchanged.
     - release 1.1's steps in release 2.0's CI, and release 1.0's final DEF
       rebuilt to its recorded sha256 in run 17
   * - G4
     - The plan listed the client inputs with 460 ps and missed release 1.x's
       worst flow path, taken for a client response output at +23.3 ps at
       0.851 ns, which would become about -28 ps at 0.800 ns. Inputs have
       435 ps after the neighbour's 340 ps and the 25 ps of uncertainty.
     - minor
     - The response outputs joined the groups that are reported. They did not
       bind: release 1.x's +23.3 ps path ends at the response register
       ``u_return.cl_rsp_status`` inside the block, and the port paths, whose
       budgets count from the mean clock arrival, keep about 140 ps at
       0.800 ns. The inputs keep about 170 ps.
     - ``make path-groups`` on release 2.0's placed and routed designs
       (run 16)
   * - G5
     - The regional gate checks allow the staging gates 48 core edges after
       their region was last busy, for a fence that waits partly in PHY time,
       which takes about 6.4% more core edges at 0.800 ns. The worst case at
       0.851 ns was not recorded.
     - open
     - None: the bound is part of the locked testbench and stays. The gate
       checks pass at 0.800 ns. The longest quiet wait, measured on a copy of
       the gate checks with the allowance set to 0 in the build folder, is 2
       edges in the gate checks' own runs at both periods (``test=random
       +seed=7``) and 4 edges at 0.851 ns and 3 at 0.800 ns over all twelve
       bench runs (``test=config``), far inside 48.
     - ``make gate-check`` on release 2.0 (four runs, all pass), which its
       ``make signoff`` ran (run 17)
   * - T1
     - The requirements state their targets at SS with OCV. The sign-off's
       skew figure was above the project's own clock report in releases 1.1
       and 2.0 (69.2 against 40.0 ps, 65.9 against 37.2 ps), and a base built
       with the same tree recipe would read the same while a report of the
       nominal spread passed.
     - serious
     - The clock report covers every clock in every mode where it runs and
       gives the nominal spread and the spread with the constraints' derates
       and common-path credit. The sign-off's figure turned out to be
       ``scan_clk`` in shift at SS, from the ``phy_clk`` tree's registers
       (``u_phy_seq``) to the ``core_clk`` tree's (``u_bank_group0``): the
       ``phy_clk`` root delay, sized in func, left that tree about 45 ps early
       in shift. From release 2.1 on, the flow sizes it from the ``scan_clk``
       pin in shift and evens out the routed trees by threshold steps on
       clock cells. Releases 1.0, 1.1 and 2.0 miss 60 ps by both measures in
       shift and with OCV in func, listed in signoff/pending (their layouts
       are frozen).
     - ``make clock-report`` on releases 1.0, 1.1, 2.0 and 2.1 and its two bad
       inputs; ``signoff run --only clocks`` on releases 1.1 and 2.0 (run 19)
   * - T2
     - The base was closed with a 5 ps repair margin, while a fix made from
       spares in the cones that bind adds a gate and up to 50 um of wire, which
       costs more than that slack at SS.
     - serious
     - The specification derives the budget at SS for the design's ten
       commonest drivers: 104 ps, not the plan's 40, because the driver takes
       a whole leg of wire and the spare's slow edge slows the load. The repair
       margin is 5 ps plus the budget from placement on, with SLVT by slack on
       the paths under it within 15% of cells. Release 2.1 closed with
       109.4 ps on core_clk in the flow on the routed design (run 20). The
       four bits of the arrival count's crossing kept about 67 ps against
       their 200 ps bound, which no fix can use.
     - routed path-group report of release 2.1 (run 20); ``make eco-budget``
       and the specification, section ECO budget; the fix trial
       (``make spare-eco RELEASE=2.1`` at commit 5455c06, with
       ``SPARE_ECO_PICK=farthest``; run 24): gates moved to spares on the
       four worst paths lost 17 to 51 ps at 6 to 9 um and 47 to 96 ps at
       25 um
   * - T3
     - Spares protected before tree synthesis stop the tree builder, and spare
       scan flops present at stitching would be taken into the chains, where
       the stitching's clock lookup would stop on a flop with no clock.
     - serious
     - Spare flops go in after stitching, are left out of the chains by name,
       have their clock pins on the tie cell, and are held only after the
       trees are built. The scan shift check counts them apart.
     - release 2.1's tree stage (no stop) and ``make scan-shift`` on it
       (run 20)
   * - T4
     - Clusters on a 20 um grid clear of halos and strips leave cells at the
       edge of an excluded area, in a corner or in a narrow macro channel
       short of the rule.
     - serious
     - Clusters go on an 18 by 8 um grid, and more go wherever a place in the
       rows sees fewer than six within 22 um. Release 2.1 had 90 on the grid
       and 197 along strips, halos, channels and edges, and every window of
       25 um reached 64 to 99 spare gates from its worst cell, against 60.
     - ``make spare-capacity`` per window and per unit on release 2.1
       (run 20), and its two bad inputs (``make spare-cases``)
   * - T5
     - A rule of 24 gates within 25 um is smaller than the one fix on record,
       release 1.1's 62 cells in one region.
     - minor
     - The rule is 60 spare gates and 4 spare flops within 25 um of any
       standard cell, measured Manhattan, as a fix routes. With the macro
       columns' halos that took 287 clusters in release 2.1, 3.83% of cells
       and 1.79% of the core, about twice the plan's estimate.
     - ``make spare-capacity`` on release 2.1 (run 20)
