"""Shared test helpers."""

from bwm_model import (CLASS_FILTER, LIMIT, TAPS, Bwm, Record,
                       monitor_address)


def match_all(model, *monitors):
    for monitor in monitors:
        model.write(monitor_address(monitor, LIMIT), 0xFFFFFFF)
        model.write(monitor_address(monitor, CLASS_FILTER), 0xFFFF0003)


def fresh(*monitors):
    model = Bwm()
    match_all(model, *monitors)
    return model


def on_tap(tap, record):
    records = [None] * TAPS
    records[tap] = record
    return records


def send(model, edge, tap, size=1, **fields):
    """Offer one record on tap so that it is taken at edge."""
    model.run_to(edge - 1)
    model.step(on_tap(tap, Record(bytes=size, **fields)))


def send_taps(model, edge, records):
    """Offer records, a {tap: Record} map, so that they are taken at edge."""
    model.run_to(edge - 1)
    model.step([records.get(tap) for tap in range(TAPS)])


def expected_drain(edge, monitor, tap):
    slot = 8 * (monitor % 2) + tap
    first = edge + 3
    return first + (slot - first) % 16


def edge_of_change(model, probe, limit=200):
    """Step until probe() changes and return that edge."""
    before = probe()
    for _ in range(limit):
        model.step()
        if probe() != before:
            return model.edge
    raise AssertionError("no change seen")
