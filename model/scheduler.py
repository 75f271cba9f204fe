import collections
import dataclasses
import random

import registers

PHY_PERIOD_FS = 1_876_173

NOP, READ, WRITE, AREF = 0, 1, 2, 3
COMMAND_NAMES = {NOP: "NOP", READ: "READ", WRITE: "WRITE", AREF: "AREF"}
BANKS = 16
MAX_GAP = 15


def period_fs(period_ns):
    return round(period_ns * 1_000_000)


# The core period has no default because it is the release's, given on every command line.
@dataclasses.dataclass
class Settings:
    core_period_fs: int
    depth: int = 16
    trc: int = 4
    read_latency: int = 10
    low_watermark: int = registers.LOW_WATERMARK
    high_watermark: int = registers.HIGH_WATERMARK
    batch_limit: int | None = registers.BATCH_LIMIT
    min_reads: int = registers.MIN_READS
    stream_lead: int = 8
    refresh_interval: int = 9000
    refresh_enable: bool = True
    phy_read_latency: int = 4
    window_entries: int = 4
    window_fill_cycles: int = 4
    staging_entries: int = 256
    directory_ways: int = 8
    forward_entries: int = 32
    tags: int = 256
    hash_seed: int = 0

    def write_to_read_slots(self):
        write_latency = self.read_latency + 1
        return -(-(write_latency + 2 + 1 - self.read_latency) // 2)

    def read_to_write_slots(self):
        write_latency = self.read_latency + 1
        return max(1, -(-(self.read_latency + 2 + 1 - write_latency) // 2))


class Request:
    __slots__ = ("op", "address", "bank", "sequence", "tag", "ready_cycle", "flagged", "owner",
                 "blocking_reads", "accept_time", "queue_time", "issue_time", "writes_at_queue",
                 "writes_while_queued")

    def __init__(self, op, address, sequence):
        self.op = op
        self.address = address
        self.bank = address & 0xF
        self.sequence = sequence
        self.tag = None
        self.ready_cycle = 0
        self.flagged = False
        self.owner = True
        self.blocking_reads = set()
        self.accept_time = None
        self.queue_time = None
        self.issue_time = None
        self.writes_at_queue = 0
        self.writes_while_queued = None


def sustained_workload(seed):
    generator = random.Random(seed)
    while True:
        op = "read" if generator.random() < 2 / 3 else "write"
        yield op, generator.randrange(1 << 20) << 4 | generator.randrange(BANKS)


class Channel:
    def __init__(self, settings, client, phase_fs=0):
        self.settings = settings
        self.client = client
        self.phase_fs = phase_fs % PHY_PERIOD_FS
        self.core_period = settings.core_period_fs
        self.write_to_read = settings.write_to_read_slots()
        self.read_to_write = settings.read_to_write_slots()

        # client port and lookup pipeline
        self.sequence = 0
        self.offer = self._next_offer()
        self.skid = collections.deque()
        self.ready = True
        self.lookup = [None, None, None]
        self.hold_reason = None
        self.force_write = False
        self.tags_allocated = 0
        self.accepted = []

        # staging, directory and drain window
        self.staging_held = 0
        self.staging_order = collections.deque()
        self.directory = {}
        self.set_count = [0] * 128
        self.window = []
        self.window_fill = collections.deque()
        self.forward_held = 0

        # bank queues
        self.queues = [collections.deque() for _ in range(BANKS)]
        self.queued_reads = 0

        # scheduler
        self.stream_slot = -1
        self.gap = 1
        self.gap_reasons = []
        self.bank_free_slot = [0] * BANKS
        self.last_write_slot = -100
        self.last_read_slot = -100
        self.write_mode = False
        self.batch_writes = 0
        self.limit_hold = False
        self.reads_since_limit = 0
        self.last_decision = -2
        self.picks = 0
        self.writes_picked = 0
        self.scheduler_state = "idle"
        self.aref_pending = [False] * BANKS
        self.refresh_count = 0
        self.refresh_bank = 0

        # crossing and PHY sequencer
        self.crossing = collections.deque()
        self.pop_times = collections.deque()
        self.pops_seen = 0
        self.held_command = None
        self.last_issue_cycle = -100
        self.phy_trace = []
        self.phy_banks = []

        # return unit
        self.response_ready = {}
        self.next_response = 0
        self.responded = 0
        self.responded_seen = 0
        self.forward_tags = set()

        self.core_cycle = 0
        self.phy_cycle = 0

    # CLIENT PORT
    def _next_offer(self):
        try:
            op, address = next(self.client)
        except StopIteration:
            return None
        request = Request(op, address, self.sequence)
        self.sequence += 1
        return request

    def _accept(self, time):
        if self.ready and self.offer is not None:
            self.offer.accept_time = time
            self.skid.append(self.offer)
            self.accepted.append(self.offer)
            self.offer = self._next_offer()

    # LOOKUP PIPELINE
    def _lookup_step(self, cycle, time):
        last = self.lookup[2]
        if last is not None and self._complete(last, cycle, time):
            self.lookup[2] = None
        if self.lookup[2] is not None:
            return

        self.lookup[2] = self.lookup[1]
        self.lookup[1] = self.lookup[0]
        self.lookup[0] = None
        if not self.skid:
            return
        head = self.skid[0]
        if head.op == "read":
            if self.tags_allocated - self.responded_seen >= self.settings.tags:
                self.hold_reason = "tags"
                return
            head.tag = self.tags_allocated
            self.tags_allocated += 1
        self.lookup[0] = self.skid.popleft()

    def _complete(self, request, cycle, time):
        settings = self.settings
        if request.op == "read":
            owner = self.directory.get(request.address)
            if owner is not None:
                if self.forward_held >= settings.forward_entries:
                    self.hold_reason = "forward buffer"
                    return False
                self.forward_held += 1
                self.forward_tags.add(request.tag)
                self.response_ready[request.tag] = time + 3 * self.core_period
                return True
            queue = self.queues[request.bank]
            if len(queue) >= settings.depth:
                self.hold_reason = "bank queue full"
                return False
            request.ready_cycle = cycle + 2
            request.queue_time = time
            request.writes_at_queue = self.writes_picked
            queue.append(request)
            self.queued_reads += 1
            return True

        if request.op == "write":
            if self.staging_held >= settings.staging_entries:
                self.hold_reason = "staging full"
                return False
            set_index = registers.directory_set(request.address, settings.hash_seed)
            older = self.directory.get(request.address)
            if older is None and self.set_count[set_index] >= settings.directory_ways:
                self.hold_reason = "directory set full"
                return False
            if older is not None:
                older.owner = False
            else:
                self.set_count[set_index] += 1
            self.directory[request.address] = request
            self.staging_held += 1
            self.staging_order.append(request)
            return True

        raise ValueError(f"unknown op {request.op}")

    # DRAIN WINDOW
    def _window_step(self, cycle):
        while self.window_fill and self.window_fill[0][0] <= cycle:
            write = self.window_fill.popleft()[1]
            for read in self.queues[write.bank]:
                if read.address == write.address:
                    read.flagged = True
                    write.blocking_reads.add(read)
            self.window.append(write)

        while self.staging_order and not self.staging_order[0].owner:
            self._retire(self.staging_order.popleft())
        if self.staging_order and len(self.window) + len(self.window_fill) < self.settings.window_entries:
            entry = self.staging_order.popleft()
            self.window_fill.append((cycle + self.settings.window_fill_cycles, entry))

    def _retire(self, write):
        self.staging_held -= 1
        if self.directory.get(write.address) is write:
            del self.directory[write.address]
            self.set_count[registers.directory_set(write.address, self.settings.hash_seed)] -= 1

    def _window_can_issue(self):
        if any(not write.blocking_reads or not write.owner for write in self.window):
            return True
        if self.window_fill:
            return True
        return bool(self.staging_order) and len(self.window) < self.settings.window_entries

    # SCHEDULER
    def _crossing_level(self, time):
        while self.pop_times and self.pop_times[0] < time - self.core_period:
            self.pop_times.popleft()
            self.pops_seen += 1
        return self.picks - self.pops_seen

    def _update_mode(self):
        settings = self.settings
        forced = self.force_write
        wanted = forced or self.staging_held >= settings.high_watermark
        if not self.write_mode:
            reads_done = (not self.limit_hold or self.reads_since_limit >= settings.min_reads
                          or self.queued_reads == 0)
            if wanted and reads_done and self._window_can_issue():
                self.write_mode = True
                self.batch_writes = 0
            return

        if self.staging_held <= settings.low_watermark and not forced:
            self.write_mode = False
            self.limit_hold = False
        elif (settings.batch_limit is not None and self.batch_writes >= max(settings.batch_limit, 1)
              and self.queued_reads > 0):
            self.write_mode = False
            self.limit_hold = True
            self.reads_since_limit = 0
        elif not self._window_can_issue():
            self.write_mode = False

    def _bank_open(self, bank, slot):
        return self.bank_free_slot[bank] <= slot and not self.aref_pending[bank]

    def _read_turnaround_ok(self, slot):
        return slot >= self.last_write_slot + self.write_to_read

    def _choose(self, cycle, slot):
        waiting = None

        for bank in range(BANKS):
            if self.aref_pending[bank]:
                if self.bank_free_slot[bank] <= slot:
                    return AREF, bank, None
                waiting = "bank busy (refresh)"

        best_read = None
        for queue in self.queues:
            if not queue:
                continue
            head = queue[0]
            if head.ready_cycle > cycle or (self.write_mode and not head.flagged):
                continue
            if self.aref_pending[head.bank]:
                continue
            if not self._bank_open(head.bank, slot):
                waiting = waiting or "bank busy (read)"
                continue
            if not self._read_turnaround_ok(slot):
                waiting = waiting or "write to read turnaround"
                continue
            if best_read is None or (head.flagged, -head.sequence) > (best_read.flagged, -best_read.sequence):
                best_read = head
        if best_read is not None:
            return READ, best_read.bank, best_read

        if self.write_mode:
            for write in list(self.window):
                if not write.owner:
                    self.window.remove(write)
                    self._retire(write)
                    continue
                if write.blocking_reads or self.aref_pending[write.bank]:
                    continue
                if not self._bank_open(write.bank, slot):
                    waiting = waiting or "bank busy (write)"
                    continue
                if slot < self.last_read_slot + self.read_to_write:
                    waiting = waiting or "read to write turnaround"
                    continue
                return WRITE, write.bank, write
        return None, None, waiting

    def _scheduler_step(self, cycle, time):
        settings = self.settings
        if cycle - self.last_decision < 2:
            self.scheduler_state = "pick cadence"
            return
        if self._crossing_level(time) >= settings.stream_lead:
            self.scheduler_state = "stream lead"
            return

        self._update_mode()
        slot = self.stream_slot + self.gap
        command, bank, item = self._choose(cycle, slot)
        if command is None:
            if item is None:
                self.scheduler_state = "no request ready"
                if self.write_mode:
                    self.scheduler_state = "window empty"
                return

            # Nothing can take this slot but something will soon, so pass the slot as idle stream time
            self.scheduler_state = item
            self.gap = min(self.gap + 1, MAX_GAP)
            self.gap_reasons.append(item)
            self.last_decision = cycle
            return

        gap = self.gap
        self.stream_slot = slot
        self.gap = 1
        self.bank_free_slot[bank] = slot + settings.trc
        if command == AREF:
            self.aref_pending[bank] = False
        elif command == READ:
            self.queues[bank].popleft()
            self.queued_reads -= 1
            self.last_read_slot = slot
            self.reads_since_limit += 1
            item.writes_while_queued = self.writes_picked - item.writes_at_queue
            for write in self.window:
                write.blocking_reads.discard(item)
        else:
            self.window.remove(item)
            self._retire(item)
            self.last_write_slot = slot
            self.batch_writes += 1
            self.writes_picked += 1

        self.picks += 1
        self.last_decision = cycle
        self.scheduler_state = "picked"
        self.crossing.append((time + 2 * self.core_period, command, bank, gap, item, self.gap_reasons))
        self.gap_reasons = []

    def _refresh_step(self):
        settings = self.settings
        if not settings.refresh_enable:
            return
        self.refresh_count += 1
        if self.refresh_count >= max(1, settings.refresh_interval >> 4):
            self.refresh_count = 0
            self.aref_pending[self.refresh_bank] = True
            self.refresh_bank = (self.refresh_bank + 1) % BANKS

    # RETURN UNIT
    def _return_step(self, time):
        ready = self.response_ready.get(self.next_response)
        if ready is not None and ready <= time:
            del self.response_ready[self.next_response]
            if self.next_response in self.forward_tags:
                self.forward_tags.discard(self.next_response)
                self.forward_held -= 1
            self.next_response += 1
            self.responded += 1

    # CLOCK EDGES
    def core_edge(self, time):
        cycle = self.core_cycle
        self.hold_reason = None
        self._return_step(time)
        self._refresh_step()
        self._scheduler_step(cycle, time)
        self._window_step(cycle)
        self._lookup_step(cycle, time)
        self._accept(time)
        self.ready = len(self.skid) < 2
        self.force_write = self.hold_reason in ("staging full", "directory set full")
        self.responded_seen = self.responded
        self.core_cycle += 1

    def phy_edge(self, time):
        cycle = self.phy_cycle
        issued = NOP
        issued_bank = None
        reason = None
        if self.held_command is not None:
            command, bank, gap, item, gap_reasons = self.held_command
            if cycle >= self.last_issue_cycle + gap:
                issued = command
                issued_bank = bank
                self.last_issue_cycle = cycle
                self.held_command = None
                if command == READ:
                    item.issue_time = time
                    arrival = time + (self.settings.phy_read_latency + 2) * PHY_PERIOD_FS
                    self.response_ready[item.tag] = self._core_edge_after(arrival, 4)
            else:
                reason = gap_reasons[min(len(gap_reasons), cycle - self.last_issue_cycle) - 1] \
                    if gap_reasons else "gap"
        else:
            reason = "crossing empty: " + self.scheduler_state

        if self.held_command is None and self.crossing and self.crossing[0][0] < time - PHY_PERIOD_FS:
            _, command, bank, gap, item, gap_reasons = self.crossing.popleft()
            self.held_command = (command, bank, gap, item, gap_reasons)
            self.pop_times.append(time)

        self.phy_trace.append((issued, reason))
        self.phy_banks.append(issued_bank)
        self.phy_cycle += 1

    def _core_edge_after(self, time, count):
        return (time // self.core_period + count) * self.core_period

    def run(self, phy_cycles):
        while self.phy_cycle < phy_cycles:
            core_time = self.core_cycle * self.core_period
            phy_time = self.phase_fs + self.phy_cycle * PHY_PERIOD_FS
            if core_time <= phy_time:
                self.core_edge(core_time)
            else:
                self.phy_edge(phy_time)
        return self


def measure(settings, seed, warmup=500, cycles=4000):
    phase = random.Random(seed ^ 0x5A5A).randrange(PHY_PERIOD_FS)
    channel = Channel(settings, sustained_workload(seed), phase).run(warmup + cycles)
    window = channel.phy_trace[warmup:warmup + cycles]
    issued = sum(1 for command, _ in window if command in (READ, WRITE))
    losses = collections.Counter()
    for command, reason in window:
        if command == AREF:
            losses["refresh (AREF)"] += 1
        elif command == NOP:
            losses[reason] += 1
    return 100.0 * issued / cycles, losses, channel


def timing_violations(commands, banks, settings):
    """Device rule breaks in a PHY trace, as (PHY cycle, text) pairs."""
    violations = []
    last_bank_use = {}
    bursts = []
    write_latency = settings.read_latency + 1
    for cycle, (command, bank) in enumerate(zip(commands, banks)):
        if command == NOP:
            continue
        previous = last_bank_use.get(bank)
        if previous is not None and cycle - previous < settings.trc:
            violations.append((cycle, f"bank {bank} reused after {cycle - previous} cycles"))
        last_bank_use[bank] = cycle

        # Bursts in tCK, with one tCK of turnaround between directions
        if command in (READ, WRITE):
            start = 2 * cycle + (settings.read_latency if command == READ else write_latency)
            for other_start, other_command in bursts[-4:]:
                spacing = 2 if other_command == command else 3
                if start - other_start < spacing and other_start - start < spacing:
                    violations.append((cycle, f"{COMMAND_NAMES[command]} burst at tCK {start} "
                                              f"meets {COMMAND_NAMES[other_command]} burst at {other_start}"))
            bursts.append((start, command))
    return violations
