"""Filters, counting and drain timing."""

import pytest

from bwm_model import (BASE, BYTE_LIMIT, CLASS_FILTER, ID_FILTER, LIMIT,
                       MONITORS, REQUEST_LIMIT, TAPS, Bwm, Record,
                       monitor_address)
from helpers import edge_of_change, expected_drain, fresh, on_tap, send


def settle(model, edges=40):
    model.idle(edges)


def test_filter_fields():
    model = Bwm()
    model.write(monitor_address(3, BASE), 0x120)
    model.write(monitor_address(3, LIMIT), 0x12F)
    model.write(monitor_address(3, ID_FILTER), 0x0F0F_0A05)
    model.write(monitor_address(3, CLASS_FILTER), 0x0006_0001)
    base = dict(valid=1, write=0, qos=1, id=0xA15, bytes=9)

    assert model.matches(3, Record(addr=0x120_000, **base))
    assert model.matches(3, Record(addr=0x12F_FFF, **base))
    assert not model.matches(3, Record(addr=0x11F_FFF, **base))
    assert not model.matches(3, Record(addr=0x130_000, **base))
    assert not model.matches(3, Record(addr=0x125_000, **{**base, "id": 0xA06}))
    assert model.matches(3, Record(addr=0x125_000, **{**base, "id": 0xAF5}))
    assert model.matches(3, Record(addr=0x125_000, **{**base, "qos": 2}))
    assert not model.matches(3, Record(addr=0x125_000, **{**base, "qos": 0}))
    assert not model.matches(3, Record(addr=0x125_000, **{**base, "write": 1}))


def test_reset_filters_count_nothing():
    model = Bwm()
    for tap in range(TAPS):
        send(model, 10 + tap, tap, size=200)
    settle(model)
    assert model.sliding_requests == [0] * MONITORS
    assert model.sliding_bytes == [0] * MONITORS


def test_counting_arithmetic():
    model = fresh(0, 1, 6)
    model.write(monitor_address(6, CLASS_FILTER), 0xFFFF_0002)
    sizes = [0, 255, 17, 1, 128, 64, 3, 99]
    model.run_to(99)
    model.step([Record(bytes=size, write=tap % 2)
                for tap, size in enumerate(sizes)])
    settle(model)

    assert model.sliding_bytes[0] == sum(sizes)
    assert model.sliding_requests[0] == 8
    assert model.sliding_bytes[1] == sum(sizes)
    assert model.sliding_requests[1] == 8
    assert model.sliding_bytes[6] == sum(sizes[1::2])
    assert model.sliding_requests[6] == 4
    assert model.sliding_requests[2] == 0


@pytest.mark.parametrize("monitor", [0, 1, 14, 15])
@pytest.mark.parametrize("tap", [0, 3, 7])
def test_drain_edge_at_every_phase(monitor, tap):
    for phase in range(16):
        model = fresh(monitor)
        edge = 160 + phase
        send(model, edge, tap, size=5)
        seen = edge_of_change(model, lambda: model.sliding_bytes[monitor])
        drain = expected_drain(edge, monitor, tap)
        assert edge + 3 <= drain <= edge + 18
        assert seen == drain + 2, f"record at {edge}"


def test_increment_in_drain_slot_is_kept():
    model = fresh(0)
    tap = 2
    drain = 16 * 20 + tap
    send(model, drain - 2, tap, size=7)
    seen = edge_of_change(model, lambda: model.sliding_bytes[0])
    assert seen == drain + 16 + 2


def test_record_at_every_edge_gives_16_per_drain():
    model = fresh(0)
    tap = 6
    model.run_to(99)
    per_drain = []
    for _ in range(16 * 10):
        model.step(on_tap(tap, Record(bytes=1)))
        if model.edge % 16 == tap:
            monitor, _, _, requests = model.pending[model.edge + 2][0]
            assert monitor == 0
            per_drain.append(requests)
    assert set(per_drain[2:]) == {16}


def test_several_monitors_share_a_record():
    model = fresh(*range(MONITORS))
    send(model, 50, 4, size=33)
    settle(model)
    assert model.sliding_bytes == [33] * MONITORS
    assert model.sliding_requests == [1] * MONITORS


def test_idle_tap_counts_once():
    model = fresh(0)
    send(model, 70, 5, size=12)
    model.idle(400)
    assert model.sliding_requests[0] == 1
    assert model.sliding_bytes[0] == 12


def test_over_limit_two_edges_after_update():
    model = fresh(0, 2)
    model.write(monitor_address(0, BYTE_LIMIT), 9)
    model.write(monitor_address(2, REQUEST_LIMIT), 1)
    send(model, 30, 0, size=9)
    update = edge_of_change(model, lambda: model.sliding_bytes[0])
    model.idle(10)
    assert model.over_limit == 0, "a sum equal to its limit is not over"

    send(model, 60, 0, size=1)
    update = edge_of_change(model, lambda: model.sliding_bytes[0])
    assert model.over_limit == 0
    model.step()
    assert model.over_limit & 1 == 0
    model.step()
    assert model.edge == update + 2
    assert model.over_limit == 0b101


def test_sliding_sums_wrap_at_their_width():
    model = fresh(0)
    model.sliding_bytes[0] = 0xFFFF_FFF0
    model.sliding_requests[0] = 0xFF_FFFF
    send(model, 40, 0, size=0x20)
    settle(model)
    assert model.sliding_bytes[0] == 0x10
    assert model.sliding_requests[0] == 0
