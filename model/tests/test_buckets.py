"""Ticks, buckets, closed windows and records."""

from bwm_model import (BUCKET_INDEX, BUCKET_LENGTH, CLASS_FILTER,
                       IRQ_STATUS, RECORD_ENABLE, TAPS, Bwm, Record,
                       monitor_address, record_address, record_status_address)
from helpers import (edge_of_change, expected_drain, fresh, on_tap, send,
                     send_taps)


def tick_edges(model, last):
    ticks = []
    while model.edge < last:
        before = model.index
        model.step()
        if model.index != before:
            ticks.append(model.edge)
    return ticks


def test_first_ticks():
    model = Bwm()
    assert tick_edges(model, 300) == [63, 127, 191, 255]
    assert model.read(BUCKET_INDEX)[0] == 4


def test_length_written_sets_the_next_bucket():
    model = Bwm()
    model.run_to(10)
    model.write(BUCKET_LENGTH, 100)
    ticks = tick_edges(model, 150)
    model.write(BUCKET_LENGTH, 64)
    ticks += tick_edges(model, 300)
    assert ticks == [63, 163, 227, 291]


def test_length_written_just_before_a_tick():
    model = Bwm()
    model.run_to(62)
    model.write(BUCKET_LENGTH, 200)
    assert tick_edges(model, 300) == [63, 263]


def test_index_wraps_after_32_buckets():
    model = Bwm()
    model.run_to(64 * 32 - 2)
    assert model.index == 31
    model.step()
    assert model.index == 0


def split_by_direction():
    """Monitor 0 counts writes and monitor 1 reads."""
    model = fresh(0, 1)
    model.write(monitor_address(0, CLASS_FILTER), 0xFFFF_0002)
    model.write(monitor_address(1, CLASS_FILTER), 0xFFFF_0001)
    return model


def test_drain_at_tick_counts_in_old_bucket():
    model = split_by_direction()
    tick = 127
    record_old = tick - 3
    assert expected_drain(record_old, 1, 7) == tick
    send(model, record_old, 7, size=11)
    record_new = tick + 1 - 3
    assert expected_drain(record_new, 0, 0) == tick + 1
    send(model, record_new, 0, size=13, write=1)
    model.idle(40)
    assert model.bucket_bytes[1][1] == 11
    assert model.bucket_bytes[1][2] == 0
    assert model.bucket_bytes[0][2] == 13
    assert model.bucket_bytes[0][1] == 0


def test_wrap_splits_closed_window_at_drain_edge():
    model = split_by_direction()
    model.write(RECORD_ENABLE, 0b11)
    wrap = 64 * 32 - 1
    send(model, wrap - 3, 7, size=21)
    assert expected_drain(wrap - 3, 1, 7) == wrap
    send_taps(model, wrap - 2, {7: Record(bytes=22),
                                0: Record(bytes=5, write=1)})
    assert expected_drain(wrap - 2, 0, 0) == wrap + 1
    model.run_to(wrap + 60)
    assert model.record_words(16)[2:] == [21, 1]
    assert model.record_words(0)[2:] == [0, 0]
    assert model.fixed_bytes[1] == 22
    assert model.fixed_bytes[0] == 5


def test_stale_subtraction_at_first_update_after_tick():
    model = fresh(0, 1)
    send(model, 200, 0, size=40)
    send(model, 201, 0, size=2)
    model.idle(30)
    assert model.sliding_bytes[0] == 42
    bucket = model.last_bucket[0]
    assert bucket == 3

    # Ring 2 reaches bucket 3 at the tick of edge 64 * 35 - 1
    tick = 64 * 35 - 1
    model.run_to(tick - 4)
    send_taps(model, tick - 2, {0: Record(bytes=7), 1: Record(bytes=9)})
    assert expected_drain(tick - 2, 0, 0) == tick + 1
    seen = edge_of_change(model, lambda: model.sliding_bytes[0])
    assert seen == tick + 1 + 2
    assert model.sliding_bytes[0] == 7
    assert model.bucket_bytes[0][3] == 7
    model.idle(30)
    assert model.sliding_bytes[0] == 16


def test_never_written_word_subtracts_nothing():
    model = fresh(0)
    model.bucket_bytes[0][1] = 999
    model.bucket_requests[0][1] = 5
    send(model, 10, 3, size=30)
    model.run_to(200)
    assert model.sliding_bytes[0] == 30
    assert model.sliding_requests[0] == 1


def test_consecutive_updates_of_one_word_are_exact():
    model = fresh(0)
    model.run_to(99)
    model.step([Record(bytes=10 + tap) for tap in range(TAPS)])
    model.step(on_tap(2, Record(bytes=100)))
    model.idle(40)
    total = sum(10 + tap for tap in range(TAPS)) + 100
    assert model.bucket_bytes[0][1] == total
    model.run_to(64 * 33 + 40)
    assert model.sliding_bytes[0] == 0
    assert model.sliding_requests[0] == 0


def test_writer_order_and_irq():
    model = Bwm()
    model.write(RECORD_ENABLE, 0b1000_0000_0010_0101)
    wrap = 64 * 32 - 1
    model.run_to(wrap)
    model.write(RECORD_ENABLE, 0b0100_0000_0000_0001)
    writes = []
    while model.edge < wrap + 40:
        before = model.irq_status
        model.step()
        if model.irq_status != before:
            writes.append((model.edge, model.irq_status ^ before))
    start = wrap + 24
    assert writes == [(start, 1), (start + 1, 4), (start + 2, 32),
                      (start + 3, 1 << 15)]
    assert model.read(IRQ_STATUS)[0] == 0b1000_0000_0010_0101


def test_record_holds_wrap_timestamp():
    model = Bwm()
    model.write(RECORD_ENABLE, 1)
    wrap = 64 * 32 - 1
    model.run_to(wrap - 1)
    model.timestamp = 0x1234_5678_9ABC_DEF0
    model.step()
    model.timestamp = 0x1234_5678_9ABC_DEF1
    model.run_to(wrap + 30)
    assert model.read(record_address(0, 0, 0)) == (0x9ABC_DEF0, 0)
    assert model.read(record_address(0, 0, 1)) == (0x1234_5678, 0)


def test_record_pointer_wraps_past_16_records():
    model = Bwm()
    model.write(RECORD_ENABLE, 1 << 9)
    period = 64 * 32
    for number in range(1, 19):
        model.run_to(number * period - 2)
        model.timestamp = number
        model.run_to(number * period + 30)
        assert model.read(record_status_address(9))[0] == (
            (number % 16) << 8 | min(number, 16))
    stamps = [model.read(record_address(9, slot, 0))[0]
              for slot in range(16)]
    assert stamps == [17, 18] + list(range(3, 17))
