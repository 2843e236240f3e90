"""Register access, the record latch and resets."""

import pytest

from bwm_model import (BASE, BLOCK_ID, BUCKET_INDEX, BUCKET_LENGTH,
                       BYTE_LIMIT, CLASS_FILTER, ID_FILTER, IRQ_ENABLE,
                       IRQ_STATUS, LIMIT, MONITORS, OKAY, OVER_LIMIT,
                       RECORD_ENABLE, REQUEST_LIMIT, SLIDING_BYTES,
                       SLIDING_REQUESTS, SLVERR, TIME_HIGH, TIME_LOW, Bwm,
                       monitor_address, reads_after_reset, record_address,
                       record_status_address, register_addresses)
from helpers import fresh, send

RESET_VALUES = {
    BLOCK_ID: 0x4257_0110, BUCKET_LENGTH: 64, RECORD_ENABLE: 0,
    IRQ_STATUS: 0, IRQ_ENABLE: 0, OVER_LIMIT: 0, TIME_LOW: 0,
    TIME_HIGH: 0, BUCKET_INDEX: 0,
}
MONITOR_RESET = {BASE: 0, LIMIT: 0, ID_FILTER: 0, CLASS_FILTER: 0,
                 BYTE_LIMIT: 0xFFFF_FFFF, REQUEST_LIMIT: 0x00FF_FFFF,
                 SLIDING_BYTES: 0, SLIDING_REQUESTS: 0}


def busy_model():
    """Return a model with configuration, counts, records and a latch."""
    model = fresh(0, 5)
    model.write(RECORD_ENABLE, 0x0021)
    model.write(IRQ_ENABLE, 0x0001)
    model.write(monitor_address(5, BYTE_LIMIT), 3)
    model.timestamp = 0x0000_0007_0000_0009
    send(model, 2000, 1, size=50)
    model.run_to(64 * 32 + 40)
    send(model, 2200, 1, size=60)
    model.run_to(2300)
    model.write(BUCKET_LENGTH, 70)
    model.read(TIME_LOW)
    model.read(record_address(5, 0, 0))
    return model


def reset_expectation():
    expected = dict(RESET_VALUES)
    for monitor in range(MONITORS):
        for offset, value in MONITOR_RESET.items():
            expected[monitor_address(monitor, offset)] = value
        expected[record_status_address(monitor)] = 0
    return expected


def test_reset_values():
    model = Bwm()
    for addr, value in reset_expectation().items():
        assert model.read(addr) == (value, OKAY), hex(addr)


def test_fields_and_strobes():
    model = Bwm()
    model.write(monitor_address(2, ID_FILTER), 0xFFFF_FFFF)
    assert model.read(monitor_address(2, ID_FILTER))[0] == 0x0FFF_0FFF
    model.write(monitor_address(2, ID_FILTER), 0x0000_0000, 0b0100)
    assert model.read(monitor_address(2, ID_FILTER))[0] == 0x0F00_0FFF
    model.write(monitor_address(2, CLASS_FILTER), 0xFFFF_FFFF, 0b1001)
    assert model.read(monitor_address(2, CLASS_FILTER))[0] == 0xFF00_0003
    model.write(monitor_address(2, REQUEST_LIMIT), 0x1234_5678, 0b1000)
    assert model.read(monitor_address(2, REQUEST_LIMIT))[0] == 0x00FF_FFFF
    model.write(monitor_address(2, REQUEST_LIMIT), 0x1234_5678, 0b0010)
    assert model.read(monitor_address(2, REQUEST_LIMIT))[0] == 0x00FF_56FF
    model.write(monitor_address(2, BASE), 0xFFFF_FFFF)
    assert model.read(monitor_address(2, BASE))[0] == 0x0FFF_FFFF


def test_bucket_length_floor():
    model = Bwm()
    for data, strobe, expected in ((0x10, 0xF, 64), (0xFFFF, 0xF, 0xFFFF),
                                   (0x00, 0x2, 0xFF), (0x0140, 0xF, 0x140),
                                   (0x0010, 0x1, 0x110), (0x0000, 0x2, 64),
                                   (0xFFFF_0041, 0xF, 0x41),
                                   (0xFFFF_FF3F, 0x1, 64)):
        model.write(BUCKET_LENGTH, data, strobe)
        assert model.read(BUCKET_LENGTH)[0] == expected


def test_irq_status_write_one_to_clear():
    model = Bwm()
    model.irq_status = 0xA5C3
    model.write(IRQ_STATUS, 0x0000_0081, 0b0001)
    assert model.read(IRQ_STATUS)[0] == 0xA542
    model.write(IRQ_STATUS, 0xFFFF_FFFF, 0b1100)
    assert model.read(IRQ_STATUS)[0] == 0xA542
    model.write(IRQ_STATUS, 0xFFFF_0000)
    assert model.read(IRQ_STATUS)[0] == 0xA542
    model.write(IRQ_STATUS, 0x0000_FF00, 0b0010)
    assert model.read(IRQ_STATUS)[0] == 0x0042


def test_irq_follows_status_and_enable():
    model = Bwm()
    model.irq_status = 0x0100
    assert model.irq == 0
    model.write(IRQ_ENABLE, 0x0300)
    assert model.irq == 1
    model.write(IRQ_STATUS, 0x0100)
    assert model.irq == 0


def test_read_only_and_unmapped_addresses():
    model = Bwm()
    for addr in (BLOCK_ID, OVER_LIMIT, BUCKET_INDEX, TIME_HIGH,
                 monitor_address(4, SLIDING_BYTES), record_status_address(4)):
        before = model.read(addr)
        assert model.write(addr, 0xFFFF_FFFF) == OKAY
        assert model.read(addr) == before
    for addr in (0x0024, 0x00FC, 0x0300, 0x0440, 0x0FFC, 0x2000, 0xFFFC):
        assert model.write(addr, 0xFFFF_FFFF) == OKAY
        assert model.read(addr) == (0, OKAY)


def test_address_bits_1_0_ignored():
    model = Bwm()
    assert model.read(0x0003) == (0x4257_0110, OKAY)
    model.write(0x0006, 0x100)
    assert model.read(BUCKET_LENGTH)[0] == 0x100


def test_time_high_is_copied_by_time_low_read():
    model = Bwm()
    model.timestamp = 0x0000_0005_0000_0003
    assert model.read(TIME_HIGH)[0] == 0
    assert model.read(TIME_LOW)[0] == 3
    model.timestamp = 0x0000_0006_0000_0001
    assert model.read(TIME_HIGH)[0] == 5
    model.read(TIME_LOW)
    assert model.read(TIME_HIGH)[0] == 6


def test_latch_rules():
    model = busy_model()
    model.reset_axi()
    first = record_address(0, 0)
    other = record_address(5, 0)
    assert model.read(first + 8) == (0, SLVERR)
    assert model.read(first)[1] == OKAY
    assert model.read(first + 8) == (50, OKAY)
    assert model.read(first + 12) == (1, OKAY)

    # Interleaved readers: the second word 0 takes the latch
    model.read(first)
    model.read(other)
    assert model.read(first + 4) == (0, SLVERR)
    assert model.read(other + 8) == (50, OKAY)
    assert model.read(first + 12) == (0, SLVERR)
    assert model.read(other + 12) == (1, OKAY)


def test_empty_slot_reads_zero_and_latches():
    model = busy_model()
    empty = record_address(0, 1)
    assert model.read(empty) == (0, OKAY)
    for word in (1, 2, 3):
        assert model.read(empty + 4 * word) == (0, OKAY)
    assert model.read(record_address(3, 0, 0)) == (0, OKAY)
    assert model.read(record_address(3, 0, 2)) == (0, OKAY)


def test_latch_keeps_words_through_a_rewrite():
    model = busy_model()
    first = record_address(0, 0)
    model.read(first)
    model.record_bytes[0] = 1234
    assert model.read(first + 8) == (50, OKAY)
    model.read(first)
    assert model.read(first + 8) == (1234, OKAY)


@pytest.mark.parametrize("kind", ["core", "axi", "sys"])
def test_reads_after_reset(kind):
    model = busy_model()
    before = {addr: model.first_read(addr) for addr in register_addresses()}
    after = reads_after_reset(model, kind)
    assert set(after) == set(before)

    if kind == "core":
        expected = reset_expectation()
        for addr, (data, resp) in after.items():
            word = (addr - 0x1000) >> 2 & 3 if addr >= 0x1000 else 0
            if addr in expected:
                assert (data, resp) == (expected[addr], OKAY), hex(addr)
            elif word:
                assert (data, resp) == (0, SLVERR), hex(addr)
            else:
                assert (data, resp) == (0, OKAY), hex(addr)
        return

    for addr, value in after.items():
        word = (addr - 0x1000) >> 2 & 3 if addr >= 0x1000 else 0
        if kind == "axi" and word:
            assert value == (0, SLVERR), hex(addr)
        elif kind == "sys" and addr in (TIME_LOW,):
            assert value == (0, OKAY)
        else:
            assert value == before[addr], hex(addr)


def test_core_reset_clears_counts_and_restarts_numbering():
    model = busy_model()
    model.reset_core()
    assert model.edge == -1
    model.run_to(62)
    assert model.index == 0
    model.step()
    assert model.index == 1
    assert model.sliding_bytes == [0] * MONITORS
    assert model.count == [0] * MONITORS


def test_transfer_cut_by_core_reset_gets_slverr():
    model = busy_model()
    assert model.abort_by_core_reset() == (0, SLVERR)
    assert model.read(RECORD_ENABLE) == (0, OKAY)
    assert model.read(monitor_address(5, BYTE_LIMIT)) == (0xFFFF_FFFF, OKAY)
