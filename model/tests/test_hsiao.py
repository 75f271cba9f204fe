import random

import hsiao


def test_columns():
    assert hsiao.COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert hsiao.COLUMNS[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert len(set(hsiao.COLUMNS)) == 64


def test_check_bits_by_definition():
    generator = random.Random(3)
    for _ in range(200):
        data = generator.getrandbits(64)
        expected = 0
        for k in range(8):
            parity = 0
            for j in range(64):
                if hsiao.COLUMNS[j] >> k & 1:
                    parity ^= data >> j & 1
            expected |= parity << k
        assert hsiao.check_bits(data) == expected


def test_every_single_error_is_corrected():
    data = 0x0123_4567_89AB_CDEF
    codeword = hsiao.encode(data)
    assert hsiao.decode(codeword) == (data, hsiao.CLEAN)
    for bit in range(72):
        assert hsiao.decode(codeword ^ 1 << bit) == (data, hsiao.CORRECTED)


def test_double_errors_are_uncorrectable():
    generator = random.Random(5)
    data = generator.getrandbits(64)
    codeword = hsiao.encode(data)
    for first in range(72):
        for second in range(first + 1, 72):
            received = codeword ^ 1 << first ^ 1 << second
            assert hsiao.decode(received) == (received & (1 << 64) - 1, hsiao.UNCORRECTABLE)


def test_pair_status_is_the_worse_word():
    wdata = (0xFEED << 64) | 0xBEEF
    burst = hsiao.encode_pair(wdata)
    assert hsiao.decode_pair(burst ^ 1 << 3)[1] == hsiao.CORRECTED
    assert hsiao.decode_pair(burst ^ 1 << 3 ^ 1 << 80 ^ 1 << 90)[1] == hsiao.UNCORRECTABLE
    assert hsiao.decode_pair(burst ^ 1 << 100)[0] == wdata
