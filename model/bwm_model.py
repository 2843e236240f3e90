"""Bandwidth monitor reference model."""

import copy
from dataclasses import dataclass

MONITORS = 16
TAPS = 8
BANKS = MONITORS // 2
BUCKETS = 32
SLOTS = 16
RECORD_SLOTS = 16
WRITER_DELAY = 24

OKAY = 0
SLVERR = 2

MASK_24 = (1 << 24) - 1
MASK_32 = (1 << 32) - 1
MASK_40 = (1 << 40) - 1

# Block register addresses
BLOCK_ID = 0x0000
BUCKET_LENGTH = 0x0004
RECORD_ENABLE = 0x0008
IRQ_STATUS = 0x000C
IRQ_ENABLE = 0x0010
OVER_LIMIT = 0x0014
TIME_LOW = 0x0018
TIME_HIGH = 0x001C
BUCKET_INDEX = 0x0020

# Monitor register offsets
BASE = 0x00
LIMIT = 0x04
ID_FILTER = 0x08
CLASS_FILTER = 0x0C
BYTE_LIMIT = 0x10
REQUEST_LIMIT = 0x14
SLIDING_BYTES = 0x18
SLIDING_REQUESTS = 0x1C

MONITOR_BASE = 0x0100
MONITOR_STRIDE = 0x20
RECORD_STATUS = 0x0400
RECORD_BASE = 0x1000

BLOCK_ID_VALUE = 0x4257_0100 | MONITORS
BUCKET_LENGTH_RESET = 64
BUCKET_LENGTH_MIN = 64


def monitor_address(monitor, offset):
    return MONITOR_BASE + MONITOR_STRIDE * monitor + offset


def record_status_address(monitor):
    return RECORD_STATUS + 4 * monitor


def record_address(monitor, slot, word=0):
    return RECORD_BASE + 16 * (RECORD_SLOTS * monitor + slot) + 4 * word


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def drain_slot(monitor, tap):
    return 8 * (monitor % 2) + tap


@dataclass(frozen=True)
class Record:
    valid: int = 1
    write: int = 0
    qos: int = 0
    id: int = 0
    bytes: int = 0
    addr: int = 0

    def pack(self):
        return (self.valid << 65 | self.write << 64 | self.qos << 60
                | self.id << 48 | self.bytes << 40 | self.addr)

    @classmethod
    def unpack(cls, value):
        return cls(valid=value >> 65 & 1, write=value >> 64 & 1,
                   qos=value >> 60 & 0xF, id=value >> 48 & 0xFFF,
                   bytes=value >> 40 & 0xFF, addr=value & MASK_40)


class Bwm:
    def __init__(self):
        self.timestamp = 0
        self.changes = None
        self.reset_core()

    # Resets

    def reset_core(self):
        self.edge = -1
        self.timestamp = 0
        self.time_high = 0
        self.time_high_copied = False
        self.latch_valid = False
        self.latch_stamped = False
        self.latch_number = 0
        self.latch_words = [0, 0, 0, 0]

        self.bucket_length = BUCKET_LENGTH_RESET
        self.record_enable = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.base = [0] * MONITORS
        self.limit = [0] * MONITORS
        self.id_match = [0] * MONITORS
        self.id_mask = [0] * MONITORS
        self.read_en = [0] * MONITORS
        self.write_en = [0] * MONITORS
        self.qos_mask = [0] * MONITORS
        self.byte_limit = [MASK_32] * MONITORS
        self.request_limit = [MASK_24] * MONITORS

        self.capture = [None] * TAPS
        self.matched = []
        self.pre_bytes = [[0] * MONITORS for _ in range(TAPS)]
        self.pre_requests = [[0] * MONITORS for _ in range(TAPS)]
        self.pending = {}

        self.index = 0
        self.next_tick = BUCKET_LENGTH_RESET - 1
        self.bucket_bytes = [[0] * BUCKETS for _ in range(MONITORS)]
        self.bucket_requests = [[0] * BUCKETS for _ in range(MONITORS)]
        self.bucket_valid = [[False] * BUCKETS for _ in range(MONITORS)]
        self.last_bucket = [0] * MONITORS

        self.sliding_bytes = [0] * MONITORS
        self.sliding_requests = [0] * MONITORS
        self.fixed_bytes = [0] * MONITORS
        self.fixed_requests = [0] * MONITORS
        self.closed_bytes = [0] * MONITORS
        self.closed_requests = [0] * MONITORS

        self.compare = 0
        self.over_limit = 0

        self.wrap_timestamp = 0
        self.writer_due = {}
        self.pointer = [0] * MONITORS
        self.count = [0] * MONITORS
        total = MONITORS * RECORD_SLOTS
        self.record_timestamp = [0] * total
        self.record_bytes = [0] * total
        self.record_requests = [0] * total
        self.record_written = [False] * total

    def reset_axi(self):
        self.latch_valid = False

    def reset_sys(self):
        # The capture register restarts from 0, and the core side follows
        # it once two samples agree.
        self.timestamp = 0

    def reset(self, kind):
        {"core": self.reset_core, "axi": self.reset_axi,
         "sys": self.reset_sys}[kind]()

    def abort_by_core_reset(self):
        """Answer a transfer that a core reset interrupts."""
        self.reset_core()
        return 0, SLVERR

    def clone(self):
        changes, self.changes = self.changes, None
        twin = copy.deepcopy(self)
        self.changes = changes
        return twin

    @property
    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    # Change log

    def _log(self, key):
        if self.changes is not None:
            self.changes.setdefault(key, []).append(self.edge)

    # Filters

    def matches(self, monitor, record):
        page = record.addr >> 12 & 0xFFFFFFF
        if not self.base[monitor] <= page <= self.limit[monitor]:
            return False
        mask = self.id_mask[monitor]
        if record.id & mask != self.id_match[monitor] & mask:
            return False
        if not self.qos_mask[monitor] >> record.qos & 1:
            return False
        if record.write:
            return bool(self.write_en[monitor])
        return bool(self.read_en[monitor])

    # Core edge

    def step(self, records=None):
        self.edge += 1
        edge = self.edge

        # Register the comparison of the sums held before this edge
        new_over_limit = self.compare
        new_compare = 0
        for monitor in range(MONITORS):
            if (self.sliding_bytes[monitor] > self.byte_limit[monitor]
                    or self.sliding_requests[monitor]
                    > self.request_limit[monitor]):
                new_compare |= 1 << monitor

        # Apply the bank updates of the drains two edges back
        for update in self.pending.pop(edge, ()):
            self._update(*update)

        # Drain one pre-counter per bank
        bucket = self.index
        slot = edge % SLOTS
        place, tap = divmod(slot, TAPS)
        drains = []
        for bank in range(BANKS):
            monitor = 2 * bank + place
            drains.append((monitor, bucket, self.pre_bytes[tap][monitor],
                           self.pre_requests[tap][monitor]))
            self.pre_bytes[tap][monitor] = 0
            self.pre_requests[tap][monitor] = 0
        self.pending[edge + 2] = drains

        # Load the registered matches into the pre-counters
        for tap_number, monitor, size in self.matched:
            self.pre_bytes[tap_number][monitor] += size
            self.pre_requests[tap_number][monitor] += 1

        # Compare the captured records with every monitor
        self.matched = []
        for tap_number, record in enumerate(self.capture):
            if record is None:
                continue
            for monitor in range(MONITORS):
                if self.matches(monitor, record):
                    self.matched.append((tap_number, monitor, record.bytes))

        # Capture the tap records of this edge
        self.capture = [None] * TAPS
        if records is not None:
            for tap_number, record in enumerate(records):
                if record is not None and record.valid:
                    self.capture[tap_number] = record

        # Advance the bucket index at a tick
        if edge == self.next_tick:
            self.index = (self.index + 1) % BUCKETS
            self.next_tick = edge + self.bucket_length
            self._log(("index",))
            if self.index == 0:
                self._wrap(edge)

        # Write one rate record
        monitor = self.writer_due.pop(edge, None)
        if monitor is not None:
            self._write_record(monitor)

        self.compare = new_compare
        if new_over_limit != self.over_limit:
            self.over_limit = new_over_limit
            self._log(("ovl",))
        return self.over_limit

    def idle(self, count):
        for _ in range(count):
            self.step()

    def run_to(self, edge):
        while self.edge < edge:
            self.step()

    def _update(self, monitor, bucket, size, requests):
        old_bytes = self.sliding_bytes[monitor]
        old_requests = self.sliding_requests[monitor]
        word_bytes = self.bucket_bytes[monitor]
        word_requests = self.bucket_requests[monitor]
        valid = self.bucket_valid[monitor]

        if bucket != self.last_bucket[monitor]:
            # Drop the old contents at the first update of a bucket
            stale_bytes = word_bytes[bucket] if valid[bucket] else 0
            stale_requests = word_requests[bucket] if valid[bucket] else 0
            self.sliding_bytes[monitor] = (
                old_bytes - stale_bytes + size) & MASK_32
            self.sliding_requests[monitor] = (
                old_requests - stale_requests + requests) & MASK_24
            word_bytes[bucket] = size
            word_requests[bucket] = requests
            if bucket == 0:
                self.closed_bytes[monitor] = self.fixed_bytes[monitor]
                self.closed_requests[monitor] = self.fixed_requests[monitor]
                self.fixed_bytes[monitor] = size & MASK_40
                self.fixed_requests[monitor] = requests & MASK_24
            else:
                self._add_fixed(monitor, size, requests)
            self.last_bucket[monitor] = bucket
        else:
            if not valid[bucket]:
                word_bytes[bucket] = 0
                word_requests[bucket] = 0
            word_bytes[bucket] += size
            word_requests[bucket] += requests
            self.sliding_bytes[monitor] = (old_bytes + size) & MASK_32
            self.sliding_requests[monitor] = (
                old_requests + requests) & MASK_24
            self._add_fixed(monitor, size, requests)
        valid[bucket] = True

        if self.sliding_bytes[monitor] != old_bytes:
            self._log(("sliding_bytes", monitor))
        if self.sliding_requests[monitor] != old_requests:
            self._log(("sliding_requests", monitor))

    def _add_fixed(self, monitor, size, requests):
        self.fixed_bytes[monitor] = (self.fixed_bytes[monitor] + size) & MASK_40
        self.fixed_requests[monitor] = (
            self.fixed_requests[monitor] + requests) & MASK_24

    def _wrap(self, edge):
        self._log(("wrap",))
        self.wrap_timestamp = self.timestamp
        start = edge + WRITER_DELAY
        for monitor in range(MONITORS):
            if self.record_enable >> monitor & 1:
                self.writer_due[start] = monitor
                start += 1

    def _write_record(self, monitor):
        slot = self.pointer[monitor]
        number = RECORD_SLOTS * monitor + slot
        self.record_timestamp[number] = self.wrap_timestamp
        self.record_bytes[number] = self.closed_bytes[monitor]
        self.record_requests[number] = self.closed_requests[monitor]
        self.record_written[number] = True
        self.pointer[monitor] = (slot + 1) % RECORD_SLOTS
        self.count[monitor] = min(self.count[monitor] + 1, RECORD_SLOTS)
        self._log(("writer",))
        self._log(("record", number))
        self._log(("record_status", monitor))
        if not self.irq_status >> monitor & 1:
            self.irq_status |= 1 << monitor
            self._log(("irq",))

    # Record words

    def record_words(self, number):
        if not self.record_written[number]:
            return [0, 0, 0, 0]
        stamp = self.record_timestamp[number]
        size = self.record_bytes[number]
        return [stamp & MASK_32, stamp >> 32 & MASK_32, size & MASK_32,
                (size >> 32 & 0xFF) << 24 | self.record_requests[number]]

    # AXI4-Lite side

    def read(self, addr):
        addr &= 0xFFFC
        if RECORD_BASE <= addr < RECORD_BASE + 16 * MONITORS * RECORD_SLOTS:
            number = (addr - RECORD_BASE) >> 4
            word = addr >> 2 & 3
            if word == 0:
                self.latch_words = self.record_words(number)
                self.latch_number = number
                self.latch_stamped = self.record_written[number]
                self.latch_valid = True
                return self.latch_words[0], OKAY
            if self.latch_valid and self.latch_number == number:
                return self.latch_words[word], OKAY
            return 0, SLVERR
        if addr == TIME_LOW:
            self.time_high = self.timestamp >> 32 & MASK_32
            self.time_high_copied = True
            return self.timestamp & MASK_32, OKAY
        return self.peek(addr), OKAY

    def first_read(self, addr):
        """Read addr and undo the side effects of the read, so that each
        address can be read as the first after some event."""
        saved = (self.latch_valid, self.latch_number, self.latch_words,
                 self.latch_stamped, self.time_high, self.time_high_copied)
        result = self.read(addr)
        (self.latch_valid, self.latch_number, self.latch_words,
         self.latch_stamped, self.time_high, self.time_high_copied) = saved
        return result

    def peek(self, addr):
        """Read a register that has no read side effect."""
        addr &= 0xFFFC
        block = {
            BLOCK_ID: BLOCK_ID_VALUE,
            BUCKET_LENGTH: self.bucket_length,
            RECORD_ENABLE: self.record_enable,
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            OVER_LIMIT: self.over_limit,
            TIME_LOW: self.timestamp & MASK_32,
            TIME_HIGH: self.time_high,
            BUCKET_INDEX: self.index,
        }
        if addr in block:
            return block[addr]
        if MONITOR_BASE <= addr < MONITOR_BASE + MONITOR_STRIDE * MONITORS:
            monitor, offset = divmod(addr - MONITOR_BASE, MONITOR_STRIDE)
            if offset == BASE:
                return self.base[monitor]
            if offset == LIMIT:
                return self.limit[monitor]
            if offset == ID_FILTER:
                return self.id_mask[monitor] << 16 | self.id_match[monitor]
            if offset == CLASS_FILTER:
                return (self.qos_mask[monitor] << 16
                        | self.write_en[monitor] << 1 | self.read_en[monitor])
            if offset == BYTE_LIMIT:
                return self.byte_limit[monitor]
            if offset == REQUEST_LIMIT:
                return self.request_limit[monitor]
            if offset == SLIDING_BYTES:
                return self.sliding_bytes[monitor]
            return self.sliding_requests[monitor]
        if RECORD_STATUS <= addr < RECORD_STATUS + 4 * MONITORS:
            monitor = (addr - RECORD_STATUS) >> 2
            return self.pointer[monitor] << 8 | self.count[monitor]
        return 0

    def write(self, addr, data, strobe=0xF):
        addr &= 0xFFFC
        lanes = strobe_mask(strobe)

        def merge(old, fields):
            return (old & ~lanes | data & lanes) & fields

        if addr == BUCKET_LENGTH:
            value = merge(self.bucket_length, 0xFFFF)
            self.bucket_length = max(value, BUCKET_LENGTH_MIN)
        elif addr == RECORD_ENABLE:
            self.record_enable = merge(self.record_enable, 0xFFFF)
        elif addr == IRQ_STATUS:
            self.irq_status &= ~(data & lanes) & 0xFFFF
        elif addr == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 0xFFFF)
        elif MONITOR_BASE <= addr < MONITOR_BASE + MONITOR_STRIDE * MONITORS:
            monitor, offset = divmod(addr - MONITOR_BASE, MONITOR_STRIDE)
            if offset == BASE:
                self.base[monitor] = merge(self.base[monitor], 0xFFFFFFF)
            elif offset == LIMIT:
                self.limit[monitor] = merge(self.limit[monitor], 0xFFFFFFF)
            elif offset == ID_FILTER:
                value = merge(self.peek(addr), 0x0FFF_0FFF)
                self.id_match[monitor] = value & 0xFFF
                self.id_mask[monitor] = value >> 16
            elif offset == CLASS_FILTER:
                value = merge(self.peek(addr), 0xFFFF_0003)
                self.read_en[monitor] = value & 1
                self.write_en[monitor] = value >> 1 & 1
                self.qos_mask[monitor] = value >> 16
            elif offset == BYTE_LIMIT:
                self.byte_limit[monitor] = merge(
                    self.byte_limit[monitor], MASK_32)
            elif offset == REQUEST_LIMIT:
                self.request_limit[monitor] = merge(
                    self.request_limit[monitor], MASK_24)
        return OKAY

    # Case generation support

    def known_mask(self, addr):
        """Return the read bits that the model predicts.

        Timestamps come from the system counter, which the model does not
        follow, so they are left out of every comparison.
        """
        addr &= 0xFFFC
        if addr == TIME_LOW:
            return 0
        if addr == TIME_HIGH:
            return 0 if self.time_high_copied else MASK_32
        if RECORD_BASE <= addr < RECORD_BASE + 16 * MONITORS * RECORD_SLOTS:
            number = (addr - RECORD_BASE) >> 4
            word = addr >> 2 & 3
            if word == 0:
                return 0 if self.record_written[number] else MASK_32
            if word == 1 and self.latch_valid and self.latch_number == number:
                return 0 if self.latch_stamped else MASK_32
        return MASK_32

    def volatile_key(self, addr):
        """Name the core state that a read of addr depends on."""
        addr &= 0xFFFC
        keys = {OVER_LIMIT: ("ovl",), IRQ_STATUS: ("irq",),
                BUCKET_INDEX: ("index",)}
        if addr in keys:
            return keys[addr]
        if MONITOR_BASE <= addr < MONITOR_BASE + MONITOR_STRIDE * MONITORS:
            monitor, offset = divmod(addr - MONITOR_BASE, MONITOR_STRIDE)
            if offset == SLIDING_BYTES:
                return ("sliding_bytes", monitor)
            if offset == SLIDING_REQUESTS:
                return ("sliding_requests", monitor)
        if RECORD_STATUS <= addr < RECORD_STATUS + 4 * MONITORS:
            return ("record_status", (addr - RECORD_STATUS) >> 2)
        if RECORD_BASE <= addr < RECORD_BASE + 16 * MONITORS * RECORD_SLOTS:
            if addr >> 2 & 3 == 0:
                return ("record", (addr - RECORD_BASE) >> 4)
        return None


def register_addresses():
    """Every decoded register address, in address order."""
    addresses = [BLOCK_ID, BUCKET_LENGTH, RECORD_ENABLE, IRQ_STATUS,
                 IRQ_ENABLE, OVER_LIMIT, TIME_LOW, TIME_HIGH, BUCKET_INDEX]
    for monitor in range(MONITORS):
        for offset in range(0, MONITOR_STRIDE, 4):
            addresses.append(monitor_address(monitor, offset))
    for monitor in range(MONITORS):
        addresses.append(record_status_address(monitor))
    for number in range(MONITORS * RECORD_SLOTS):
        for word in range(4):
            addresses.append(RECORD_BASE + 16 * number + 4 * word)
    return addresses


def reads_after_reset(model, kind):
    """Return {addr: (data, resp)} for a first read of every register
    after a reset of the given kind ("core", "axi" or "sys")."""
    after = model.clone()
    after.reset(kind)
    return {addr: after.first_read(addr) for addr in register_addresses()}
