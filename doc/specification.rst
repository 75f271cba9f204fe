Pluvialis-RTS specification
===========================

Pluvialis-RTS is the read-write turnaround scheduler for one RLDRAM 3 channel
of a packet-buffer line card. The chip has four channels, and each drives an
x36 RLDRAM 3 in multiplexed-address mode at 1066 MHz through a 1:2 PHY. The
packet-buffer manager to the west sends reads, writes and configuration
requests over one valid/ready channel and gets read data back in request
order. The PHY at the die edge to the east takes READ, WRITE and AREF commands
and returns read bursts.

We build the block flat in ASAP7 as one level, ``pluvialis_rts``, at 1.175 GHz,
with about 78,000 standard cells and 24 two-clock register-file macros. The
ports, registers and the outcomes a testbench checks are given in the
Pluvialis-RTS interface note. This document covers how the block does it and
the sizes, budgets and margins behind it.


Function
--------

A write is encoded at the port as two (72,64) SEC-DED codewords and stored at
the tail of a 256-entry staging buffer. A hashed 8-way pending-write directory
records the address of every staged write, so every read can be checked
against the writes that have not reached the device. A read that hits is
forwarded from staging and never goes to the device. A read that misses waits
in one of 16 per-bank queues.

The scheduler keeps bank cycle timers, refresh timers and the state of the data
bus, and it alternates between a read mode and write mode in which it drains
staged writes in batches. It places every turnaround around the write latency,
which is one tCK above the read latency, so that bursts never collide. Commands
cross to ``phy_clk`` through a FIFO in two-clock macros, and the PHY sequencer
issues each one at its scheduled spacing. Read bursts are written into a return
buffer at their tag. The return unit merges device data with forwarded data in
tag order, corrects both, and drives the response.

The peak rate is one 144-bit access per PHY cycle (533 M accesses per second,
68 Gb/s of payload). The client side can offer a request in every core cycle,
1.175 G per second, so under load the channel, not the port, sets the rate.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 48

   * - unit
     - module (instance)
     - clock
     - holds
   * - client interface
     - rts_client_if (u_client_if)
     - core
     - port registers, two-entry skid buffer, op and config decode, two
       (72,64) encoders, tag allocation, back-pressure
   * - directory
     - rts_directory (u_directory)
     - core
     - 128 sets of 8 ways in 4 macros (2 ways each, 24-bit address and 8-bit
       staging index per way), 1,024 valid bits in flops
   * - staging buffer
     - rts_staging (u_staging)
     - core
     - 256 entries of 192 bits in 6 macros (2 deep by 3 wide), encoded data in
       [143:0] and address in [167:144], owner bit and way per entry in flops
   * - drain window
     - rts_drain (u_drain)
     - core
     - the next 4 owner writes in staging order, data and address in flops at
       the east end
   * - bank queues
     - rts_bank_queue in rts_bank_group (u_bank_group0 to 3, each with
       u_bank_queue0 to 3)
     - core
     - BANK_QUEUE_DEPTH reads per bank, each with device address, tag, age
       stamp and write-after-read flag
   * - scheduler
     - rts_scheduler (u_scheduler)
     - core
     - bank and refresh timers, bus occupancy and turnaround, mode, pick and
       command stream
   * - command crossing
     - rts_cmd_xing (u_cmd_xing)
     - core to phy
     - 32 entries of 184 bits in 4 small macros, Gray pointers
   * - PHY sequencer
     - rts_phy_seq (u_phy_seq)
     - phy
     - command spacing, PHY port registers, write-data delay, read tag FIFO,
       return-buffer write, arrival count
   * - return unit
     - rts_return (u_return)
     - core
     - return-buffer read side (6 macros), arrival scoreboard, issued-tag FIFO,
       forward buffer (4 small macros), in-order merge, two (72,64)
       correctors, response registers
   * - configuration
     - rts_config (u_config)
     - core
     - configuration registers and status counters
   * - resets and wrappers
     - rts_reset, rts_sync, rts_clock_gate, rts_clock_mux, rts_sram_128x64,
       rts_sram_32x46, rts_ecc_encode, rts_ecc_decode
     - both
     - reset synchronizers (u_core_reset, u_phy_reset), clock muxes
       (u_core_clock_mux, u_phy_clock_mux), regional gates, macro and code
       wrappers

Every SRAM, clock gate and synchronizer sits behind its own wrapper, so that
the rest of the RTL names no kit cell.


Memories
--------

All 24 macros are two-clock 1R1W register files. Each read returns its data one
cycle after the read clock edge that samples the enable. A read and a write of
one address in the same cycle are never relied on.

.. list-table::
   :header-rows: 1
   :widths: 20 8 20 30 22

   * - macro
     - count
     - use
     - organisation
     - write, read clock
   * - fakeregfile_128x64
     - 6
     - staging buffer
     - 256 x 192, by staging index
     - core, core
   * - fakeregfile_128x64
     - 4
     - directory
     - 128 sets x 8 ways x 32 bits
     - core, core
   * - fakeregfile_128x64
     - 6
     - return buffer
     - 256 x 192 (144 used), by tag
     - phy, core
   * - fakeregfile_32x46
     - 4
     - forward buffer
     - 32 x 184, FIFO in request order
     - core, core
   * - fakeregfile_32x46
     - 4
     - command crossing
     - 32 x 184, command fields and write data
     - core, phy

The kit describes these macros with a Liberty view at the typical corner only.
We apply a 10% derate to every path through them, and every timing or power
figure that depends on them is an estimate. Clock to output is 218 ps (240 ps
with the derate) and setup is 50 ps. The kit's simulation model has other
ports than its layout view, so the project carries its own behavioural models
of both macros.


Ordering rules
--------------

These rules are what the two Murphi models check, and the directory, staging,
queue and return RTL follows them.

1. The order of requests is the order in which the port takes them. Reads and
   config reads draw tags from a pool of 256 in that order, and responses
   leave in tag order.
2. A write goes to the staging tail and into the directory. When the directory,
   or an older write still in the lookup pipeline, already holds its address,
   the new write takes over that way and the older staging entry stops being
   the owner. Otherwise the write claims a free way. Valid bits are sampled
   together with the macro read, and a way claimed by a write still in the
   pipeline counts as taken and is compared with that write's address, not
   with the stale macro contents. A request held in the compare stage reads
   its set again in every cycle that it holds.
3. A read that matches the directory, or an older write still in the lookup
   pipeline, is forwarded. Its staging entry is copied into the forward buffer
   and no READ is issued for it. Every other read goes to its bank queue.
4. A staging entry stays allocated while a forward copy taken from it is
   pending. The copy is counted at the compare stage, where the hit is found,
   and staging allocation skips every entry whose count is not zero.
5. A write may enter the drain window only once every older read has reached
   its bank queue or the pick bypass. On entry its address is compared with
   the reads queued for its bank and the one in the bypass. Matching reads are
   flagged, and the write is held while a flagged read is still queued.
6. Ownership is checked again when a window write is picked, and a write that
   has lost it is retired with no WRITE. Window owners all have different
   addresses, so they may drain in any order. A drain clears its directory way
   only if the way still names its staging index, and a takeover in the same
   cycle has priority.
7. Commands enter the crossing in stream order, each carrying its minimum gap
   in PHY cycles after the one before. The PHY sequencer never issues a
   command early, so every real spacing is at least the scheduled one.
8. Read data comes back in READ order. The PHY sequencer stores each burst at
   its tag and then advances a Gray-coded arrival count, and the return unit
   marks tags as arrived in that order from its issued-tag FIFO. A burst with
   no READ outstanding is dropped and counted. The burst is compared with the
   tag count one edge after it is sampled, so the READs on ``phy_cmd`` in that
   cycle and the one before are taken off the count: neither can own it.
9. A config write is a fence. While it waits at the head of the pipeline the
   channel is drained: the scheduler issues the queued reads and the staged
   writes, treating staging as full for the write-mode decision, until
   staging, the bank queues, the crossing and the write-data delay are empty
   and no tag is outstanding. The write then takes effect ahead of the next
   request. No request enters the directory read while a config write is in
   stages 2 to 4 of the lookup pipeline (directory read, compare and queue),
   so every later request uses the new hash seed. A config read is answered
   in order through the forward buffer.
10. Nothing that has been taken is dropped. Each resource (bank-queue slot,
    staging entry, directory way, forward-buffer slot, tag) is checked at the
    pipeline stage where the request first needs it, and a request that finds
    it full holds the pipeline there. The two-entry skid buffer at the port
    takes what the client had already offered, so ``cl_req_ready`` can be a
    register. A full directory set or a full staging buffer forces write mode,
    and forced write mode is entered only while a write is staged.


Scheduler and throughput
------------------------

Device timing comes from the DEV_TIMING register: tRC 8 tCK (4 PHY cycles), RL
10 tCK, WL = RL + 1, BL4 (one PHY cycle of data) and a 1 tCK bus turnaround.
The scheduler counts time in PHY cycles of its own command stream. It runs at
most STREAM_LEAD commands (8) ahead of the PHY, so its decisions are made close
to issue. Bank timers count stream cycles. Refresh timers count core cycles,
because the stream stops while the channel is idle, and one AREF request is
raised every 562 core cycles (9000 >> 4) in turn for the 16 banks.

The scheduler picks at most every second core cycle, so every pick sees the
bank timers and bus state left by the one before. Two core cycles are 1.702 ns,
below the 1.876 ns PHY cycle, so the pick rate (587 M per second) is about 10%
above the command rate and never limits it.

Flagged reads are eligible in every mode and rank above window writes. A
write batch ends when no window write can issue, so a blocked window never
holds write mode. While any read is queued a batch also ends after
DRAIN.batch_limit WRITEs (16), and write mode is not forced again until
DRAIN.min_reads READs (4) have issued or no read is left queued. This bounds
the wait of a queued read under a steady write stream. While no read is queued
at all, the scheduler enters write mode whenever the drain window holds a
write, so staged writes reach the device without further traffic.

A pending AREF ranks above the reads and writes of its bank, so a very short
refresh interval could take every command slot. REFRESH.interval therefore
has a legal minimum, so AREFs take at most one command slot in two on average.
DRAIN.min_reads has a minimum of 1 so that a limited batch is always followed
by a read. Both limits are given in the interface note, section
"Configuration registers". At intervals of 80 to 200 core cycles, AREFs alone
kept the crossing busy and a config fence never opened.
While a config write waits and no read or write is left to issue, a refresh
request raised from then on is held until that write has taken effect, and
requests raised earlier still issue. The fence therefore never waits on AREFs
raised while it waits, and back-to-back config writes cannot hold refresh off.
A held request blocks its bank, so the hold starts only once the channel is
empty, and the scheduler marks a held request in ``aref_held`` and clears the
marks at the edge at which the write takes effect.

Batch efficiency
~~~~~~~~~~~~~~~~

A WRITE in the PHY cycle after a READ has its burst start 1 tCK after the read
burst ends, so the read-to-write turn is free. A READ after a WRITE must wait
until 1 tCK after the write burst ends. With a WRITE in cycle n the write burst
ends at tCK 2n + RL + 3, so the READ's burst start 2m + RL must be at least
2n + RL + 4, which gives m >= n + 2. Each write-to-read turn therefore costs
one idle PHY cycle.

On the workload there are two reads for every write. A batch of B writes and
the 2B reads around it take 3B commands and one idle cycle, so the data bus is
busy for

    3B / (3B + 1)

of the cycles. That is 92% at B = 4, 96% at B = 8 and 98% at B = 16, which is
the batch that the default watermarks (24 and 8) and batch limit (16) allow.

Rate budget
~~~~~~~~~~~

The requirement is a READ or WRITE in at least 85% of PHY cycles on the
sustained workload at the queue depth that is built.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - share of PHY cycles
     - basis
   * - write-to-read turnaround
     - 2.0%
     - 3B / (3B + 1) at B = 16
   * - refresh
     - 0.4%
     - one AREF per 562 core cycles, which is 255 PHY cycles
   * - left for bank conflicts and port blocking
     - 12.6%
     - to stay at or above 85%

The remaining losses are bank conflicts within tRC and the stalls of the
request channel when one bank queue is full. Because the lookup pipeline holds
on a full queue, one busy bank can stop reads for every other bank. The
requirements expect the rate to fall with the queue depth for that reason (85%
at 16, 80% at 8 and 70% at 4). The Python reference model predicts the rate at
depths 4, 8, 16 and 24 before the RTL (``make model-rates``, which runs ``model/issue_rate.py --depth 4 8 16 24 --seeds 5``
at the bin's core period, mean of 5 seeds), and the testbench measures it on the
workload run. The workload and the rate are defined in the interface note,
section "Issue rate". The testbench figures at other depths come from the
same run with the block built at that depth (``make issue-rates``, which
builds a copy of the testbench whose dut takes the depth, commit 4081999).

Neither the model nor the testbench shows that fall on this workload. The
estimate assumes that a full queue stops the port while the other queues run
out of reads, which takes requests that bunch on a few banks. On the sustained
workload every request draws its bank at random and the client offers 2.2
requests per PHY cycle, so the port is stalled in about 56% of core cycles at
every depth and the queues still hold reads for 13 of the 16 banks at depth 4
(all 16 at depth 14). The scheduler can take the head of any bank and tRC needs
only four banks in turn, so the idle cycles come from turnarounds, bank
conflicts after a WRITE and refresh, not from the depth.

.. list-table:: Issue rate on the sustained workload (percent)
   :header-rows: 1
   :widths: 25 25 25 25

   * - BANK_QUEUE_DEPTH
     - requirements
     - Python model
     - testbench
   * - 4
     - 70
     - 96.27
     - 95.9
   * - 8
     - 80
     - 96.34
     - 96.0
   * - 14
     - 85
     -
     - 95.9
   * - 16
     - 85
     - 96.36
     - 95.9
   * - 24
     -
     - 96.36
     - 95.8

Stream lead
~~~~~~~~~~~

A command holds one place of STREAM_LEAD from its pick until the crossing's
read pointer, passed back through the synchronizer, reaches the level that the
scheduler compares. The pick and crossing stages, the write-pointer
synchronizer with the head fetch, and the read-pointer synchronizer with the
Gray decode, the level register and the next pick take 6 core and 2 PHY
cycles, and meeting an edge of each clock adds up to one cycle of each, so a
place comes back 11 to 14 core cycles (5.0 to 6.4 PHY cycles) after its pick.
The scheduler can issue at most STREAM_LEAD commands in that time, and the
full rate is nearly one command per PHY cycle, so a lead of 6 or more keeps it.
The legal values 3, 4 and 5 limit the rate to about STREAM_LEAD commands per
round trip.

The rates below were measured with the testbench, test=workload with
``+lead=N``, at BANK_QUEUE_DEPTH 14 (``make issue-rates`` on commit
4081999). The plusarg writes STREAM_LEAD after reset and starts the workload
after the write, so even the
reset value of 8 gives 95.7% here, where the plain workload run gives 95.9%
because its measured window starts at another point of the traffic. The runs
at 3, 4 and 5 end in BENCH FAIL, since the workload run holds the rate to 85%.

.. list-table:: Issue rate against STREAM_LEAD
   :header-rows: 1
   :widths: 50 50

   * - STREAM_LEAD
     - issue rate (%)
   * - 3
     - 57.0
   * - 4
     - 71.3
   * - 5
     - 84.3
   * - 6
     - 95.5
   * - 7
     - 95.6
   * - 8
     - 95.7
   * - 9, 10, 12, 16, 20, 24, 28, 31
     - 95.6 to 95.7

On release 1.1's RTL the same runs give 57.2%, 71.3% and 84.6% at 3, 4 and 5, and
95.6% to 95.8% from 6 up. At 0.800 ns (release 2.0) a place comes back after 4.7 to
6.0 PHY cycles, so only 3 and 4 limit the rate, to 58.5% and 77.2%, and 5 gives
93.4% (``make issue-rates`` at commit 1e6ef05, both releases).

The Python model takes STREAM_LEAD as a setting, but it keeps the full rate
from a STREAM_LEAD of 3 and gives 65% at 2. Its crossing gives a place back
about 3 core cycles and 1 PHY cycle sooner than the RTL, so its STREAM_LEAD
figures do not apply to the block.


Latency budgets
---------------

Two bounds keep the long buses of the block from being pipelined away. Both
are measured at the points given in the interface note, section "Latency
bounds".

Read issue
~~~~~~~~~~

A read to an idle bank, with the bus in read mode, must reach the command
crossing within 8 core cycles, 8 x 0.851 = 6.81 ns after the port takes it
(6.40 ns in the 1.25 GHz bin).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - step
     - where
   * - 1
     - input register, head of the skid buffer
     - west edge
   * - 2
     - directory macro read at the hashed set
     - west
   * - 3
     - compare of 8 ways and the pipeline bypass, hit or miss
     - west
   * - 4
     - bank-queue write, or bypass into the pick if the queue is empty
     - centre
   * - 5
     - head ready from bank timer and bus mode
     - centre
   * - 6
     - pick
     - centre
   * - 7
     - command wire to the east
     - wire
   * - 8
     - crossing write
     - east

Read return
~~~~~~~~~~~

Read data with no earlier read outstanding must travel from the east pins to
the west pins within 2 phy_clk plus 6 core_clk cycles,
2 x 1.876 + 6 x 0.851 = 8.86 ns (8.552 ns in the 1.25 GHz bin).

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - step
     - clock
     - cycles
   * - PHY input register
     - phy
     - 1
   * - return-buffer write and arrival count update
     - phy
     - 1
   * - wait for the next core edge
     - core
     - up to 1
   * - arrival-count synchronizer
     - core
     - 2
   * - arrival decode driving the buffer's read enable and address
     - core
     - 0
   * - macro read and the westward bus into a west register
     - core
     - 1
   * - correction, merge and output register
     - core
     - 1

The sum is 2 phy plus at most 5 core cycles, 8.01 ns, so one core cycle
(0.85 ns) is kept for a synchronizer that resolves late. The synchronizer sits
beside the arrival-count register at the east end and the path between them
has a 0.2 ns max delay, so the count reaches the first synchronizer stage well
within its first core cycle.

The 168-bit staging drain bus (west to east) is on neither bound. It is
pipelined into the drain window, and the scheduler picks only writes whose
data is already there. The 144-bit return bus (east to west) is on the return
bound and gets one core cycle. Only M6 runs east-west over the macro columns
(M4 is blocked by the macros, and M5 and M7 run north-south), so the bus uses
M6 there and M4 or M6 elsewhere. That stage is 240 ps of derated macro access
plus about 130 to 250 ps of repeated wire, about 600 to 700 ps with the
registers, against 826 ps of period after the 25 ps uncertainty.


Clocks and test
---------------

``core_clk`` (0.851 ns) enters at the middle of the north edge, ``phy_clk``
(1.876 ns) at the middle of the east edge, and the two are asynchronous.
``scan_clk`` (10 ns) is used in scan shift only.

core_clk trunk and regional gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` is built as a trunk from the north pin down to the centre and out
to east and west, with taps at the region centres. Six regions are gated at the
taps, with eight gate instances, because a region whose logic sits at both ends
gets one gate at each end, both driven by one enable.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - region
     - contents
     - gate instances
   * - bank group 0 to 3
     - four bank queues each
     - u_cg_bank_group0 to u_cg_bank_group3
   * - staging
     - staging and directory at the west, drain window at the east
     - u_cg_stage_west, u_cg_stage_east
   * - return
     - forward buffer, merge, correctors and response registers at the west,
       return-buffer read side, scoreboard and issued-tag FIFO at the east
     - u_cg_return_west, u_cg_return_east

The scheduler, client interface, configuration, crossing write side and reset
logic stay on the ungated trunk. At least 85% of ``core_clk`` flops must be
behind a regional gate, so all wide state (queues, valid and owner bits, the
window, the scoreboard) is kept in gated units. The per-region clock report
gives the share.

A gate at a tap sees its clock about 100 to 150 ps before the leaf flops. Its
enable is therefore registered one cycle ahead inside ``rts_clock_gate``, next
to the gate, from the unit's ``clock_enable_next``, and never comes from
same-cycle scheduler state. That enable register is clocked from a balanced
leaf like every other flop, not from the tap, so it keeps the ungated skew.

A gate passes a ``core_clk`` edge exactly when its region's condition in the
table below held in the cycle before, or the core's ``late_rst_n`` was asserted
then. After a region's last busy cycle the gate still passes the edge that ends
the next cycle, and it blocks every later edge until the condition holds again.
A gate must be closed whenever its condition does not hold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate instances
     - condition (any one of)
   * - u_cg_bank_group0 to u_cg_bank_group3
     - one of the group's four queues holds a read, or the lookup pipeline
       writes a read to the group in this cycle (``enq_valid``) or announces
       one for the next cycle (``enq_next_valid``)
   * - u_cg_stage_west, u_cg_stage_east
     - the client stage takes a request or holds one in its skid buffer or S2,
       staging holds an entry (``stage_count`` above 0), S3 or S4 holds a
       request or a write committed at the last edge, the copy queue, forward
       push, drain read or retire pipeline of staging is busy, or the drain
       window holds a slot, a retire or a staging read request
   * - u_cg_return_west, u_cg_return_east
     - an issued tag or forward push arrives or sits in its input register,
       the issued-tag FIFO has a head, the scoreboard head has arrived or been
       forwarded, a return-buffer read, merge or response is in flight, or the
       forward buffer holds an entry

The gates are forced open while ``late_rst_n`` is asserted (section
"Resets"). It is released at the sixth ``core_clk`` edge after the later of
the two reset pins rises, so an idle region's gate passes the seventh edge and
is closed from the eighth.

The drain window asks staging for an entry only while a committed entry is
neither read out nor requested (``drain_ready``: ``commit_ptr`` differs from
``drain_ptr`` plus the requests that staging holds). Requests never pass
``commit_ptr``, so each one is served within a few cycles and the staging gates
close once the last write has drained. The count of entries in staging
(``stage_count``) cannot serve here, because an entry stays in it until its
retire has passed staging's retire pipeline and the entry is freed, a few
cycles after it has left the window.

The testbench checks these rules from the ports, with a check bound into each
gate's cell. The testbench proper may not reach into the design, so the check
runs in a second build of it, which the sign-off's coverage and mutant checks
and ``make gate-check`` run on the RTL, but not the bench check, gate
simulation or a release. A read is outstanding from the edge that takes it to
the edge at which its response is seen. A bank group with no read outstanding
holds none and has none announced, so its gate must be closed. The return gates
must be closed while no read or config read is outstanding and no response was
seen at the last edge. Staging is busy while a read or config read is
outstanding, at the edge that takes a request, and while a taken write has not
yet reached the device, itself or through a later write to its address. The
staging gates must be closed from the 49th edge after staging was last busy,
because a config write waits for its fence in the client stage.

Tree targets
~~~~~~~~~~~~

Each clock has at most 380 ps of insertion delay and 60 ps of skew, counted
over gated flops, ungated flops and macro clock pins together. A macro clock
pin loads about 25 fF against 0.45 fF for a flop, so the macro pins are sinks
of the same tree synthesis run as the flops and are balanced with them. They
are never given a tree of their own or attached afterwards. ``phy_clk`` has a
small ungated tree at the east end.

Crossings
~~~~~~~~~

Data crosses between the clocks only inside the two-clock macros. The Gray
pointers of the command crossing and the Gray arrival and drop counts pass
through two-flop synchronizers, constrained by a max delay of one core period
(0.851 or 0.800 ns by bin) and 0.2 ns for the arrival count, with no hold
check. The "PHY side ready" and "PHY busy" flags each cross through a two-flop
synchronizer.

Scan
~~~~

The design is full scan in 12 chains, balanced to within one flop and stitched
in placement order. ``scan_clk`` reaches every flop through a clock mux at each
root (``u_core_clock_mux`` and ``u_phy_clock_mux``). A chain that passes from
one tree to the other gets a lockup latch, and no chain ends on the first stage
of a synchronizer. The reset synchronizer flops have an asynchronous reset and
no scan twin, so they are kept off the chains. Every clock gate takes
``scan_en`` on its test enable. In ``test_mode`` each reset synchronizer is
bypassed by its own domain's pin.

The shift constraints cut hold at the D pins of the synchronizer flops and of
the write-latency taps (``u_phy_seq.write_tap*``, ``write_odd``), whose data
changes with the functional settings rather than with scan_clk. The cut is
safe because these are scan flops that load SI while ``scan_en`` is 1.
``make shift-exceptions`` shows it on the final netlist. It reads the D pins
from the shift SDC, checks in the Liberty files that each flop's next state
does not depend on D when SE is 1, and traces each SE pin back to the
``scan_en`` port through buffers and inverters only (38 endpoints on the
layout of commit a557e31).


Resets
------

Each domain has one internal reset, asserted asynchronously by either pin and
released through a two-flop synchronizer in that domain. Only the pins cross
between the domains, never a combined reset, so the two domains cannot hold
each other in reset. A reset of either pin therefore resets the whole channel.
Only the synchronizer flops have an asynchronous reset. Every other flop resets
synchronously, because the ASAP7 scan flops have no reset pin.

Neither domain's logic leaves reset when its synchronizer releases. Each
reset unit (``u_core_reset``, ``u_phy_reset``) stretches the internal reset by
4 cycles of its own clock into ``late_rst_n``, and every unit of that domain
takes ``late_rst_n`` as its reset. The early release is left unconnected. Two
faults are behind this.

* Regional gates are forced open while the core's ``late_rst_n`` is asserted,
  through the ``force_open`` input of ``rts_clock_gate``. Gated logic is
  therefore clocked for the whole of its reset, and stays in reset with its
  gate open for 4 core cycles after the internal reset is released. Without
  this, a region that was idle at the reset keeps its old state (valid bits,
  owner bits) behind a closed gate (design review, row S3).
* The PHY-side units (``u_phy_seq`` and the read side of ``u_cmd_xing``) use
  the PHY domain's ``late_rst_n`` too. A ``core_rst_n`` pulse shorter than a
  core cycle could end before the core had cleared the crossing's write
  pointer, and the PHY side, released 2 cycles after the pin, then fetched old
  crossing entries again and issued them (design review, row P4).

The five qualifiers at the ports (``cl_req_ready``, ``cl_rsp_valid``,
``cl_chan_reset``, ``phy_cmd`` and ``phy_wdata_valid``) must not rely on the
synchronous reset alone. A pin falls at any moment of a cycle, so the edge that
first sees ``late_rst_n`` low may catch some bits of a port register before the
reset reaches them and some after, and launch a partly reset command or
response that stays on the port for a whole cycle. At power-up, a regional
gate whose enable register powered up at 0 also misses the first edge. Each
qualifier is therefore its register gated by its domain's ``late_rst_n``: an
AND for the four that are 0 in reset, an OR with the inverse for
``cl_chan_reset``, and a port buffer where that gate would drive the port. Either pin clears ``late_rst_n`` through the synchronizers'
asynchronous resets, so every qualifier takes its reset value at the
assertion, before any edge that could form a partial word, and keeps it until
every register behind it has been reset and released. A word launched before
the assertion is whole, and it is either sampled before the qualifier falls or
withdrawn. The data outputs are not gated. They are unspecified while their
qualifier is 0, and reset synchronously. The two bits of ``phy_cmd`` fall from
one net within a few picoseconds of each other, and a PHY edge inside that
spread could see a mixture, as with any input that changes asynchronously.
The bypass of ``late_rst_n`` in ``test_mode`` is a fixed INV and AO22 cell pair,
like the clock root's, because synthesis otherwise merged it into the reset
logic, where case analysis on ``test_mode`` no longer cut the pin from the
registers and the five qualifiers. The assertion reaches the qualifiers through
the synchronizers' asynchronous clears, which no timer traces, so it is not timed.

``cl_chan_reset`` is a core_clk register, set by every channel reset and
cleared at the edge at which ``cl_req_ready`` first rises afterwards. It tells
the client that its outstanding reads will get no response and that writes not
yet drained are lost. A PHY-only reset would otherwise look like back-pressure
to the client, and its later responses would be paired with the wrong reads
(design review, row S2).

After the PHY side leaves reset, the PHY sequencer drives NOP and ignores
``phy_rdata_valid`` for QUIET_TIME (64 PHY cycles, 120 ns). That covers the
longest read round trip (RL up to 16 tCK is 8 PHY cycles, plus the PHY's own
latency), so bursts of READs issued before the reset can never pair with new
tags. The sequencer then raises "PHY side ready", which crosses to
``core_clk``. ``cl_req_ready`` stays low until the core is out of reset and that
flag is set. The flag never feeds a reset.


Floorplan
---------

The outline is 2:1 with its long axis east-west, between the packet-buffer
manager to the west and the PHY at the die edge to the east. Utilization is the
area of standard cells and macros over the core area, and it starts at 63%.

Core size
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - item
     - area (um2)
     - basis
   * - scan flops, about 12,000
     - 4,400
     - estimate
   * - other cells, about 66,000 at 0.1 um2
     - 6,600
     - estimate
   * - 16 x fakeregfile_128x64, 8.36 x 33.6 um
     - 4,494
     - LEF
   * - 8 x fakeregfile_32x46, 6.08 x 16.8 um
     - 817
     - LEF
   * - total
     - 16,311
     -

At 63% the core needs 16,311 / 0.63 = 25,890 um2. With a width of twice the
height, the height is the square root of 25,890 / 2, which is 113.8 um. We take
a core of 228 x 114 um (25,992 um2, 62.8%). The trial synthesis replaced the
cell estimate, and the core was sized from its count until the RTL freeze.

The outline was frozen with the RTL. At BANK_QUEUE_DEPTH 14 the synthesized
cells and the macros at 63% give a core of 240.516 x 120.420 um, and with the
1.08 um margin a die of 242.676 x 122.580 um (29,747.2 um2). The flow's
settings now hold that die, and the floorplan check fails on any other. The
floorplan still prints the core that 63% would give for the current netlist,
so that a change of the netlist shows as a change of utilization.

The height must also hold a stack of three large macros. Three macros are
100.8 um, two gaps of one 2 um halo each bring it to 104.8 um, and the outer
halos to 108.8 um, which leaves 5.2 um of the 114 um core.

Columns
~~~~~~~

Macros are placed by script in R0 or MY, never rotated. Their pins are on one
long edge (west in R0), so each macro faces the logic that it serves. Large
macros stand in back-to-back pairs 16.7 um wide, three high, with a 2 um halo
and soft blockages in the channels between columns.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x from west (um)
     - contents
   * - 0 to 25
     - client port registers, encoders, correctors, response registers,
       configuration
   * - 25 to 80
     - one column of the 6 staging macros, one column of the 4 directory
       macros with the 4 forward-buffer macros in its third slot, and the
       staging and directory logic between the columns
   * - 80 to 162
     - bank groups 0 and 1 to the north, 2 and 3 to the south, scheduler at
       the centre
   * - 162 to 206
     - drain window, one column of the 6 return-buffer macros, the 4
       command-crossing macros
   * - 206 to 228
     - phy_clk logic and PHY port registers

Two small macros stacked with a 2 um gap are 35.6 um tall, so the directory
column is 2 x 33.6 + 35.6 + 2 x 2 = 106.8 um, or 110.8 um with its outer halos,
and still fits.

Pins
~~~~

Client pins are on the west edge and PHY pins on the east edge, on M4 and M6,
in the bit order of the buses that they feed. ``core_clk`` and ``core_rst_n``
are at the middle of the north edge, ``phy_clk`` and ``phy_rst_n`` at the
middle of the east edge. The test inputs are on the north edge and
``scan_out`` on the south edge. The east edge carries 320 pins and the west
edge 288 over 114 um, about one every 0.36 um, against track pitches of
0.048 um on M4 and 0.064 um on M6.

Layers and grid
~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and M7 to M9 straps up to the block's power pins on M8 and M9. The M6
straps over the macro columns are spaced to leave tracks for the return bus.


Power
-----

For IR analysis each fakeregfile_128x64 is taken at 2.5 mW and each
fakeregfile_32x46 at 1.0 mW, which is 40 mW for the 16 large macros and 8 mW
for the 8 small ones. The cells are taken at the activity of the sustained
workload run. Static IR drop is held to at most 3% per rail (VDD and VSS). The
macro figures rest on the kit's typical-only models and are estimates.


Size and queue depth
--------------------

BANK_QUEUE_DEPTH is set within 4 to 24 to come nearest to 78,000 cells while
the model and the testbench keep the issue rate at or above 85%. No cell is
added to reach the size and no function is cut.

The first full synthesis, at a depth of 16, gave 82,384 cells and 19,479
flops.

.. list-table:: Cells by unit, BANK_QUEUE_DEPTH 16
   :header-rows: 1
   :widths: 50 25 25

   * - instance
     - cells
     - flops
   * - u_bank_group0
     - 10,449
     - 2,280
   * - u_bank_group1
     - 10,505
     - 2,280
   * - u_bank_group2
     - 10,606
     - 2,280
   * - u_bank_group3
     - 10,623
     - 2,280
   * - u_staging
     - 8,465
     - 3,581
   * - u_directory
     - 6,806
     - 1,484
   * - u_phy_seq
     - 5,523
     - 1,683
   * - u_return
     - 5,450
     - 1,414
   * - u_scheduler
     - 3,892
     - 378
   * - u_drain
     - 2,469
     - 886
   * - u_client_if
     - 1,638
     - 709
   * - u_config
     - 448
     - 107
   * - u_cmd_xing
     - 196
     - 61
   * - clock gates, resets and synchronizers
     - 155
     - 57
   * - top-level glue and buffers
     - 5,155
     - 0
   * - total
     - 82,384
     - 19,479

Each step of depth changes the four bank groups together by about 2,500
cells. Depth 15 would give about 79,900 cells and depth 14 about 77,400, so we
build depth 14, which is nearest to 78,000. Its cell count is given in the run
record of the synthesis at that depth.

.. list-table:: Chosen depth
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - BANK_QUEUE_DEPTH
     - 14
   * - issue rate, Python model (%)
     - 96.27 to 96.36 at depths 4, 8, 16 and 24
   * - issue rate, testbench at depth 14 (%)
     - 95.9

Neither the model nor the testbench shows the fall in issue rate at small
depths that the requirements expect, for the reason given in section "Rate
budget", so the depth is chosen by the cell count.

The estimate of about 78,000 cells is met through the depth: synthesis at
depth 14 gives 76,873 cells (run 08). The size in the sign-off limits,
156,000 cells, is a ceiling on the synthesized count and not a second
estimate. It is twice the estimate, because synthesis settings alone can move
a count by half, and the sign-off's size check allows 1.5 times it. A count
far above the estimate would therefore still pass that check, so the cell
count and the die size are compared with the estimate in the run records.


Targets
-------

The targets hold at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold is
also checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - target
     - limit
     - checked by
   * - setup uncertainty
     - 25 ps core_clk, 55 ps phy_clk
     - constraints, sign-off timing
   * - hold uncertainty
     - 8 ps
     - constraints, sign-off timing
   * - client input and output delay
     - 340 ps
     - sign-off port budgets
   * - PHY input delay, output delay
     - 940 ps, 840 ps
     - sign-off port budgets
   * - insertion delay, each clock
     - at most 380 ps
     - per-region clock report
   * - skew, each clock, flops and macro pins
     - at most 60 ps
     - per-region clock report
   * - core_clk flops behind regional gates
     - at least 85%
     - per-region clock report
   * - gate enables on propagated clocks
     - met
     - sign-off timing
   * - SLVT cells
     - at most 35%
     - cell count by threshold
   * - static IR drop
     - at most 3% per rail
     - sign-off power grid
   * - read issue, west pins to crossing
     - at most 8 core cycles (6.81 ns)
     - latency script
   * - read return, east pins to west pins
     - at most 2 phy + 6 core cycles (8.86 ns)
     - latency script, return-latency bench run
   * - issue rate, sustained workload
     - at least 85%
     - workload bench run, Python model


RTL freeze
----------

The RTL of release 1.0 was frozen at commit 39820a0, the last one before that
release that changed ``rtl/`` or the source list in ``design.json``. Release 1.1
changed it as an ECO on release 1.0's routed database, and releases 2.0 and 2.1
laid out release 1.1's RTL unchanged. Release 2.2 is a new layout, not an ECO,
and its RTL is release 2.1's with three repairs: a read burst pairs only with an
earlier READ (ordering rule 8), a waiting config fence holds only the refresh
requests raised while it waits (section "Scheduler and throughput"), and the
five port qualifiers clear at the assertion of a reset (section "Resets").

``rtl/`` and ``tb/`` hold release 2.2. Release 1.1's change from release 1.0 is
kept as two patches, ``eco/rtl.patch`` and ``eco/tb.patch``.
``make release-1-0-src`` takes the RTL patch off a copy of ``rtl/`` in
``build/release_1_0``, which puts release 1.0's drain window under the staging
gate check and the refill-wait proof as their bad input. The ECO, release 1.0's
layout that it starts from (its final DEF has the sha256 in
``eco/release_1_0.sha256``), the other earlier releases and release 2.1's fix
trial are built at commit 5455c06.

Speed grade 1.25 GHz (release 2.0)
----------------------------------

Release 2.0 was the first bin of the block for the chip's 1.25 GHz core clock.
It laid out release 1.1's RTL and testbench anew with ``core_clk`` at 0.800 ns,
in release 1.1's outline (242.676 x 122.580 um) with the same pins, pin layers
and pin order, so it dropped into the same place in the chip's floorplan.
``phy_clk``, ``scan_clk``, the port budgets in ps, the tree targets, the gated
share, the SLVT and IR-drop bars and both latency bounds in cycles are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - releases 1.0 and 1.1
     - release 2.0
   * - ``core_clk``
     - 1.175 GHz (0.851 ns)
     - 1.25 GHz (0.800 ns)
   * - design file, sign-off configuration
     - ``design.json``, ``signoff/pluvialis_rts_eco.toml``
     - ``design_g1250.json``, ``signoff/pluvialis_rts_g1250.toml``
   * - read issue, 8 core cycles
     - 6.81 ns
     - 6.40 ns
   * - read return, 2 phy + 6 core cycles
     - 8.86 ns
     - 8.552 ns
   * - one-period bounds of the crossings and lockup latches
     - 851 ps
     - 800 ps
   * - reset pins' bound, half a period rounded up to 50 ps
     - 450 ps
     - 400 ps

At SS with 5% OCV and 25 ps of uncertainty a core path has about 735 ps of cell
and wire delay. We closed the grade in the plan's order of levers: synthesis and
placement at the new period with the flow's margins unchanged, then SLVT by
slack on the data paths that the reports name (planned at 15% of cells at
most), repeaters on the long buses, macro and region placement, and RTL last.
The first lever met every path group (runs 16 and 17), so the grade placed no
SLVT cell outside the clock trees and changed no RTL.

Two core cycles are 1.600 ns at 0.800 ns, so the scheduler picks at up to
625 M/s, 17% above the command rate. The stream lead's 11 to 14 core cycles are
4.7 to 6.0 PHY cycles, so STREAM_LEAD 5 already keeps the full rate and only 3
and 4 limit it (section "Stream lead"). The regional gate checks allow the staging
gates 48 core edges after their region was last busy. The fence that they wait
for takes about 6.4% more core edges at 0.800 ns, but the longest quiet wait
seen is 3 edges (design review row G5).

Tape-out base (release 2.2)
---------------------------

Release 2.2 is the base layers that the chip tapes out for both speed bins. It
lays out ``rtl/`` once, in release 1.1's outline and pins, closed at
``core_clk`` 0.800 ns, and it is signed off twice from the same netlist, DEF and
GDS: as ``pluvialis_rts_r22_g1175`` at 0.851 ns under the requirements' limits
(``design.json``, ``signoff/pluvialis_rts_r22_g1175.toml``) and as
``pluvialis_rts_r22_g1250`` at 0.800 ns under the grade's
(``design_g1250.json``, ``signoff/pluvialis_rts_r22_g1250.toml``). Make builds the layout in
``build/r22/flow`` and the views in ``build/r22/views``, and ``BIN=1175`` or
``BIN=1250`` (the default) picks the configuration, the design file and the
period of the checks, which run in ``build/r22/gBIN/checks``. The layout itself
is always made at 0.800 ns. Release 2.1 was the first such base, made by the
same flow from release 1.1's RTL.

A fix after tape-out may change wires and vias only. The base therefore
carries spare cells, a setup margin that pays for a fix made from them, and
clock trees that meet the tree targets in every mode with OCV.

Spare cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - choice
   * - cluster
     - two NAND2x1, two NOR2x1, two INVx2, AOI22x1, OAI22x1, XOR2x2 and
       BUFx4 (ten logic gates), SDFHx1 and DFFASRHQNx1 (two flops, one with an
       asynchronous reset) and a TIEHIx1, all RVT, named ``spare_NNN_role``
   * - connections
     - every input on the cluster's tie cell, clock pins included, outputs open
   * - rule
     - from the centre of every standard cell of the design, 60 spare logic
       gates and 4 spare flops have their centres within 25 um, Manhattan,
       which is six clusters
   * - grid
     - 18 by 8 um, centres clear of macros, their 2 um halos and every
       placement blockage; the whole grid gives every place six points within
       22 um, which leaves 3 um for legalization and for the spread of a
       cluster's cells
   * - extra clusters
     - wherever a place in the rows still sees fewer than six, one more goes at
       the legal centre within 22 um that serves the most places still short
   * - protection
     - gates and tie cells held from placement on; flops held only after the
       trees are built, since a held flop stops the tree builder
   * - scan
     - spares go in after the chains are stitched and are left out of them by
       name; the scan shift check counts them apart

We measure the rule in Manhattan distance because a fix routes in it. The 25 um
reach and the 60 gates come from the one fix on record, release 1.1's, which
added 62 cells in one region. ``make spare-capacity`` measures the rule on the
final DEF for every design cell, per 25 um window and per unit, and fails on
that DEF with every spare removed and with the spares of the drain's column
removed (``make spare-cases``). The integration notes list the clusters.

ECO budget
~~~~~~~~~~

A fix adds at least one spare gate to a path, with the wire from the path's
driver to a cluster 25 um away and the wire back to the load. We price it at SS
with the late derate, for the ten commonest drivers of the design, a spare
NAND2x1 and an AO32x1 as the load (``make eco-budget``). Each leg is 25 um of
the kit's mean signal wire (4.33 fF and 0.81 kohm), with its Elmore delay added
to the timed arrival, and the net before the fix carries 1.5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - driver
     - before (ps)
     - after (ps)
     - added (ps)
   * - INVx1
     - 74.1
     - 180.9
     - 106.7
   * - AO32x1
     - 97.8
     - 208.8
     - 110.9
   * - OA332x1
     - 120.0
     - 238.9
     - 119.0
   * - AO22x1
     - 94.5
     - 206.9
     - 112.4
   * - BUFx2
     - 80.2
     - 173.1
     - 92.9
   * - OA331x1
     - 115.1
     - 233.8
     - 118.6
   * - BUFx4
     - 89.5
     - 173.4
     - 83.9
   * - AO33x2
     - 98.5
     - 190.9
     - 92.4
   * - AO331x1
     - 107.5
     - 217.2
     - 109.7
   * - AND2x2
     - 82.6
     - 175.8
     - 93.2

The mean is 104 ps, which is the budget. Most of it is not the spare's own
delay: the driver's load grows by a whole leg of wire, and the x1 spare drives
the other leg with a slow edge, which the load then pays for too. The budget is
about 2.5 times the 40 ps that the plan estimated from the gate and the wire
alone.

The base closes with that slack in the flow on the routed design at 0.800 ns
(``core_clk`` +109.7 ps at SS, run 30).
The repair margin of placement, the tree stage and routing is release 1.x's
5 ps plus the budget, and data cells on the paths under it take SLVT by slack,
after hold repair in the tree and routing stages and once more on the routed
design, within 15% of cells with the clock trees. An SLVT twin has the same
footprint and pins as its LVT cell, so the swap on the routed design moves no
wire. The four bits of the arrival count's Gray crossing are bounded at
200 ps, not one period, and keep +66.6 ps (run 30). No fix can use them,
because a gate between a Gray register and its synchronizer would break the
crossing.

A trial of such a fix on release 2.1's final layout (run 24, the integration
notes, section Fix trial) moved one gate on each of the four worst ``core_clk``
paths to a spare in wires and vias only: at the farthest reach of 25 um the
paths lost 47 to 96 ps, within the budget.

Clock trees in every mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock meets 380 ps of insertion delay and 60 ps of skew at SS in every
mode where it runs, over flops, gated or not, and macro clock pins:
``core_clk`` and ``phy_clk`` in func, and ``scan_clk`` in shift, where it
reaches both trees through the clock muxes. Skew is met in two measures: the
nominal spread of the registers' late arrivals with every derate removed, and
the spread with the constraints' derates and common-path credit, the worst
late arrival at one register less the early arrival at another, less the
pessimism of the path that they share. ``make clock-report`` gives both for
every clock, mode and region.

The second measure adds to the first about a tenth of the delay that two
registers do not share, and about 10 ps more because the kit's Liberty gives
each input pin a range of capacitance, whose low end the timer takes for early
arrivals. Two ``core_clk`` registers in different halves of the core share only
the root and the trunk driver, about 12 ps of credit. A ``core_clk`` register
and a ``phy_clk`` register in shift share only the ``scan_clk`` port's buffer,
about 4 ps. The trees are therefore built to about 30 ps of nominal skew, and:

- The ``phy_clk`` root delay is sized from the ``scan_clk`` pin in shift, with
  both trees timed from it, where releases 1.x and 2.0 sized it from each
  tree's own pin in func and left the ``phy_clk`` tree about 45 ps early in
  shift.
- After routing, and before the steps below, a tree buffer or local clock gate
  whose net reaches a sink with more than 60 ps of slew takes the strongest SLVT
  buffer (BUFx16f) or gate (ICGx8DC), and is legalized with every other cell
  locked and routed again. The tree builder can hang a local clock gate far from
  its tree buffer, or its leaf buffers far from it, and one such gate made its
  registers the latest sinks by 10 ps (run 25). A stronger driver does not mend a
  long wire, so the round narrows such misses but does not remove them (runs 26
  to 29).
- After routing, clock cells step down from SLVT to LVT and RVT, on extracted
  wires at the slow corner: the driver of every ``core_clk`` leaf net whose
  latest register arrives more than 22 ps before the latest leaf, and the
  ``phy_clk`` root buffers while the worst pair across the two trees in shift
  shrinks. A step moves a branch by a few picoseconds and no wire.

Decisions made during modelling
-------------------------------

We model-check the ordering rules in Murphi with two models. The ordering
model is atomic per message, and the pipeline model runs the lookup pipeline
and the pick cycle by cycle with the tables, stalls and bypasses of the plan. The write-stream case needs a third address, so it runs
as its own configuration of the ordering model (stream). ``make model`` runs
the three with rumur on 4 threads (C compiled with ``-O2 -mcx16``).
``make model-faults`` runs each rule as it stood before its fix, and every one
of those must fail. The two targets together take 7 min 21 s.

.. list-table:: Murphi results
   :header-rows: 1
   :widths: 11 43 13 13 8 12

   * - model
     - configuration
     - states
     - rules fired
     - time
     - verdict
   * - ordering
     - 2 addresses, 2 ways, staging 3, window 2, queue 1, forward buffer 1,
       3 tags
     - 16,255,392
     - 65,346,936
     - 175 s
     - no error
   * - stream
     - ordering model with 3 addresses, 1 tag, no data
     - 527,302
     - 1,753,366
     - 5 s
     - no error
   * - pipeline
     - 2 addresses, 2 ways, staging 3, window 2, queue 1 and bypass,
       forward buffer 1, 3 tags, skid buffer 2, 5 requests per run, tRC 2
       cycles
     - 868,733
     - 4,985,955
     - 29 s
     - no error

.. list-table:: Rule versions from before each fix (make model-faults)
   :header-rows: 1
   :widths: 14 46 40

   * - model, version
     - rule as it stood
     - failure reported
   * - ordering 1
     - rule 6 without the check at the pick, drain always invalidates
     - owner entry is in the directory (read returns stale data with the
       structural invariants removed)
   * - ordering 4
     - flagged reads not eligible in write mode, batch does not end on a
       blocked window
     - deadlock in 8 steps
   * - ordering 5
     - fence does not force write mode
     - deadlock
   * - ordering 6
     - fence ignores staged writes
     - hash seed changes under a valid way
   * - stream 9
     - no write batch limit
     - write stream holds a queued read
   * - pipeline 1
     - rule 6 as in ordering 1
     - owner entry is in the directory
   * - pipeline 2
     - no compare with the write ahead
     - one directory owner per address
   * - pipeline 3
     - bank-queue check at the port, no hold
     - bank queue overflow drops a read
   * - pipeline 4
     - as ordering 4
     - channel does not drain
   * - pipeline 5
     - fence without forced write mode
     - channel does not drain
   * - pipeline 6
     - requests follow a config write into the lookup
     - hash seed changes under a valid way
   * - pipeline 7
     - picks in consecutive cycles
     - two commands to one bank within tRC
   * - pipeline 8
     - pick bypass not counted as queued
     - a read in the pick bypass is overwritten

Every counterexample is a directed case that the ordering bench run replays.

Faults found
~~~~~~~~~~~~

These faults were in the fixed rules as first modelled, and the rules above
now include their fixes.

* A fence with an empty staging buffer forced write mode with nothing to
  write while a read was queued, so nothing could issue. Forced write mode is
  now entered only while a write is staged, and every exit condition is tested
  in the same cycle.
* A request right behind a config write read the directory with the old hash
  seed and wrote its way in the cycle the seed changed. No request now enters
  the directory read while a config write is in stages 2 to 4.
* A write held in the compare stage by a full staging buffer kept its
  directory sample while the write ahead left the queue stage. It missed that
  write's way and became a second owner of the address. A held compare stage
  now reads its set again every cycle.
* The forward copy count of a staging entry exceeded the forward buffer depth.
  It is raised at the compare stage, so its range is the forward buffer depth
  plus one.
* A read that reads the directory in the cycle its owner drains hits the
  freed entry. This is safe and is kept, because the entry cannot be reused
  before the read's copy is counted at the compare.

Decisions the plan left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A bank queue issues in order in read mode. In write mode only reads that a
  live window write has flagged may issue, the oldest of them first, so a
  flagged read can pass older reads of its bank. READ order is free at the
  ports (interface note).
* A window write waits while a flagged read of its address is queued or in
  the pick bypass. A write that has lost ownership also waits for that read
  and is retired as soon as the read issues.
* Retiring a write that lost ownership takes a pick slot, issues no command
  and does not start tRC. Retirements do not count towards the batch limit,
  which counts WRITEs issued while a read is queued.
* A write batch ends when no window write can issue and none is on its way
  into the window (window empty with nothing staged, or full of blocked
  writes). After a batch that ended on DRAIN.batch_limit, write mode is
  forced again only after DRAIN.min_reads READs or when no read waits.
* Staging entries and the directory way are claimed at the compare stage. The
  directory is written at the end of that cycle and the staging word at the
  queue stage. A forward copy never reads an entry whose word is not yet
  written.
* The directory read port reads the set of stage 3 while it holds and the set
  of stage 2 otherwise. The staging read port serves a forward copy and the
  window fill in the same cycle when they read different banks. When both
  need one bank, the winner alternates from clash to clash (``copy_first``),
  and the window fill wins the first clash after reset.
* When a drain and a takeover hit one way in the same cycle, the drain's
  invalidation is dropped and the takeover's directory write lands. The
  drained write still issues its WRITE, because its ownership is sampled at
  the start of the cycle, so the device gets the old word before the new one.
* A config write waits at the queue stage until staging, the window, the bank
  queues and bypass, the forward buffer and the tags are empty. Requests taken
  after it see its effect, since a config read reads the registers at the
  queue stage.
* The skid buffer has two entries, and ``cl_req_ready`` is registered as
  "second entry free after this cycle".

Python model and other decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Per 4,000 measured PHY cycles at depth 16 the idle cycles are about 64
  write-to-read turnarounds, 51 bank conflicts with a recent WRITE, 16 AREFs
  and 13 bank conflicts with a recent READ. These change little between
  depths 4 and 24.
* The DRAIN watermarks stay at 8 and 24. While reads are queued the batch
  limit of 16 ends every batch, so wider or shifted watermarks (8 and 40, 4
  and 20, 16 and 32) changed nothing in the model. We keep the high watermark
  minus the low one equal to the batch limit.
* The batch limit bounds a read's wait under a steady write stream. Without it
  a single queued read waited 1,176, 2,180 and 4,187 PHY cycles behind streams
  of 1,000, 2,000 and 4,000 writes. With the limit at 16 its worst wait in the
  queue was 25 PHY cycles (15 WRITEs), against a computed bound of 38.
* The rates assume that a drain-window entry can be picked 4 core cycles after
  its staging read is requested. At 6 cycles the model gives about 93.7%, at
  8 about 92% and at 12 about 88.6%, so the window refill is kept within 6 core
  cycles.
* The legal range of STREAM_LEAD starts at 3, the smallest value at which the
  model keeps the full rate (it gives 65% at 2). The RTL's crossing round trip
  is longer than the model's, and the STREAM_LEAD that keeps the full rate in
  the block is derived in section "Stream lead".
* A write of a field with a legal range (tRC, RL, REFRESH.interval,
  DRAIN.min_reads, STREAM_LEAD) outside that range stores the nearest legal
  value, and a read returns what was stored. Bits outside the defined fields
  read 0.
* The config fence opens only after its conditions (lookup pipeline and bank
  queues empty, staging empty, no tag outstanding, crossing level 0 and the
  PHY side idle) have held for 3 consecutive core cycles, to cover the skew
  between the crossing-level and PHY-busy synchronizers. An empty staging
  buffer implies an empty drain window, since an entry is freed only after
  its retire.
* A bank group's clock enable includes a read that may be enqueued in the next
  cycle and any read already queued, because otherwise a read to an idle group
  arrives at a closed gate and is lost. It includes nothing else, so the gate
  of a group with no read closes one cycle later (section "core_clk trunk and
  regional gates").
* A word never written reads back as what the device holds. The testbench's
  device model starts zeroed, which is a valid codeword, so such a read gives
  data 0 with status clean.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* There is one directory set and one bank, and no hash. A seed change is
  checked by requiring an empty directory when it applies.
* Sizes are cut to staging 3, window 2, bank queue 1 (with the bypass in the
  pipeline model), forward buffer 1, 3 tags (1 in the stream run) and 2
  directory ways.
* A write carries one bit and only address 0 carries data (none in the stream
  run). Two values are enough to tell a stale copy from the newest.
* The ordering model has no config read and one crossing slot, and the PHY
  issues a command and returns its read data in one step.
* The pipeline model runs 5 requests per run with work-conserving picks and a
  bank timer of 2 core cycles. A READ checks its data when it is picked,
  because stream order is device order. There is no command crossing, PHY
  latency, return-buffer timing, refresh, bus turnaround, reset or ECC.
* Age order across banks is not modelled.
* Deadlock in the ordering model is a state with a held request or a missing
  response and no enabled rule, with the client free to stop at any time. The
  pipeline model calls 6 cycles without progress after the client stops a
  deadlock. Rumur's liveness check did not finish at this size (47 M
  constraints left after 5 minutes), so it is not used.
