import argparse
import sys

import scheduler

READ_BANK = 5
STREAM_BASE = 0x10000


def write_stream(prefix_writes, stream_writes, read_every=None):
    reads = 0
    for index in range(prefix_writes + stream_writes):
        offset = index - prefix_writes
        if offset == 0 or (read_every and offset > 0 and offset % read_every == 0):
            yield "read", (0xA0000 + reads) << 4 | READ_BANK
            reads += 1
        yield "write", STREAM_BASE + index


def read_waits(core_period_fs, batch_limit, prefix_writes, stream_writes, read_every=None, phase_fs=0):
    settings = scheduler.Settings(core_period_fs, batch_limit=batch_limit)
    channel = scheduler.Channel(settings, write_stream(prefix_writes, stream_writes, read_every), phase_fs)
    channel.run(4 * (prefix_writes + stream_writes) + 1000)
    reads = [request for request in channel.accepted if request.op == "read"]
    if any(read.issue_time is None for read in reads):
        raise RuntimeError("a read never issued")
    period = scheduler.PHY_PERIOD_FS
    from_accept = max(read.issue_time - read.accept_time for read in reads) / period
    in_queue = max(read.issue_time - read.queue_time for read in reads) / period
    writes = max(read.writes_while_queued for read in reads)
    return from_accept, in_queue, writes, len(reads)


def bound(settings):
    # Worst case once the read is queued: the crossing is at its lead and a batch has just begun. Then come
    # the turnaround, a refresh of the read's bank with its tRC, the pick, the crossing and the sequencer.
    return (settings.stream_lead + settings.batch_limit + settings.write_to_read_slots()
            + 2 * settings.trc + 3 + 1)


def main():
    parser = argparse.ArgumentParser(description="Wait of a queued read behind a steady write stream.")
    parser.add_argument("--period-ns", type=float, required=True, help="the release's core_clk period")
    parser.add_argument("--stream", type=int, nargs="+", default=[1000, 2000, 4000],
                        help="writes that follow the first read")
    parser.add_argument("--prefix", type=int, default=300, help="writes ahead of the first read")
    arguments = parser.parse_args()
    if arguments.period_ns <= 0.0:
        parser.error("--period-ns must be above 0")
    core_period_fs = scheduler.period_fs(arguments.period_ns)
    settings = scheduler.Settings(core_period_fs)

    print("batch limit  writes after read  reads  wait from accept  wait in queue  WRITEs while queued")
    for stream in arguments.stream:
        accept, queued, writes, count = read_waits(core_period_fs, None, arguments.prefix, stream)
        print(f"{'none':>11s}  {stream:17d}  {count:5d}  {accept:16.1f}  {queued:13.1f}  {writes:19d}")

    # One read at a time, spaced so that some arrive just after a batch has begun
    for stream in arguments.stream:
        worst_accept = worst_queued = 0.0
        worst_writes = total = 0
        for read_every in range(20, 84, 3):
            accept, queued, writes, count = read_waits(core_period_fs, settings.batch_limit, arguments.prefix, stream,
                                                       read_every, read_every * 7919)
            worst_writes = max(worst_writes, writes)
            worst_accept = max(worst_accept, accept)
            worst_queued = max(worst_queued, queued)
            total += count
        print(f"{settings.batch_limit:11d}  {stream:17d}  {total:5d}  {worst_accept:16.1f}  "
              f"{worst_queued:13.1f}  {worst_writes:19d}")
    print(f"waits in PHY cycles, worst over every read; bound in queue with the limit {bound(settings)} PHY cycles")


if __name__ == "__main__":
    main()
