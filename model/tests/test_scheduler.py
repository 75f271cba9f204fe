import pytest

import scheduler
import starvation


def test_trace_keeps_device_timing(core_period_fs):
    rate, _, channel = scheduler.measure(scheduler.Settings(core_period_fs, depth=8), seed=2)
    commands = [command for command, _ in channel.phy_trace]
    assert scheduler.timing_violations(commands, channel.phy_banks, channel.settings) == []
    assert rate > 0


def test_timing_check_catches_bad_traces(core_period_fs):
    settings = scheduler.Settings(core_period_fs)
    write_then_read = [scheduler.WRITE, scheduler.READ]
    assert scheduler.timing_violations(write_then_read, [0, 1], settings)
    same_bank = [scheduler.READ, scheduler.NOP, scheduler.NOP, scheduler.READ]
    assert scheduler.timing_violations(same_bank, [3, None, None, 3], settings)


def test_issue_rate_at_nominal_depth(core_period_fs):
    rate, _, channel = scheduler.measure(scheduler.Settings(core_period_fs, depth=16), seed=1)
    assert rate >= 85.0
    reads = [request for request in channel.accepted if request.op == "read"]
    issued = [read for read in reads if read.issue_time is not None]
    assert len(issued) > 0.9 * len(reads) - 300


def test_responses_leave_in_order(core_period_fs):
    settings = scheduler.Settings(core_period_fs, depth=4)
    channel = scheduler.Channel(settings, scheduler.sustained_workload(7)).run(2000)
    assert channel.responded == channel.next_response
    assert channel.responded > 1000


def test_batch_limit_bounds_a_starved_read(core_period_fs):
    _, _, writes, _ = starvation.read_waits(core_period_fs, 16, 300, 600, read_every=41)
    assert writes <= 16
    _, waited, writes, _ = starvation.read_waits(core_period_fs, None, 300, 600)
    assert writes > 500
    assert waited > 600


def test_forwarding_and_coalescing(core_period_fs):
    requests = [("write", 0x55), ("write", 0x55), ("read", 0x55), ("read", 0x66)]
    settings = scheduler.Settings(core_period_fs, low_watermark=0, high_watermark=1)
    channel = scheduler.Channel(settings, iter(requests)).run(300)
    reads = [request for request in channel.accepted if request.op == "read"]
    assert reads[0].issue_time is None
    assert reads[1].issue_time is not None
    assert channel.writes_picked == 1
    assert channel.responded == 2


def test_settings_need_a_core_period():
    with pytest.raises(TypeError):
        scheduler.Settings()
