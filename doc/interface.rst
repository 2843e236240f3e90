Loiblpass-BWM interface
=======================

This page gives what you see at the ports and registers of ``bwm``. It is
complete enough to verify the block from. Where two requests can meet on one
address or resource, it states the outcome, or says that the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Use
   * - ``clk_core_i``
     - 1
     - in
     -
     - west
     - core clock, 943.4 ps
   * - ``clk_axi_i``
     - 1
     - in
     -
     - west
     - AXI4-Lite clock, core clock divided by two outside
   * - ``clk_sys_i``
     - 1
     - in
     -
     - west
     - system counter clock, 10 ns, asynchronous
   * - ``reset_core_n_i``, ``reset_axi_n_i``, ``reset_sys_n_i``
     - 1 each
     - in
     - asynchronous
     - west
     - active-low resets, one per clock
   * - ``tap_valid_i``, ``tap_write_i``
     - 8 each
     - in
     - ``clk_core``
     - south
     - record valid, direction (1 = write)
   * - ``tap_addr_i``
     - 320
     - in
     - ``clk_core``
     - south
     - tap t at bits 40t+39..40t; bits 11..0 of each tap are not read
   * - ``tap_id_i``, ``tap_qos_i``, ``tap_bytes_i``
     - 96, 32, 64
     - in
     - ``clk_core``
     - south
     - tap t at bits 12t+11..12t, 4t+3..4t, 8t+7..8t
   * - ``over_limit_o``
     - 16
     - out
     - ``clk_core``
     - south
     - one registered bit per monitor
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 114
     - in/out
     - ``clk_axi``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, no PROT
   * - ``irq_o``
     - 1
     - out
     - ``clk_axi``
     - north
     - level interrupt
   * - ``sys_count_gray_i``
     - 64
     - in
     - ``clk_sys``
     - north
     - Gray-coded system count
   * - ``scan_en_i``
     - 1
     - in
     - shift
     - east
     - scan enable, also the test enable of every clock gate
   * - ``scan_in_i``, ``scan_out_o``
     - 16 each
     - in/out
     - shift
     - east
     - chain k from ``scan_in_i[k]`` to ``scan_out_o[k]``

The AXI4-Lite signals are ``s_axi_awaddr_i[15:0]``, ``s_axi_awvalid_i``,
``s_axi_awready_o``, ``s_axi_wdata_i[31:0]``, ``s_axi_wstrb_i[3:0]``,
``s_axi_wvalid_i``, ``s_axi_wready_o``, ``s_axi_bresp_o[1:0]``,
``s_axi_bvalid_o``, ``s_axi_bready_i``, ``s_axi_araddr_i[15:0]``,
``s_axi_arvalid_i``, ``s_axi_arready_o``, ``s_axi_rdata_o[31:0]``,
``s_axi_rresp_o[1:0]``, ``s_axi_rvalid_o`` and ``s_axi_rready_i``.

Before scan insertion, ``scan_out_o`` is driven low and ``scan_in_i`` is not
read.

Clocks and cycle numbers
------------------------

``clk_axi_i`` is the core clock divided by two outside the block. Its rising
edges coincide with every second rising edge of ``clk_core_i``. The two clock
pins may arrive at most 20 ps apart, in either order. The top level must
check this figure, and the block's constraints add it to the uncertainty of
every path between the two clocks.

A core cycle is numbered by the rising edge of ``clk_core_i`` that ends it.
"Edge n" is that edge, and "a value at edge n" is what a register holds after
it. Edge 0 is the first edge at which the core logic leaves reset (see
Resets).

Snoop taps
----------

Each tap delivers at most one record per core cycle. There is no
backpressure. A record is taken at edge n when ``tap_valid_i[t]`` is 1 before
that edge and n is at least 0. A record offered before edge 0 is dropped.
Address bits 11..0 are never read, because the filters work at 4 KiB
granularity.

Monitors and filters
--------------------

The block holds 16 monitors (``g_MONITORS`` = 16). Monitor m counts a record
of tap t when all of these hold:

* ``BASE[m] <= addr[39:12] <= LIMIT[m]`` (unsigned, both inclusive),
* ``(id & ID_MASK[m]) == (ID_MATCH[m] & ID_MASK[m])``,
* bit ``qos`` of ``QOS_MASK[m]`` is 1,
* ``READ_EN[m]`` is 1 for a read (``write`` = 0), or ``WRITE_EN[m]`` for a
  write.

Every tap is compared with every monitor, so one record can count in several
monitors. A counted record adds its byte count (0 to 255) to the monitor's
bytes and 1 to its requests.

After a core reset every filter register is 0, so no monitor counts anything
until it is programmed.

Counting pipeline
-----------------

For a record taken at edge n:

1. The match of tap t against monitor m is registered at edge n+1.
2. The increment enters pre-counter (t, m) at edge n+2.
3. The pre-counter is drained at edge d, the first edge from n+3 on at which
   its slot comes up. So d lies between n+3 and n+18.

Bank b holds monitors 2b and 2b+1. Its 16 pre-counters have the slot numbers
j = 8k + t, where k = m mod 2 is the monitor's place in the bank and t is the
tap. At edge e (e >= 0) the pre-counter of slot e mod 16 is drained in every
bank. Draining hands the count to the bank and loads the increment that
arrives at the same edge, so no record is lost. Every drain performs a bank
update, also with a zero count.

A drain at edge d is counted in the bucket that is current just before edge
d. Its bank update is applied to the monitor's window sums at edge d+2 (the
update edge).

Buckets and ticks
-----------------

``BUCKET_LENGTH`` (L) is the bucket length in core cycles, 64 to 65,535. The
bucket index runs from 0 to 31 and then wraps to 0. The index is 0 at edge 0.
The first tick is at edge L-1, and then every L edges. At a tick the index
advances by one for all monitors together.

The tick counter reloads at every tick from the value that
``BUCKET_LENGTH`` holds just before the tick edge. A write therefore sets the
length of the bucket that starts at the next tick, and the running bucket
keeps its old length. The first bucket after a core reset has the reset
length.

Window sums and over-limit bits
-------------------------------

Each monitor keeps a sliding sum (bytes, 32 bits, and requests, 24 bits) of
the last 32 buckets of its ring, and a fixed-window sum (bytes, 40 bits, and
requests, 24 bits) of the buckets since the ring last wrapped to bucket 0.

The first bank update of a monitor after a tick reads the bucket's old
contents, which are 32 buckets old, or zero if the word was never written
since the core reset. It subtracts them from the sliding sum and writes the
increment alone. All other updates add the increment to the bucket and to
both sums. The sliding sum therefore drops an expired bucket at the
monitor's first drain after the tick, which is up to 16 cycles late.

``over_limit_o[m]`` is 1 while the sliding byte sum is greater than
``BYTE_LIMIT[m]`` or the sliding request sum is greater than
``REQUEST_LIMIT[m]``. A sum changed at update edge u is seen at the pin from
edge u+2 on, and a limit changed at a write's core edge c from edge c+2 on.
The limits reset to all ones, so every bit is 0 after a core reset.

Over-limit interrupt
--------------------

Release 1.1 adds an interrupt for the over-limit bits, so that software
need not poll ``OVER_LIMIT``. Release 1.0 has neither register below, and
reads 0 at their addresses.

Each register transfer is carried out at one core edge, its core edge. It
is the ``clk_core`` edge that ends the transfer's AXI4-Lite handshake or a
later one, and it comes before the response. A write changes a register at
its core edge. A read returns the value that the register holds just before
its core edge.

Up to release 2.1, bit m of ``OVER_LIMIT_STATUS`` is set at every core edge
before which ``over_limit_o[m]`` is 1. If ``over_limit_o[m]`` becomes 1 at edge k, the
bit is 1 at edge k+1, and it stays 1 until software clears it, even after
``over_limit_o[m]`` has returned to 0. A write of 1 to bit m clears it at the
write's core edge, unless ``over_limit_o[m]`` is still 1 before that edge, in
which case the bit stays set. Writing 0 leaves a bit as it is. Byte strobes
select the bits that a write clears, as for every register.

The metal-only change of release 2.2 (``BLOCK_ID`` ``MINOR`` 2) sets each bit
once for each crossing of the limit, so that a driver gets one interrupt for
each crossing and can clear the bit while the monitor stays over its limit:

* Bit m is set at core edge k+1 when ``over_limit_o[m]`` goes from 0 to 1 at
  edge k, and at no other edge.
* A write of 1 to bit m clears it at the write's core edge, whatever
  ``over_limit_o[m]`` is. If the bit is set at that same edge, it stays set.
* A core reset clears the bit. The reset holds ``over_limit_o[m]`` at 0 from
  its first core edge on and lasts at least two core edges. If the monitor is
  still over its limit after the reset, ``over_limit_o[m]`` rises again and
  sets the bit as above.

Every other register, port and cycle is as in release 2.1, and so is the
interrupt latency given below.

Release 2.3 behaves as the metal-only change of release 2.2 at every port
and register and in every cycle. It gates the memory clocks by their
accesses, which is seen only in power (specification, section Memory clock
gating). Its ``BLOCK_ID`` reads 0x4257_2110, because ``BLOCK_ID`` names the
programming model, which release 2.3 does not change, so software and the
2.2 testbench take the two releases alike.

Release 2.4 is the same netlist as release 2.3 in the base outline, with
the pins of release 2.0. Both layouts of this function, 2.3 narrow and 2.4
base, read ``BLOCK_ID`` 0x4257_2110 and behave alike at every port, so
software can't tell the two outlines apart and doesn't need to.

The interrupt level is the OR of every bit of ``IRQ_STATUS`` AND
``IRQ_ENABLE`` and of ``OVER_LIMIT_STATUS`` AND ``OVER_LIMIT_IRQ_ENABLE``,
taken from the values at a core edge e. ``irq_o`` takes the level at the
first ``clk_axi`` edge after edge e, which is core edge e+1 or e+2. Both
sources therefore have the same latency. For a bit set at edge k+1 with
its enable already 1, ``irq_o`` is 1 from core edge k+2 or k+3 on. After the
last enabled 1 is cleared or disabled at core edge c, ``irq_o`` is 0 from
core edge c+1 or c+2 on.

A core reset clears both registers. An AXI or system reset keeps them.

Closed windows and rate records
-------------------------------

When the ring wraps to bucket 0 at edge w, the timestamp current at edge w is
kept for the whole wrap. Each monitor's fixed-window sums are copied into its
closed-window register at its first update after the wrap, and then restart
from that update's increment. So every drain at or before edge w counts in
the closed window, and every drain after it counts in the next.

The record writer writes the first record at edge w+27 and one record per
cycle after it, in monitor order, for each monitor whose bit in
``RECORD_ENABLE`` was 1 at edge w. A record is 128 bits: the 64-bit binary
timestamp in the first record memory and the two sums in the second, at
address 16 x m + slot. Each monitor has a 4-bit slot pointer and a record
count (0 to 16). A record goes to the slot that the pointer names. At the
edge at which a record is written, the monitor's slot pointer and count
change and bit m of ``IRQ_STATUS`` is set. The pointer advances by one
modulo 16 and the count grows by one up to 16.

Registers
---------

All registers are 32 bits wide, at byte addresses on ``s_axi_awaddr_i`` and
``s_axi_araddr_i``. Bits 1..0 of an address are ignored. Writes honour
``s_axi_wstrb_i`` byte by byte. Fields not listed read as 0 and ignore
writes. A read of an address that no register decodes returns 0 with OKAY,
and a write there is ignored with OKAY. A write to a read-only register or
to a record word is ignored with OKAY. Every register below is cleared by a
core reset to its reset value. An AXI or system reset keeps every stored
value. ``TIME_LOW`` follows the timestamp, which a system reset changes (see
Timestamp).

.. list-table:: Block registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``BLOCK_ID``
     - RO
     - 0x4257_1110 (0x4257_2110 in the release 2.2 metal-only change and
       in releases 2.3 and 2.4)
     - constant: 31..16 0x4257, 15..12 ``MINOR`` (1; 0 in release 1.0,
       2 in the metal-only change of release 2.2 and in releases 2.3 and
       2.4, which read 0x4257_2110), 11..8 ``MAJOR`` (1), 7..0 ``g_MONITORS``; compare
       ``MAJOR`` first, then ``MINOR``
   * - 0x0004
     - ``BUCKET_LENGTH``
     - RW
     - 64
     - 15..0 L; a value below 64, after the byte strobes are applied, is
       stored as 64
   * - 0x0008
     - ``RECORD_ENABLE``
     - RW
     - 0
     - 15..0 one bit per monitor
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 15..0 a record of monitor m was written; writing 1 clears
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 15..0 one bit per monitor
   * - 0x0014
     - ``OVER_LIMIT``
     - RO
     - 0
     - 15..0 the bits that ``over_limit_o`` drives
   * - 0x0018
     - ``TIME_LOW``
     - RO
     - 0
     - timestamp bits 31..0; the read also copies bits 63..32 into
       ``TIME_HIGH``
   * - 0x001C
     - ``TIME_HIGH``
     - RO
     - 0
     - timestamp bits 63..32 as copied by the last ``TIME_LOW`` read, kept
       through an AXI or system reset
   * - 0x0020
     - ``BUCKET_INDEX``
     - RO
     - 0
     - 4..0 the current bucket index
   * - 0x0024
     - ``OVER_LIMIT_STATUS``
     - RW1C
     - 0
     - 15..0 ``over_limit_o[m]`` was 1 (release 1.1 to 2.1) or rose from 0
       to 1 (release 2.2 metal-only change); writing 1 clears
   * - 0x0028
     - ``OVER_LIMIT_IRQ_ENABLE``
     - RW
     - 0
     - 15..0 one bit per monitor (release 1.1)

Monitor m has eight registers at 0x0100 + 0x20 x m.

.. list-table:: Monitor registers (offset from 0x0100 + 0x20 x m)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``BASE``
     - RW
     - 0
     - 27..0 address bits 39..12 of the first 4 KiB page
   * - 0x04
     - ``LIMIT``
     - RW
     - 0
     - 27..0 address bits 39..12 of the last 4 KiB page
   * - 0x08
     - ``ID_FILTER``
     - RW
     - 0
     - 11..0 ``ID_MATCH``, 27..16 ``ID_MASK``
   * - 0x0C
     - ``CLASS_FILTER``
     - RW
     - 0
     - 0 ``READ_EN``, 1 ``WRITE_EN``, 31..16 ``QOS_MASK``
   * - 0x10
     - ``BYTE_LIMIT``
     - RW
     - 0xFFFF_FFFF
     - 31..0
   * - 0x14
     - ``REQUEST_LIMIT``
     - RW
     - 0x00FF_FFFF
     - 23..0
   * - 0x18
     - ``SLIDING_BYTES``
     - RO
     - 0
     - 31..0 sliding byte sum
   * - 0x1C
     - ``SLIDING_REQUESTS``
     - RO
     - 0
     - 23..0 sliding request sum

``RECORD_STATUS`` of monitor m is at 0x0400 + 4 x m: bits 4..0 hold the
record count and bits 11..8 the slot pointer (RO, reset 0).

Record r = 16 x m + s (monitor m, slot s) has four words at
0x1000 + 16 x r:

.. list-table:: Record words
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x0
     - timestamp bits 31..0
   * - 0x4
     - timestamp bits 63..32
   * - 0x8
     - fixed-window bytes, bits 31..0
   * - 0xC
     - 31..24 fixed-window bytes, bits 39..32; 23..0 fixed-window requests

A read of word 0 reads both record memories, returns the lower timestamp
word and latches the other 96 bits, together with the record number and a
valid bit. Words 1 to 3 are answered
from the latch. They return OKAY only while the latch is valid and holds the
same record number. Otherwise they return 0 with SLVERR. Either reset clears
the valid bit. Two readers that share one record must therefore hold a
software lock from word 0 to word 3.

A slot that holds no record (one of the 16 - count slots that were not
written since the core reset) reads as 0 with OKAY at word 0. The latch then
holds zeros and is valid, so words 1 to 3 of that slot return 0 with OKAY.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Filter or limit write during traffic
     - A record taken at an edge after the write response is issued uses the
       new value. A record taken before the write's address and data
       handshakes uses the old value. A record in between uses either. The
       fields of one register change together.
   * - ``BUCKET_LENGTH`` write
     - Sets the length of the bucket that starts at the next tick (see
       Buckets and ticks).
   * - Record write against an AXI record read
     - The writer has the memory port first. A word-0 read that meets a
       write waits for the next free cycle.
   * - Record read while its slot is rewritten
     - Word 0 returns the record as stored in the cycle of its memory read.
       If the writer writes that slot in the same cycle, the read waits and
       returns the new record. Words 1 to 3 always come from the latch, so
       the four words of one record are consistent.
   * - Tick during a drain
     - A drain at the tick edge counts in the old bucket; a drain one edge
       later counts in the new one.
   * - Write and read channels at once
     - The slave serves one transfer at a time. When a write (address and
       data both present) and a read are pending in the same ``clk_axi``
       cycle, the write is served first. A read issued after a write's
       response sees the written value.
   * - Two updates of one bucket word in consecutive cycles
     - Both are exact. The bank forwards the sum being written to a read of
       the same word at the same edge, which is the only update in flight.
   * - ``IRQ_STATUS`` clear and a new record of the same monitor in one cycle
     - The bit stays set.
   * - ``OVER_LIMIT_STATUS`` clear while ``over_limit_o[m]`` is 1
     - Up to release 2.1, the bit stays set. It is set again at the clear's
       core edge, because a set and a clear at one edge leave the bit set.
       In the metal-only change of release 2.2, a clear whose transfer
       window lies wholly after the set edge k+1 leaves the bit 0 while
       ``over_limit_o[m]`` stays 1, and ``irq_o`` falls with the lag of
       section Over-limit interrupt until the next rise.
   * - ``OVER_LIMIT_STATUS`` clear whose window holds the set edge (release
       2.2 metal-only change)
     - The ports leave the write's core edge free within its window, so the
       bit reads 0 or 1 afterwards. If the core edge is the set edge k+1,
       the set wins and the bit stays 1. If it comes before, the bit is set
       again at k+1. If it comes after, the bit is cleared.
   * - ``OVER_LIMIT_STATUS`` read while bit m is being set
     - The read returns the bit as held just before its core edge. A set at
       that edge or later shows at the next read.
   * - Record interrupt and over-limit interrupt at once
     - ``irq_o`` stays 1 while either enabled source holds a 1, with the lag
       of section Over-limit interrupt. Clearing one source leaves it 1
       until the other is cleared or disabled.
   * - AXI reset while a write is in flight, from the edge that raises its
       ready
     - The write either took effect at its core edge or is dropped, and you
       can't tell which from the ports. Read the register back after the
       reset.
   * - ``TIME_LOW`` read while the timestamp changes
     - ``TIME_HIGH`` holds the upper half of the same value that
       ``TIME_LOW`` returned.

AXI4-Lite transfers
-------------------

The slave accepts a write when both the address and the data channel are
valid, and raises ``s_axi_awready_o`` and ``s_axi_wready_o`` together for one
cycle. ``s_axi_arready_o`` is raised for one cycle when a read is accepted.
An idle slave raises ready at the first ``clk_axi`` edge that samples the
whole request. Only one transfer is in progress at a time. A transfer
crosses into the core domain, is carried out there, and its response
returns to ``clk_axi``.
Responses are OKAY (0) or SLVERR (2). ``s_axi_bvalid_o`` and
``s_axi_rvalid_o`` stay high until their ready input is seen. A response
follows the handshake within 16 ``clk_axi`` cycles when the record memory
is free.

``irq_o`` is registered in ``clk_axi``. It follows the OR of every bit of
``IRQ_STATUS`` AND ``IRQ_ENABLE`` and of ``OVER_LIMIT_STATUS`` AND
``OVER_LIMIT_IRQ_ENABLE`` one or two core cycles later, as section
Over-limit interrupt gives.

Timestamp
---------

``sys_count_gray_i`` is captured on every ``clk_sys`` edge into a 64-bit
register on the north edge. The core domain takes the register through
two-stage synchronizers, and accepts a new value only when two consecutive
synchronized samples are equal. The accepted Gray value is converted to
binary. It is the timestamp that ``TIME_LOW``, ``TIME_HIGH`` and the records
show. Every timestamp is therefore a value that the capture register held
for at least two core samples: never a mixture of an old and a new count.
The timestamp follows the capture register within 5 core edges. A core reset
clears the timestamp, which shows the count again by edge 5. Between resets
it never decreases while the Gray input counts up.

Resets
------

Each reset is asserted asynchronously from outside and released into its
domain through a two-stage synchronizer. Every register has a synchronous
reset. Every clock gate is enabled while its domain's reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``reset_core_n_i``
     - 16 ``clk_core`` cycles
     - every core register: filters, limits, bucket length, pre-counters,
       bank valid vectors, window sums, over-limit bits, record pointers and
       counts, interrupt status and enables (both sources), the timestamp
       and the core side of the AXI crossing
   * - ``reset_axi_n_i``
     - 8 ``clk_axi`` cycles
     - the AXI4-Lite slave, ``irq_o``, the record latch's valid bit and the
       AXI side of the crossing; the core side of the crossing is cleared
       too
   * - ``reset_sys_n_i``
     - 4 ``clk_sys`` cycles
     - the Gray capture register, which holds 0 until the first
       ``clk_sys`` edge after its synchronized reset ends

If ``reset_core_n_i`` rises before edge e, the core logic leaves reset at
edge e+2, which is edge 0 of the cycle numbering. The bucket index,
the slot rotation and the tick counter restart there.

While the core logic is in reset the slave raises no OKAY response. A
response that is already valid when the core reset arrives is held until
the master takes it.

If ``reset_core_n_i`` falls before core edge e, the synchronized core reset
is asserted at edge e+1, where the core registers clear. The slave gates its
ready outputs with the same synchronized reset, held in a latch that is open
while ``clk_axi_i`` is high, so the readies follow the one sample of the pin
that the core takes, in either order of the two clock pins:

* When edge e is a ``clk_axi`` edge, the readies fall at edge e, and no
  handshake completes after edge e. A ready raised at edge e is withdrawn at
  once, and the transfer that it offered is neither accepted nor answered.
  The master keeps that transfer valid, and the slave accepts it after the
  core logic leaves reset.
* When edge e lies between two ``clk_axi`` edges, the readies fall at edge
  e+1, the ``clk_axi`` edge at which the core registers clear. A ready raised
  at edge e-1 can still complete its handshake at edge e+1, and the reset
  interrupts that transfer.

No address, write data or read address handshake therefore completes after
edge e+1. A transfer that the reset interrupts is answered with SLVERR and
RDATA 0 at the first ``clk_axi`` edge that samples the synchronized core
reset. While the synchronized core reset is asserted the slave raises no
ready.

An AXI reset takes the ready outputs low from the first ``clk_axi`` edge
that samples ``reset_axi_n_i`` low, and every AXI output is 0 from the next
``clk_axi`` edge on while the AXI side is in reset. The core side drops any
transfer in progress, so no data from a transfer made before an AXI reset
is ever returned after it. The resets are independent: a system reset alone
changes only the timestamp, and an AXI reset alone keeps every
configuration and count.

Records that a tap offers while the core logic is in reset are dropped.
The over-limit outputs are 0 from the first edge at which the synchronized
core reset is asserted, which is the second edge after ``reset_core_n_i``
falls.
