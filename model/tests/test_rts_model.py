import pytest

import registers
import rts_model


def run(text):
    return rts_model.run_case(text.strip().splitlines())


def test_read_after_write_and_coalescing():
    responses = run("""
        read 0x000015
        write 0x000015 0x11
        read 0x000015
        write 0x000015 0x22
        read 0x000015
    """)
    assert [response.data for response in responses] == [0, 0x11, 0x22]
    assert [response.tag for response in responses] == [0, 1, 2]


def test_errors_after_a_fence():
    responses = run("""
        write 0x42 0x0123456789abcdef0011223344556677
        config_write 9 0
        flip 0x42 5
        read 0x42
        flip 0x42 80 81
        read 0x42
        config_write 9 0
        config_read 6
    """)
    assert responses[0].data == 0x0123456789abcdef0011223344556677
    assert responses[0].status == 1
    assert responses[1].status == 2
    assert responses[2].status == 3
    assert responses[2].data == 1 << 16 | 1 << 32


def test_flip_of_a_staged_word_is_refused():
    with pytest.raises(SystemExit):
        run("""
            write 0x42 0x1
            flip 0x42 5
        """)


def test_config_registers():
    responses = run("""
        config_read 2
        config_write 0 0xFFFF
        config_read 0
        config_write 4 1
        config_read 4
        config_write 5 7
        config_read 5
        config_read 200
    """)
    assert responses[0].data == registers.drain_value(8, 24, 16, 4)
    assert responses[1].data == 15 | 16 << 8
    assert responses[2].data == 3
    assert responses[3].data == 64
    assert responses[4].data == 0


def test_reset_drops_staged_writes():
    responses = run("""
        write 0x10 0xAA
        config_write 3 0
        write 0x20 0xBB
        read 0x20
        reset
        read 0x10
        read 0x20
    """)
    assert responses[0].note.startswith("dropped")
    assert responses[1].tag == 0 and responses[1].data == 0xAA
    assert responses[2].data is None


def test_tags_wrap():
    responses = run("\n".join(["read 0x1"] * 300))
    assert responses[255].tag == 255
    assert responses[256].tag == 0


def test_bad_line_is_reported():
    with pytest.raises(SystemExit):
        run("raed 0x1")
