Pluvialis-RTS interface
=======================

Pluvialis-RTS serves one RLDRAM 3 channel. Clients on the west side send reads,
writes and configuration requests over one valid/ready channel on ``core_clk``
and receive read data in request order. On the east side the block drives a
1:2 PHY on ``phy_clk`` with READ, WRITE and AREF commands and takes the read
bursts back. This note gives what can be seen at the ports and registers, and
it is meant to be enough to verify the block from.

Every input on ``core_clk`` or ``phy_clk`` goes straight into a flop, and every
output on those clocks is driven straight from a flop, apart from the five
outputs with a value in reset, which pass one gate with the internal reset and
a buffer or inverter (see Resets).


Ports
-----

The block is ``pluvialis_rts`` with one parameter, ``BANK_QUEUE_DEPTH`` (reads
held per bank, 4 to 24, default 14). The Pluvialis-RTS specification derives
the default in section "Size and queue depth".

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 12 50

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
   * - core_clk
     - in
     - 1
     -
     -
     - 1.175 GHz (0.851 ns) or 1.25 GHz (0.800 ns), by speed bin
   * - core_rst_n
     - in
     - 1
     -
     -
     - active low, asserted asynchronously
   * - phy_clk
     - in
     - 1
     -
     -
     - 533 MHz (1.876 ns), asynchronous to core_clk
   * - phy_rst_n
     - in
     - 1
     -
     -
     - active low, asserted asynchronously
   * - cl_req_valid
     - in
     - 1
     - core
     -
     - a request is offered
   * - cl_req_ready
     - out
     - 1
     - core
     - 0
     - the block takes a request (a register)
   * - cl_req_op
     - in
     - 2
     - core
     -
     - 0 read, 1 write, 2 config read, 3 config write
   * - cl_req_addr
     - in
     - 24
     - core
     -
     - word address, bank in [3:0] and device address in [23:4], or the
       configuration register number in [7:0]
   * - cl_req_wdata
     - in
     - 128
     - core
     -
     - write data, or configuration data in [63:0]
   * - cl_rsp_valid
     - out
     - 1
     - core
     - 0
     - one response per read and config read, in request order
   * - cl_rsp_data
     - out
     - 128
     - core
     -
     - corrected read data, or register value in [63:0]
   * - cl_rsp_status
     - out
     - 2
     - core
     -
     - 0 clean, 1 corrected, 2 uncorrectable, 3 config
   * - cl_chan_reset
     - out
     - 1
     - core
     - 1
     - the channel is in reset or recovering from one (a register)
   * - phy_ready
     - in
     - 1
     - phy
     -
     - the PHY is calibrated and commands may issue
   * - phy_cmd
     - out
     - 2
     - phy
     - 0
     - 0 NOP, 1 READ, 2 WRITE, 3 AREF
   * - phy_bank
     - out
     - 4
     - phy
     -
     - bank of the command
   * - phy_addr
     - out
     - 20
     - phy
     -
     - device address of a READ or WRITE
   * - phy_wdata_valid
     - out
     - 1
     - phy
     - 0
     - a write burst is on phy_wdata
   * - phy_wdata
     - out
     - 144
     - phy
     -
     - two (72,64) codewords
   * - phy_wdata_phase
     - out
     - 1
     - phy
     -
     - 1 when the burst starts on the second tCK of the PHY cycle
   * - phy_rdata_valid
     - in
     - 1
     - phy
     -
     - a read burst is on phy_rdata
   * - phy_rdata
     - in
     - 144
     - phy
     -
     - two (72,64) codewords
   * - scan_clk
     - in
     - 1
     -
     -
     - 100 MHz, used in scan shift only
   * - test_mode
     - in
     - 1
     -
     -
     - 0 in functional mode
   * - scan_en
     - in
     - 1
     -
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 12
     - scan
     -
     - one input per chain
   * - scan_out
     - out
     - 12
     - scan
     -
     - one output per chain

The "in reset" column gives the value driven from the assertion of either
reset pin, without a clock edge and from power-up, until the channel has
recovered (see Resets). An output without a value there is unspecified while
its qualifier (``cl_rsp_valid``, ``phy_cmd`` or ``phy_wdata_valid``) is 0.
``phy_bank`` is unspecified with NOP, and ``phy_addr`` with NOP and AREF.

In functional mode ``test_mode`` and ``scan_en`` are held at 0 and ``scan_clk``
may stop. Scan shift uses ``test_mode = 1`` and ``scan_en = 1``. The chains are
stitched after placement, so ``scan_out`` is 0 in RTL simulation.


Client requests
---------------

A request is taken at every rising edge of ``core_clk`` at which
``cl_req_valid`` and ``cl_req_ready`` are both 1. The block makes no other use
of ``cl_req_valid``, so a request that has not been taken may be changed or
withdrawn. ``cl_req_ready`` is a register and may stay 1 for a cycle after the
block has started to stall. A two-entry buffer at the port absorbs those
requests, so no taken request is ever dropped. Up to 5 requests are taken after
one that waits in the lookup pipeline, and up to 2 after a config write that
waits for its fence.

Requests are ordered by the edge at which they are taken. Every read and config
read takes the next of 256 tags in that order, and responses leave in tag
order. Writes and config writes get no response.

A read or write addresses one 128-bit word. ``cl_req_addr[3:0]`` selects the
bank and ``cl_req_addr[23:4]`` the device address, which the block drives
unchanged on ``phy_bank`` and ``phy_addr``.

A config request uses ``cl_req_addr[7:0]`` as the register number and ignores
``cl_req_addr[23:8]``. A config write takes its data from
``cl_req_wdata[63:0]`` and ignores ``cl_req_wdata[127:64]``. A config request
never touches the directory, the staging buffer or the bank queues.

Responses
~~~~~~~~~

``cl_rsp_valid`` is 1 for one cycle per response and there is no
back-pressure. The client must take a response in the cycle that it appears.
Each response belongs to the oldest read or config read that has not yet been
answered.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - request
     - cl_rsp_data
     - cl_rsp_status
   * - read
     - ``{word1, word0}`` after correction (see ECC)
     - worse status of the two codewords: 2 over 1 over 0
   * - config read
     - register value in [63:0], 0 in [127:64]
     - 3


Configuration registers
-----------------------

Every register is 64 bits. Reserved bits read 0 and ignore writes. Register
numbers 7 to 255 are not defined: they read 0 and ignore writes. Writes to
read-only registers are ignored. Every config write, to any register number,
is a fence (see Outcomes where requests meet).

.. list-table::
   :header-rows: 1
   :widths: 6 16 8 24 46

   * - no.
     - name
     - access
     - reset value
     - contents
   * - 0
     - DEV_TIMING
     - rw
     - 0x0000_0000_0000_0A04
     - device timing
   * - 1
     - REFRESH
     - rw
     - 0x0000_0000_0001_2328
     - refresh interval and enable
   * - 2
     - DRAIN
     - rw
     - 0x0000_0410_0018_0008
     - staging watermarks and write batch control
   * - 3
     - HASH_SEED
     - rw
     - 0x0000_0000_0000_0000
     - directory hash seed
   * - 4
     - STREAM_LEAD
     - rw
     - 0x0000_0000_0000_0008
     - commands allowed between the scheduler and the PHY
   * - 5
     - QUIET_TIME
     - ro
     - 0x0000_0000_0000_0040
     - NOP time after the PHY side leaves reset
   * - 6
     - STATUS
     - ro
     - 0x0000_0000_0000_0000
     - error and drop counters

.. list-table:: Fields
   :header-rows: 1
   :widths: 14 10 18 8 10 40

   * - register
     - bits
     - field
     - reset
     - legal
     - meaning
   * - DEV_TIMING
     - [3:0]
     - trc
     - 4
     - 2 to 15
     - tRC in PHY cycles
   * - DEV_TIMING
     - [12:8]
     - rl
     - 10
     - 3 to 16
     - read latency RL in tCK, with write latency WL = RL + 1
   * - REFRESH
     - [15:0]
     - interval
     - 9000
     - 80 to 65535
     - refresh interval of each bank in core cycles
   * - REFRESH
     - [16]
     - enable
     - 1
     -
     - 1 raises refresh requests
   * - DRAIN
     - [8:0]
     - low_watermark
     - 8
     - 0 to 255
     - staging occupancy at which a write batch ends. Staging occupancy
       counts the entries in use. An entry is counted from its write's entry
       into the lookup pipeline until it is freed, after its WRITE or
       retirement and after every forward copy taken from it.
   * - DRAIN
     - [24:16]
     - high_watermark
     - 24
     - 1 to 256
     - staging occupancy at which write mode starts
   * - DRAIN
     - [39:32]
     - batch_limit
     - 16
     - 1 to 255
     - most WRITEs in one batch while a read is queued
   * - DRAIN
     - [47:40]
     - min_reads
     - 4
     - 1 to 255
     - READs issued after a limited batch before write mode may be forced
       again
   * - HASH_SEED
     - [6:0]
     - seed
     - 0
     -
     - XORed into the directory set index
   * - STREAM_LEAD
     - [4:0]
     - lead
     - 8
     - 3 to 31
     - most commands held between the scheduler and the PHY, 6 or more for
       the full issue rate
   * - QUIET_TIME
     - [15:0]
     - quiet
     - 64
     -
     - PHY cycles of NOP after the PHY side leaves reset
   * - STATUS
     - [15:0]
     - dropped
     - 0
     -
     - read bursts that arrived with no READ outstanding. A burst is counted
       by every config read taken 2 phy_clk plus 4 core_clk cycles or more
       after the ``phy_clk`` edge that samples it.
   * - STATUS
     - [31:16]
     - corrected
     - 0
     -
     - reads answered with status 1
   * - STATUS
     - [47:32]
     - uncorrectable
     - 0
     -
     - reads answered with status 2

A write of trc, rl, interval, min_reads or lead outside its legal range stores
the nearest legal value (a lead of 0 to 2 is stored as 3, an interval below 80
as 80 and a min_reads of 0 as 1), and a config read returns the value stored.
For the other fields a value outside the legal range is not supported, and the
low watermark must be below the high watermark. The block's behaviour with
such values is not specified, so a testbench that writes random
configurations keeps them within these ranges.
The STATUS counters saturate at 0xFFFF and are cleared only by reset. A read is
counted when its response leaves, by the status of that response.

The directory set of an address is
``addr[6:0] ^ addr[13:7] ^ addr[20:14] ^ {4'b0, addr[23:21]} ^ seed``.
The seed renames the sets but never changes which addresses share one, so it
cannot be seen at the ports.

Refresh requests are raised every ``interval >> 4`` core cycles (562 at the
default), in turn for banks 0 to 15, so each bank gets one request every
``16 * (interval >> 4)`` core cycles. The first request, for bank 0, is
raised ``interval >> 4`` core cycles after the core side leaves reset.
At the minimum interval of 80 a request is raised every 5 core cycles
(4.26 ns), so AREFs take at most one command slot in two on average. A
pending AREF to a bank goes ahead of the reads and writes to that bank.
Refresh time runs in core cycles and so it also runs while the channel
is idle. Clearing the enable stops new requests, and a
request that is already pending still issues. While a config write waits and no read or write is left to issue, a refresh
request raised from then on is held until that write has taken effect, and
requests raised earlier still issue. The fence therefore never waits on AREFs
raised while it waits, and back-to-back config writes cannot hold refresh off.


PHY interface
-------------

One PHY cycle (1.876 ns) is two tCK of the device. The block issues at most
one command per PHY cycle, and a command in PHY cycle n occupies tCK 2n. The
table gives the rules that every command stream from the block meets, with RL
and tRC taken from DEV_TIMING.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - tRC
     - any two of READ, WRITE and AREF to one bank are at least trc PHY
       cycles apart. Across a change of trc, two commands to one bank are at
       least the trc in force at the earlier one apart.
   * - READ burst
     - a READ in cycle n puts its burst on the device bus in tCK
       [2n + RL, 2n + RL + 2)
   * - WRITE burst
     - a WRITE in cycle n puts its burst on the device bus in tCK
       [2n + WL, 2n + WL + 2), with WL = RL + 1
   * - write data
     - ``phy_wdata_valid = 1`` with the WRITE's data in PHY cycle
       n + floor(WL / 2), with ``phy_wdata_phase = WL mod 2``
   * - turnaround
     - a burst starts at least 1 tCK after the end of a burst of the other
       direction, so a WRITE may follow a READ in the next cycle and a READ
       follows a WRITE by at least 2 cycles
   * - same direction
     - bursts of one direction may be back to back
   * - read return
     - bursts come back on ``phy_rdata_valid`` in READ order, at most one per
       PHY cycle, at any latency of at least 1 PHY cycle and below QUIET_TIME
       (64 PHY cycles) after the READ, and the issue rate falls at long
       latencies (see Issue rate)

With the default RL = 10 and WL = 11, a READ in cycle 0 followed by a WRITE and
the next READ gives this pattern. The WRITE's data is presented in cycle 6 with
phase 1 and sits on the device bus from tCK 13.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - PHY cycle
     - phy_cmd
     - phy_wdata_valid, phase
     - device bus, tCK 2n
     - device bus, tCK 2n + 1
   * - 0
     - READ (bank 0)
     - 0
     -
     -
   * - 1
     - WRITE (bank 1)
     - 0
     -
     -
   * - 2
     - NOP
     - 0
     -
     -
   * - 3
     - READ (bank 2)
     - 0
     -
     -
   * - 5
     -
     - 0
     - read data, cycle 0
     - read data, cycle 0
   * - 6
     -
     - 1, 1
     - idle
     - write data, cycle 1
   * - 7
     -
     - 0
     - write data, cycle 1
     - idle
   * - 8
     -
     - 0
     - read data, cycle 3
     - read data, cycle 3

The READ in cycle 2 would start its burst at tCK 14, inside the write burst, so
the earliest READ after the WRITE is in cycle 3. The READ to WRITE gap costs no
cycle.

``phy_wdata`` holds codeword 0 in bits [71:0] and codeword 1 in bits [143:72],
and ``phy_rdata`` uses the same layout. The PHY sends the address in two halves
for the multiplexed-address mode. The block presents the whole address with
the command.

phy_ready
~~~~~~~~~

``phy_ready`` pauses the command stream. A command appears in PHY cycle n
only if ``phy_ready`` was 1 in cycle n - 2. Write data of a WRITE already issued still goes out in its own cycle,
and bursts of READs already issued are taken as usual. Requests are still
accepted until a resource fills, refresh requests stay pending (at most one per
bank), and the command stream resumes with every spacing rule met once
``phy_ready`` returns.


ECC
---

Each 64-bit word is protected by the (72,64) SEC-DED code of Hsiao, following
"Survey of Error and Fault Detection Mechanisms", section 3.1 (information
redundancy) and section 3.3 (main memory error protection). A 128-bit write is
two words, word0 = ``cl_req_wdata[63:0]`` and word1 = ``cl_req_wdata[127:64]``.
Codeword i holds its data in bits [63:0] and its check bits in bits [71:64].

The column of data bit j is an 8-bit value. For j = 0 to 55 it is the value
at position j, counting from 0, among the 56 values of weight 3 in increasing
numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, and so on). For
j = 56 to 63 it is the value at position j - 56 among the values of weight 5
in increasing order, which gives 0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F and
0x57. The column of check bit k is ``1 << k``. Check bit k is the XOR of
every data bit j whose column has bit k set.

On a read the syndrome is the received check bits XOR the check bits computed
from the received data.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - syndrome
     - data returned
     - codeword status
   * - 0
     - as received
     - clean
   * - equal to the column of data bit j
     - bit j inverted
     - corrected
   * - equal to the column of check bit k
     - as received
     - corrected
   * - any other value
     - as received
     - uncorrectable

A single error in either codeword is therefore corrected, with status 1. A
double error in a codeword gives status 2 and the received data. The response
status is the worse of its two codewords. Forwarded reads (see below) are
decoded in the same way. A read of a word never written since power-up returns
what the device holds, with the status that its decode gives. An all-zero word
is a valid codeword, so a device model that starts zeroed gives data 0 with
status clean.


Outcomes where requests meet
----------------------------

The data a read returns is always that of the last write to its address taken
before it, or the device's content if no such write was taken since reset.
This holds whether the read is served from the device or forwarded from the
staging buffer, and it is the rule the scoreboard checks. The table gives what
else is fixed and what order is free.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - outcome
   * - read after write, one address
     - The read returns the write's data. While the write is staged the read
       is forwarded and never reaches the device, so no READ appears for it.
   * - write after read, one address
     - The read returns the data from before the write. The WRITE is not
       issued while the read is still queued.
   * - write after write, one address
     - The later write wins. If the earlier write has not drained when the
       later one is taken, it is retired without a WRITE (coalesced), so fewer
       WRITEs than writes can appear. WRITEs to one address always issue in
       the order the writes were taken. A read taken between the two writes
       returns the earlier write's data.
   * - reads, one or several addresses
     - Responses leave in request order. The order of READs on ``phy_cmd`` is
       free.
   * - writes to different addresses
     - The order of WRITEs on ``phy_cmd`` is free.
   * - writes with no read queued
     - Staged writes drain without further traffic. While no read is queued
       the scheduler enters write mode whenever the drain window holds a
       write, whatever the watermarks. The watermarks govern write mode only
       while reads are queued.
   * - config write (fence)
     - The fence waits until every earlier read and config read has been
       answered, every earlier write has issued its WRITE with its data or
       been retired, and the command path is empty. It then takes effect, and
       every later request sees the new value. Later requests wait behind it
       and ``cl_req_ready`` falls once the port buffer is full. The fence gets
       no response.
   * - config read
     - No fence. It returns, in order, the register value at the time it
       passes the lookup, which includes every earlier config write. STATUS
       counts only reads answered by then, so whether an earlier read that is
       still outstanding is counted is free. A config write followed by a
       config read gives an exact count, and its response also shows that
       every earlier write has reached the device.
   * - bank queue full
     - A read whose bank queue holds BANK_QUEUE_DEPTH reads waits in the
       lookup pipeline until that bank issues a READ. Every later request
       waits behind it and ``cl_req_ready`` falls once the port buffer is
       full. Nothing is dropped.
   * - directory set full
     - A write that misses in a set whose 8 ways are all held by other
       addresses waits in the lookup pipeline, and write mode is forced until
       a way frees. Later requests wait behind it.
   * - staging full
     - A write that finds all 256 entries in use waits, and write mode is
       forced until an entry frees.
   * - forward buffer full
     - A forwarded read or a config read that finds all 32 slots in use waits
       until a response frees one.
   * - tags
     - A read or config read waits while 256 are outstanding, until the
       oldest is answered.
   * - write stream and a queued read
     - While any read is queued, a write batch ends after DRAIN.batch_limit
       WRITEs. Write mode is then not forced again until DRAIN.min_reads READs
       have issued or no read is left queued. A lone read queued under a
       steady write stream therefore issues after at most batch_limit WRITEs
       (16 at the default) counted from when it is queued, plus the wait for
       its bank's tRC.
   * - ``phy_ready`` low
     - See phy_ready.
   * - ECC single error
     - Corrected data, status 1, STATUS.corrected counts the read.
   * - ECC double error
     - Data as received, status 2, STATUS.uncorrectable counts the read.
   * - burst with no READ outstanding
     - Dropped and counted in STATUS.dropped. A READ is outstanding from the
       PHY cycle after its command until its burst arrives. Outside the quiet
       time after a reset this is the only case in which ``phy_rdata_valid``
       is ignored.


Resets
------

A reset of either domain resets the whole channel. Each domain has its own
internal reset, asserted asynchronously by either pin and released through a
two-flop synchronizer in that domain. Both clocks must be running when the
later reset pin is released, and must keep running. In ``test_mode`` each
domain's synchronizer is bypassed by its own pin.

What the ports show is the same whichever pin is pulsed, and also when both
are.

* From the assertion of either pin, without waiting for a clock edge,
  ``cl_req_ready`` and ``cl_rsp_valid`` are 0, ``cl_chan_reset`` is 1,
  ``phy_cmd`` is NOP and ``phy_wdata_valid`` is 0. The same holds from
  power-up while a pin is low, whatever state the registers powered up in. A
  transfer on these ports at the assertion is therefore either complete before
  it or withdrawn. From the first ``phy_clk`` edge, ``phy_rdata_valid`` is
  ignored.
* Every request taken before the reset is discarded. No response comes for an
  outstanding read or config read. A write that had not issued its WRITE is
  lost, and a device word whose WRITE was issued but whose data had not gone
  out is left undefined. The configuration registers return to their reset
  values and STATUS is cleared.
* The core side's logic stays in reset for 4 core cycles after its internal
  reset is released, and the regional clock gates are held open until then,
  so that every flop is reset however short the pulse and however idle the
  channel was.
* The PHY side's logic likewise stays in reset for 4 phy_clk cycles after its
  internal reset is released, so that no command taken before the reset is
  issued after it, however short the pulse.
* After the PHY side leaves reset it drives NOP and ignores ``phy_rdata_valid``
  for QUIET_TIME (64) PHY cycles, which covers every burst of a READ issued
  before the reset. Bursts in that time are neither stored nor counted.
* A "PHY side ready" flag then crosses into the core domain through a two-flop
  synchronizer. When the core is out of reset and sees that flag,
  ``cl_chan_reset`` falls and ``cl_req_ready`` rises at the same edge.
  That is the third ``core_clk`` edge after the 70th ``phy_clk`` edge that
  follows the later release, or one edge later where a synchronizer samples
  its input as it changes.

``cl_chan_reset`` is how the client learns of a reset that it did not cause,
since ``cl_req_ready`` low alone looks like back-pressure. Whenever the client
sees ``cl_chan_reset = 1`` it must drop every outstanding read and config read
from its list of expected responses and treat every write that it has not seen
drained (by a later fence and config read) as lost. A request offered in the
first cycle in which ``cl_req_ready`` is 1 is taken at the end of that cycle
and served normally.

The channel behaves after every reset as after the first. What is kept
across a reset (macro contents and data registers) never reaches the ports
before it has been written again. If both pins are released at the same phase
of the two clocks and the inputs after the release are the same (bursts in the
quiet time aside, since they are ignored), the ports repeat what they gave
after an earlier reset cycle for cycle, wherever this note defines their
values.

The three reset cases that the testbench drives, each in mid-traffic and with a
request in the first cycle after recovery, are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - what the case exercises
   * - ``core_rst_n`` alone
     - The core side's internal reset is released 2 core_clk edges after the
       pin rises and the PHY side's 2 phy_clk edges after it. The logic of
       each side stays in reset for 4 more cycles of its own clock, then the
       quiet time runs.
   * - ``phy_rst_n`` alone
     - The core is reset only through its synchronizer of the PHY pin, and the
       client sees ``cl_chan_reset`` exactly as for a core reset.
   * - reset with the channel idle
     - A ``core_rst_n`` pulse with writes staged below the low watermark and
       every region idle with its gate closed. After recovery no directory
       way, staging entry or queue entry from before the reset remains, so a
       read of an old staged address returns the device's content.

After each mid-traffic reset of a single pin or of both, the testbench pulses
the same pins once more in traffic and releases them a whole multiple of
1596.476 ns after a reference reset (375.2 ns in the 1.25 GHz bin). That time
is 1876 core periods or 851 PHY periods (469 and 200 in the 1.25 GHz bin),
after which the edges of both clocks repeat. It then offers the same list of
requests as after the reference and compares the ports with it cycle for
cycle.


Latency bounds
--------------

The return bound holds at any phase between the two clocks.

Read issue
    A read to an idle bank with the scheduler in read mode is written into
    the command crossing within 8 core cycles (8 x 0.851 = 6.81 ns, 6.40 ns in
    the 1.25 GHz bin). The
    count starts at the ``core_clk`` edge that takes the request at the
    pins and ends at the ``core_clk`` edge at which the crossing stores the
    READ (``push`` of ``u_cmd_xing`` sampled at 1). Idle means that the port
    buffer and lookup pipeline are empty, the read misses in the directory,
    its bank queue is empty, its bank timer has expired with no AREF
    pending to it, no pick happened in the previous cycle, and the crossing
    holds fewer than STREAM_LEAD commands.

Read return
    Read data of a read with no earlier read or config read outstanding leaves
    at the west pins within 2 phy_clk plus 6 core_clk cycles
    (2 x 1.876 + 6 x 0.851 = 8.86 ns, 8.552 ns in the 1.25 GHz bin). The time
    runs from the ``phy_clk`` edge that samples ``phy_rdata_valid = 1`` with
    its burst to the ``core_clk`` edge that launches ``cl_rsp_valid = 1`` with
    the response.

Fence
    When a config write waits only for the response of an earlier read (no
    write is staged and the command path is empty), a config read taken right
    behind it gets its response exactly 16 core cycles after that read's
    response. The count runs between the two ``core_clk`` edges that launch
    ``cl_rsp_valid = 1``.


Issue rate
----------

The sustained workload is defined as follows. The client offers a request in
every core cycle (``cl_req_valid`` stays 1 and a new request follows each one
taken). Each request is a read with probability 2/3 and otherwise a write, with
the bank uniform over 0 to 15 and the device address uniform over 2^20. The
configuration is the reset default, ``phy_ready`` is 1, and the PHY returns
read data 4 PHY cycles after the READ's ``phy_cmd``.

After reset and the first rise of ``cl_req_ready``, 500 PHY cycles of warm-up
are run and then 4,000 PHY cycles are measured. The issue rate is

    issue_rate_pct = 100 x (PHY cycles with phy_cmd = READ or WRITE) / 4000

AREF and NOP cycles do not count. The target is at least 85%.

The rate is the same for every STREAM_LEAD from 6 to 31. A lead of 3, 4 or 5
is accepted but limits the rate, because the scheduler then waits for the
command crossing to give places back. The Pluvialis-RTS specification derives
that round trip and gives the rate measured at each lead in section "Stream
lead".

At most 16 READs wait for their bursts, so the rate holds up to a return
latency of about 12 PHY cycles and falls below 85% beyond about 17.
