DEV_TIMING = 0
REFRESH = 1
DRAIN = 2
HASH_SEED = 3
STREAM_LEAD = 4
QUIET_TIME = 5
STATUS = 6

NAMES = {
    DEV_TIMING: "DEV_TIMING",
    REFRESH: "REFRESH",
    DRAIN: "DRAIN",
    HASH_SEED: "HASH_SEED",
    STREAM_LEAD: "STREAM_LEAD",
    QUIET_TIME: "QUIET_TIME",
    STATUS: "STATUS",
}

LOW_WATERMARK = 8
HIGH_WATERMARK = 24
BATCH_LIMIT = 16
MIN_READS = 4


def field(value, low, width):
    return value >> low & ((1 << width) - 1)


def drain_value(low_watermark, high_watermark, batch_limit, min_reads):
    return low_watermark | high_watermark << 16 | batch_limit << 32 | min_reads << 40


DEFAULTS = {
    DEV_TIMING: 4 | 10 << 8,
    REFRESH: 9000 | 1 << 16,
    DRAIN: drain_value(LOW_WATERMARK, HIGH_WATERMARK, BATCH_LIMIT, MIN_READS),
    HASH_SEED: 0,
    STREAM_LEAD: 8,
    QUIET_TIME: 64,
    STATUS: 0,
}

WRITABLE_MASK = {
    DEV_TIMING: 0x1F0F,
    REFRESH: 0x1FFFF,
    DRAIN: 0xFFFF_01FF_01FF,
    HASH_SEED: 0x7F,
    STREAM_LEAD: 0x1F,
}


def clamp(value, low, high):
    return max(low, min(high, value))


def written_value(register, value):
    """Register contents after a config write of value, or None when the write is ignored."""
    if register not in WRITABLE_MASK:
        return None
    value &= WRITABLE_MASK[register]

    # Out-of-range timing fields are clamped to the legal range, so the scheduler never sees a gap of 0 or 1
    if register == DEV_TIMING:
        trc = clamp(field(value, 0, 4), 2, 15)
        read_latency = clamp(field(value, 8, 5), 3, 16)
        value = trc | read_latency << 8
    if register == STREAM_LEAD:
        value = clamp(value, 3, 31)
    return value


def decode_drain(value):
    return {
        "low_watermark": field(value, 0, 9),
        "high_watermark": field(value, 16, 9),
        "batch_limit": field(value, 32, 8),
        "min_reads": field(value, 40, 8),
    }


def directory_set(address, seed=0):
    return (field(address, 0, 7) ^ field(address, 7, 7) ^ field(address, 14, 7)
            ^ field(address, 21, 3) ^ seed) & 0x7F
