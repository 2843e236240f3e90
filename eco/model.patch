diff --git a/model/bwm_model.py b/model/bwm_model.py
index c574c9b..e47fc1a 100644
--- a/model/bwm_model.py
+++ b/model/bwm_model.py
@@ -28,6 +28,8 @@ OVER_LIMIT = 0x0014
 TIME_LOW = 0x0018
 TIME_HIGH = 0x001C
 BUCKET_INDEX = 0x0020
+OVER_LIMIT_STATUS = 0x0024
+OVER_LIMIT_IRQ_ENABLE = 0x0028
 
 # Monitor register offsets
 BASE = 0x00
@@ -44,7 +46,7 @@ MONITOR_STRIDE = 0x20
 RECORD_STATUS = 0x0400
 RECORD_BASE = 0x1000
 
-BLOCK_ID_VALUE = 0x4257_0100 | MONITORS
+BLOCK_ID_VALUE = 0x4257_1100 | MONITORS
 BUCKET_LENGTH_RESET = 64
 BUCKET_LENGTH_MIN = 64
 
@@ -115,6 +117,8 @@ class Bwm:
         self.record_enable = 0
         self.irq_status = 0
         self.irq_enable = 0
+        self.over_limit_status = 0
+        self.over_limit_enable = 0
         self.base = [0] * MONITORS
         self.limit = [0] * MONITORS
         self.id_match = [0] * MONITORS
@@ -183,7 +187,8 @@ class Bwm:
 
     @property
     def irq(self):
-        return int(self.irq_status & self.irq_enable != 0)
+        return int(self.irq_status & self.irq_enable != 0
+                   or self.over_limit_status & self.over_limit_enable != 0)
 
     # Change log
 
@@ -212,6 +217,12 @@ class Bwm:
         self.edge += 1
         edge = self.edge
 
+        # Catch the over-limit bits held before this edge
+        status = self.over_limit_status | self.over_limit
+        if status != self.over_limit_status:
+            self.over_limit_status = status
+            self._log(("ovl_status",))
+
         # Register the comparison of the sums held before this edge
         new_over_limit = self.compare
         new_compare = 0
@@ -413,6 +424,8 @@ class Bwm:
             TIME_LOW: self.timestamp & MASK_32,
             TIME_HIGH: self.time_high,
             BUCKET_INDEX: self.index,
+            OVER_LIMIT_STATUS: self.over_limit_status,
+            OVER_LIMIT_IRQ_ENABLE: self.over_limit_enable,
         }
         if addr in block:
             return block[addr]
@@ -455,6 +468,13 @@ class Bwm:
             self.irq_status &= ~(data & lanes) & 0xFFFF
         elif addr == IRQ_ENABLE:
             self.irq_enable = merge(self.irq_enable, 0xFFFF)
+        elif addr == OVER_LIMIT_STATUS:
+            # Set a bit that is still over its limit again at the clear's
+            # own edge, where the set wins
+            self.over_limit_status = (self.over_limit_status & ~(data & lanes)
+                                      | self.over_limit) & 0xFFFF
+        elif addr == OVER_LIMIT_IRQ_ENABLE:
+            self.over_limit_enable = merge(self.over_limit_enable, 0xFFFF)
         elif MONITOR_BASE <= addr < MONITOR_BASE + MONITOR_STRIDE * MONITORS:
             monitor, offset = divmod(addr - MONITOR_BASE, MONITOR_STRIDE)
             if offset == BASE:
@@ -504,7 +524,7 @@ class Bwm:
         """Name the core state that a read of addr depends on."""
         addr &= 0xFFFC
         keys = {OVER_LIMIT: ("ovl",), IRQ_STATUS: ("irq",),
-                BUCKET_INDEX: ("index",)}
+                BUCKET_INDEX: ("index",), OVER_LIMIT_STATUS: ("ovl_status",)}
         if addr in keys:
             return keys[addr]
         if MONITOR_BASE <= addr < MONITOR_BASE + MONITOR_STRIDE * MONITORS:
@@ -524,7 +544,8 @@ class Bwm:
 def register_addresses():
     """Every decoded register address, in address order."""
     addresses = [BLOCK_ID, BUCKET_LENGTH, RECORD_ENABLE, IRQ_STATUS,
-                 IRQ_ENABLE, OVER_LIMIT, TIME_LOW, TIME_HIGH, BUCKET_INDEX]
+                 IRQ_ENABLE, OVER_LIMIT, TIME_LOW, TIME_HIGH, BUCKET_INDEX,
+                 OVER_LIMIT_STATUS, OVER_LIMIT_IRQ_ENABLE]
     for monitor in range(MONITORS):
         for offset in range(0, MONITOR_STRIDE, 4):
             addresses.append(monitor_address(monitor, offset))
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 2fa102f..edc06a5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,12 +9,12 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from bwm_model import (  # noqa: E402
-    BASE, BLOCK_ID, BUCKET_INDEX, BUCKET_LENGTH, BUCKETS, Bwm, BYTE_LIMIT,
-    CLASS_FILTER, ID_FILTER, IRQ_ENABLE, IRQ_STATUS, LIMIT, MASK_24, MASK_32,
-    MONITORS, OVER_LIMIT, RECORD_ENABLE, REQUEST_LIMIT,
-    SLIDING_BYTES, SLIDING_REQUESTS, SLOTS, SLVERR, TAPS, TIME_HIGH,
-    TIME_LOW, Record, drain_slot, monitor_address, record_address,
-    record_status_address)
+    BASE, BLOCK_ID, BUCKET_INDEX, BUCKET_LENGTH, BUCKET_LENGTH_MIN, BUCKETS,
+    Bwm, BYTE_LIMIT, CLASS_FILTER, ID_FILTER, IRQ_ENABLE, IRQ_STATUS, LIMIT,
+    MASK_24, MASK_32, MONITORS, OVER_LIMIT, OVER_LIMIT_IRQ_ENABLE,
+    OVER_LIMIT_STATUS, RECORD_ENABLE, RECORD_SLOTS, REQUEST_LIMIT,
+    SLIDING_BYTES, SLIDING_REQUESTS, SLOTS, SLVERR, TAPS, TIME_HIGH, TIME_LOW,
+    Record, drain_slot, monitor_address, record_address, record_status_address)
 
 CYCLES_PER_COMMAND = 40
 SETTLE = 4
@@ -48,9 +48,10 @@ def changed(changes, key, low, high):
 
 
 class Case:
-    def __init__(self, name, seed, limits=None):
+    def __init__(self, name, seed, limits=None, draft=False):
         self.name = name
         self.seed = seed
+        self.draft = draft
         self.rng = random.Random(seed)
         self.limits = limits or {}
         self.model = Bwm()
@@ -129,7 +130,8 @@ class Case:
         high = self._open()
         resp = self.model.write(addr, data, strobe)
         guard = {BUCKET_LENGTH: ("index",), RECORD_ENABLE: ("wrap",),
-                 IRQ_STATUS: ("writer",)}.get(addr & 0xFFFC)
+                 IRQ_STATUS: ("writer",),
+                 OVER_LIMIT_STATUS: ("ovl",)}.get(addr & 0xFFFC)
         text = f"WR {addr:04X} {data:08X} {strobe:X} {resp:X}"
         if guard:
             self.checks.append((guard, self.segment, high + WRITE_MARGIN,
@@ -581,6 +583,30 @@ def case_drain_slots(case):
         read_record(case, monitor, 0)
 
 
+def drain_count(first, last, place):
+    """Count the drains of the monitors at place in their banks over the
+    edges after first up to and including last."""
+    return sum(1 for edge in range(first + 1, last + 1)
+               if edge % SLOTS // TAPS == place)
+
+
+def write_odd_window(case, place):
+    """Write a bucket length that closes the next window after an odd
+    number of drains at place, and return the edge of that wrap."""
+    earliest = 0
+    for _ in range(BUCKETS):
+        case.at_quiet([("index",)], earliest)
+        model = case.model
+        last_wrap = model.changes[("wrap",)][-1]
+        for length in range(BUCKET_LENGTH_MIN, 2 * BUCKET_LENGTH_MIN):
+            wrap = model.next_tick + (BUCKETS - 1 - model.index) * length
+            if drain_count(last_wrap, wrap, place) % 2:
+                case.write(BUCKET_LENGTH, length)
+                return wrap
+        earliest = model.next_tick + 1
+    raise GenerationError(f"{case.name}: no odd window for place {place}")
+
+
 def case_tick_edge(case):
     rng = case.rng
     case.comment("Records in every cycle from 20 before to 20 after a tick")
@@ -637,6 +663,20 @@ def case_tick_edge(case):
         read_record(case, monitor, 0)
         read_record(case, monitor, 1)
 
+    # Close one window after an odd number of drains for the first
+    # monitor of each bank, and the next one for the second
+    for place in range(2):
+        case.comment(f"A window of odd length for bank place {place}")
+        wrap = write_odd_window(case, place)
+        case.at(wrap - 21)
+        case.traffic_until(wrap + 20, full_traffic(rng))
+        if case.model.changes[("wrap",)][-1] != wrap:
+            raise GenerationError(f"{case.name}: no wrap at edge {wrap}")
+        case.at(wrap + 24 + MONITORS + 8)
+        for monitor in range(MONITORS):
+            slot = (case.model.pointer[monitor] - 1) % RECORD_SLOTS
+            read_record(case, monitor, slot)
+
 
 def case_window_wrap(case):
     rng = case.rng
@@ -670,6 +710,25 @@ def case_window_wrap(case):
         for slot in range(3):
             read_record(case, monitor, slot)
 
+    case.comment("Sliding sums once the first two windows expired")
+    read_sums_one_by_one(case, range(MONITORS))
+
+    # Bucket lengths off the drain rotation move each bucket's first drain
+    # to other slots, and nothing may be left once every bucket expired
+    for monitor in range(MONITORS):
+        case.program(monitor, {BASE: 0, ID_FILTER: 0, **MATCH_ALL})
+    for length in (65, 73):
+        case.comment(f"One busy cycle in each {length}-cycle bucket of two "
+                     "windows, then expiry")
+        case.at_quiet([("index",)])
+        case.write(BUCKET_LENGTH, length)
+        start = case.model.next_tick + length // 2
+        for bucket in range(2 * BUCKETS):
+            case.at(start + bucket * length)
+            case.traffic([[random_record(rng) for _ in range(TAPS)]])
+        case.at(start + 3 * BUCKETS * length + length)
+        read_sums(case, range(MONITORS))
+
 
 def case_idle_tap(case):
     rng = case.rng
@@ -714,6 +773,29 @@ def case_idle_tap(case):
     read_sums(case, [0, 8, 15])
     case.read(OVER_LIMIT)
 
+    case.comment("Records one ID bit away from the match on every tap")
+    match = 0x5A3
+    for monitor in range(MONITORS):
+        case.write(monitor_address(monitor, ID_FILTER), pack_id(match, 0xFFF))
+        case.write(monitor_address(monitor, CLASS_FILTER),
+                   pack_class(0xFFFF, 1, 1))
+
+    # Send each single-bit miss from all taps at once, between two hits
+    idents = [match] + [match ^ 1 << bit for bit in range(12)] + [match]
+    plan = {}
+    start = case.ready + 20
+    for number, ident in enumerate(idents):
+        plan[start + number] = [
+            Record(write=rng.getrandbits(1), qos=rng.getrandbits(4),
+                   id=ident, bytes=rng.randrange(1, 256),
+                   addr=rng.getrandbits(12))
+            for _ in range(TAPS)]
+    case.at(start - 10)
+    case.traffic_until(max(plan) + 40, plan.get)
+
+    case.comment("Only the two hits of each tap count")
+    read_sums(case, range(MONITORS))
+
 
 def case_bank_forward(case):
     rng = case.rng
@@ -820,12 +902,25 @@ def case_limits(case):
     case.read(OVER_LIMIT)
     read_sums(case, [0, 2, 4, 5])
 
+    case.comment("Status of every bit that went over, cleared while still over")
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_IRQ_ENABLE, 0x0000_00C3, 0x1)
+    case.write(OVER_LIMIT_IRQ_ENABLE, 0xFFFF_A5FF, 0x6)
+    case.read(OVER_LIMIT_IRQ_ENABLE)
+    case.write(OVER_LIMIT_STATUS, 0xFFFF_FFFF, 0x2)
+    case.write(OVER_LIMIT_STATUS, 0xFFFF_FFFF)
+    case.read(OVER_LIMIT_STATUS)
+    held = case.model.over_limit
+
     case.comment("Clear and set by writing the limits")
     case.write(monitor_address(8, BYTE_LIMIT), MASK_32)
     case.write(monitor_address(8, REQUEST_LIMIT), MASK_24)
     case.write(monitor_address(6, BYTE_LIMIT), 0)
     case.at(case.ready)
     case.read(OVER_LIMIT)
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_STATUS, 0x0000_0140)
+    case.read(OVER_LIMIT_STATUS)
 
     case.comment("Expiry of the three buckets")
     expiry = bucket * length - 1 + BUCKETS * length - length
@@ -834,6 +929,32 @@ def case_limits(case):
     case.read(OVER_LIMIT)
     read_sums(case, [0, 2])
 
+    case.comment("Status kept after every bit dropped, cleared byte by byte")
+    model = case.model
+    gone = model.over_limit_status & ~model.over_limit
+    check_meets(case, held, gone)
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_STATUS, gone & 0xFF0F | 0xFFFF_0000, 0xD)
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_STATUS, 0x0000_0000)
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_STATUS, 0x0000_FFFF, 0x2)
+    case.read(OVER_LIMIT_STATUS)
+    case.write(OVER_LIMIT_STATUS, 0xFFFF_FFFF)
+    case.read(OVER_LIMIT_STATUS)
+    case.read(OVER_LIMIT_IRQ_ENABLE)
+
+
+def check_meets(case, held, gone):
+    """Make sure the clears meet bits still over and bits gone in both
+    byte lanes."""
+    if case.draft:
+        return
+    if not held or not gone & 0x000F or not gone & 0xFF00:
+        raise GenerationError(
+            f"{case.name}: clears meet no case: held {held:04X}, "
+            f"gone {gone:04X}")
+
 
 def choose_limits_limits(case, rng):
     final = case.trace[-1]
@@ -869,13 +990,24 @@ def limits_placeholders():
                                             (REQUEST_LIMIT, MASK_24))]}
 
 
+def sweep_lanes(case, addr):
+    """Write ones and zeros through alternate byte lanes, so that every
+    field bit is written and held both ways."""
+    for data, strobe in ((0xFFFF_FFFF, 0xF), (0x0000_0000, 0x5),
+                         (0xFFFF_FFFF, 0xA), (0x0000_0000, 0xA),
+                         (0xFFFF_FFFF, 0x5), (0x0000_0000, 0xA)):
+        case.write(addr, data, strobe)
+        case.read(addr)
+
+
 def case_registers(case):
     case.comment("Reset values")
     case.read(BUCKET_INDEX)
     case.read(TIME_HIGH)
     case.read(0x1008)
     for addr in (BLOCK_ID, BUCKET_LENGTH, RECORD_ENABLE, IRQ_STATUS,
-                 IRQ_ENABLE, OVER_LIMIT, TIME_LOW, TIME_HIGH):
+                 IRQ_ENABLE, OVER_LIMIT, TIME_LOW, TIME_HIGH,
+                 OVER_LIMIT_STATUS, OVER_LIMIT_IRQ_ENABLE):
         case.read(addr)
     case.read(0x0003)
     for monitor in range(MONITORS):
@@ -946,11 +1078,7 @@ def case_registers(case):
             choice = patterns[(monitor + offset // 4) % len(patterns)]
             case.write(addr, *choice)
             case.read(addr)
-            if monitor % 4 == 0:
-                case.write(addr, 0xFFFF_FFFF, 0x3)
-                case.read(addr)
-                case.write(addr, 0x0000_0000, 0x8)
-                case.read(addr)
+            sweep_lanes(case, addr)
         case.write(monitor_address(monitor, SLIDING_BYTES), 0x1234_5678)
         case.read(monitor_address(monitor, SLIDING_BYTES))
 
@@ -963,13 +1091,14 @@ def case_registers(case):
                          (0xFFFF_FFFF, 0x3)):
         case.write(BUCKET_LENGTH, data, strobe)
         case.read(BUCKET_LENGTH)
-    for addr in (RECORD_ENABLE, IRQ_ENABLE):
+    for addr in (RECORD_ENABLE, IRQ_ENABLE, OVER_LIMIT_IRQ_ENABLE):
         for data, strobe in ((0xFFFF_FFFF, 0xF), (0x0000_5A5A, 0x1),
                              (0x0000_0000, 0x2), (0xFFFF_FFFF, 0x4),
                              (0x0000_0000, 0xF)):
             case.write(addr, data, strobe)
             case.read(addr)
-    for addr in (BLOCK_ID, OVER_LIMIT, BUCKET_INDEX, TIME_HIGH):
+    for addr in (BLOCK_ID, OVER_LIMIT, BUCKET_INDEX, TIME_HIGH,
+                 OVER_LIMIT_STATUS):
         case.write(addr, 0xFFFF_FFFF)
         case.read(addr)
     case.write(record_status_address(3), 0xFFFF_FFFF)
@@ -977,7 +1106,7 @@ def case_registers(case):
     case.read(record_status_address(0))
 
     case.comment("Unmapped addresses")
-    for addr in (0x0024, 0x0028, 0x00FC, 0x0300, 0x03FC, 0x0440, 0x0800,
+    for addr in (0x002C, 0x0030, 0x00FC, 0x0300, 0x03FC, 0x0440, 0x0800,
                  0x0FFC, 0x2000, 0x8000, 0xFFFC):
         case.write(addr, 0xFFFF_FFFF)
         case.read(addr)
@@ -1006,7 +1135,7 @@ def build(name):
         return case, case.finish()
 
     # Trace the sums once with neutral limits, then pick the real ones
-    draft = Case(name, seed, placeholders())
+    draft = Case(name, seed, placeholders(), draft=True)
     body(draft)
     draft.finish()
     limits = choose(draft, random.Random(seed + 2))
diff --git a/model/tests/test_over_limit_status.py b/model/tests/test_over_limit_status.py
new file mode 100644
index 0000000..0006840
--- /dev/null
+++ b/model/tests/test_over_limit_status.py
@@ -0,0 +1,137 @@
+"""Over-limit status, its enable and the interrupt level."""
+
+from bwm_model import (BYTE_LIMIT, IRQ_ENABLE, IRQ_STATUS, MONITORS,
+                       OVER_LIMIT_IRQ_ENABLE, OVER_LIMIT_STATUS,
+                       RECORD_ENABLE, REQUEST_LIMIT, Bwm, monitor_address)
+from helpers import edge_of_change, fresh, send
+
+
+def over_model(monitor=3, tap=2, edge=100):
+    """Return a model whose over-limit bit of monitor has just risen."""
+    model = fresh(monitor)
+    model.write(monitor_address(monitor, BYTE_LIMIT), 0)
+    send(model, edge, tap, size=9)
+    rise = edge_of_change(model, lambda: model.over_limit >> monitor & 1)
+    return model, rise
+
+
+def test_bit_sets_one_edge_after_the_over_limit_bit():
+    model, rise = over_model()
+    assert model.edge == rise
+    assert model.over_limit_status == 0
+    model.step()
+    assert model.over_limit_status == 0x0008
+
+
+def test_bit_stays_after_the_over_limit_bit_drops():
+    model, _ = over_model()
+    model.step()
+    model.write(monitor_address(3, BYTE_LIMIT), 0xFFFF_FFFF)
+    drop = edge_of_change(model, lambda: model.over_limit)
+    assert model.over_limit == 0
+    model.run_to(drop + 40)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0x0008
+
+
+def test_clear_while_over_leaves_the_bit_set():
+    model, _ = over_model()
+    model.step()
+    model.write(OVER_LIMIT_STATUS, 0xFFFF_FFFF)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0x0008
+    model.step()
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0x0008
+
+
+def test_clear_at_the_rise_leaves_the_bit_set():
+    model, _ = over_model()
+    model.write(OVER_LIMIT_STATUS, 0x0008)
+    assert model.over_limit_status == 0x0008
+
+
+def test_clear_after_the_drop_clears():
+    model, _ = over_model()
+    model.write(monitor_address(3, BYTE_LIMIT), 0xFFFF_FFFF)
+    edge_of_change(model, lambda: model.over_limit)
+    model.write(OVER_LIMIT_STATUS, 0x0008)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0
+    model.idle(40)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0
+
+
+def test_clear_follows_the_byte_strobes():
+    model = Bwm()
+    model.over_limit_status = 0xA5C3
+    model.write(OVER_LIMIT_STATUS, 0x0000_0081, 0b0001)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0xA542
+    model.write(OVER_LIMIT_STATUS, 0xFFFF_FFFF, 0b1100)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0xA542
+    model.write(OVER_LIMIT_STATUS, 0x0000_FF00, 0b0010)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0x0042
+    model.write(OVER_LIMIT_STATUS, 0x0000_0000)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0x0042
+
+
+def test_enable_follows_the_byte_strobes():
+    model = Bwm()
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0xFFFF_FFFF)
+    assert model.read(OVER_LIMIT_IRQ_ENABLE)[0] == 0xFFFF
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0000_0000, 0b0010)
+    assert model.read(OVER_LIMIT_IRQ_ENABLE)[0] == 0x00FF
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x1234_5A00, 0b1101)
+    assert model.read(OVER_LIMIT_IRQ_ENABLE)[0] == 0x0000
+
+
+def test_irq_needs_an_enabled_bit():
+    model, _ = over_model(monitor=6)
+    model.step()
+    assert model.irq == 0
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0xFFBF)
+    assert model.irq == 0
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0040)
+    assert model.irq == 1
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0000)
+    assert model.irq == 0
+
+
+def test_irq_holds_while_either_source_holds():
+    model = Bwm()
+    model.irq_status = 0x0002
+    model.over_limit_status = 0x0100
+    model.write(IRQ_ENABLE, 0x0002)
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0100)
+    assert model.irq == 1
+    model.write(IRQ_STATUS, 0x0002)
+    assert model.irq == 1
+    model.irq_status = 0x0002
+    model.write(OVER_LIMIT_STATUS, 0x0100)
+    assert model.irq == 1
+    model.write(IRQ_ENABLE, 0)
+    assert model.irq == 0
+
+
+def test_every_monitor_sets_its_own_bit():
+    model = fresh(*range(MONITORS))
+    for monitor in range(MONITORS):
+        limit = BYTE_LIMIT if monitor % 2 else REQUEST_LIMIT
+        model.write(monitor_address(monitor, limit), 0)
+    model.write(RECORD_ENABLE, 0)
+    send(model, 100, 0, size=1)
+    model.run_to(140)
+    assert model.over_limit == 0xFFFF
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0xFFFF
+
+
+def test_core_reset_clears_both_registers():
+    model, _ = over_model()
+    model.step()
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0008)
+    for kind in ("axi", "sys"):
+        model.reset(kind)
+        assert model.read(OVER_LIMIT_STATUS)[0] == 0x0008
+        assert model.read(OVER_LIMIT_IRQ_ENABLE)[0] == 0x0008
+        assert model.irq == 1
+    model.reset("core")
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0
+    assert model.read(OVER_LIMIT_IRQ_ENABLE)[0] == 0
+    model.idle(200)
+    assert model.read(OVER_LIMIT_STATUS)[0] == 0
diff --git a/model/tests/test_registers.py b/model/tests/test_registers.py
index fabdc67..1644287 100644
--- a/model/tests/test_registers.py
+++ b/model/tests/test_registers.py
@@ -5,6 +5,7 @@ import pytest
 from bwm_model import (BASE, BLOCK_ID, BUCKET_INDEX, BUCKET_LENGTH,
                        BYTE_LIMIT, CLASS_FILTER, ID_FILTER, IRQ_ENABLE,
                        IRQ_STATUS, LIMIT, MONITORS, OKAY, OVER_LIMIT,
+                       OVER_LIMIT_IRQ_ENABLE, OVER_LIMIT_STATUS,
                        RECORD_ENABLE, REQUEST_LIMIT, SLIDING_BYTES,
                        SLIDING_REQUESTS, SLVERR, TIME_HIGH, TIME_LOW, Bwm,
                        monitor_address, reads_after_reset, record_address,
@@ -12,9 +13,10 @@ from bwm_model import (BASE, BLOCK_ID, BUCKET_INDEX, BUCKET_LENGTH,
 from helpers import fresh, send
 
 RESET_VALUES = {
-    BLOCK_ID: 0x4257_0110, BUCKET_LENGTH: 64, RECORD_ENABLE: 0,
+    BLOCK_ID: 0x4257_1110, BUCKET_LENGTH: 64, RECORD_ENABLE: 0,
     IRQ_STATUS: 0, IRQ_ENABLE: 0, OVER_LIMIT: 0, TIME_LOW: 0,
-    TIME_HIGH: 0, BUCKET_INDEX: 0,
+    TIME_HIGH: 0, BUCKET_INDEX: 0, OVER_LIMIT_STATUS: 0,
+    OVER_LIMIT_IRQ_ENABLE: 0,
 }
 MONITOR_RESET = {BASE: 0, LIMIT: 0, ID_FILTER: 0, CLASS_FILTER: 0,
                  BYTE_LIMIT: 0xFFFF_FFFF, REQUEST_LIMIT: 0x00FF_FFFF,
@@ -26,6 +28,7 @@ def busy_model():
     model = fresh(0, 5)
     model.write(RECORD_ENABLE, 0x0021)
     model.write(IRQ_ENABLE, 0x0001)
+    model.write(OVER_LIMIT_IRQ_ENABLE, 0x0030)
     model.write(monitor_address(5, BYTE_LIMIT), 3)
     model.timestamp = 0x0000_0007_0000_0009
     send(model, 2000, 1, size=50)
@@ -110,14 +113,14 @@ def test_read_only_and_unmapped_addresses():
         before = model.read(addr)
         assert model.write(addr, 0xFFFF_FFFF) == OKAY
         assert model.read(addr) == before
-    for addr in (0x0024, 0x00FC, 0x0300, 0x0440, 0x0FFC, 0x2000, 0xFFFC):
+    for addr in (0x002C, 0x00FC, 0x0300, 0x0440, 0x0FFC, 0x2000, 0xFFFC):
         assert model.write(addr, 0xFFFF_FFFF) == OKAY
         assert model.read(addr) == (0, OKAY)
 
 
 def test_address_bits_1_0_ignored():
     model = Bwm()
-    assert model.read(0x0003) == (0x4257_0110, OKAY)
+    assert model.read(0x0003) == (0x4257_1110, OKAY)
     model.write(0x0006, 0x100)
     assert model.read(BUCKET_LENGTH)[0] == 0x100
 
