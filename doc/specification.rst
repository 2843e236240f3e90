Loiblpass-BWM specification
===========================

Loiblpass-BWM (top module ``bwm``) is the bandwidth monitor bank of one
memory-fabric quadrant. The SoC carries four of them. Each one watches eight
snoop taps on the quadrant's request ports and counts their requests against
16 programmable monitor filters. It keeps a ring of 32 buckets of byte and
request counts for each monitor, and drives one registered over-limit bit per
monitor to the quadrant's QoS regulators. You program the filters, limits and
bucket length and read timestamped rate records through a 32-bit AXI4-Lite
slave.

The block is built in ASAP7 and closed at 1.06 GHz (943.4 ps) at the SS
corner, 0.63 V and 100 C. It is implemented flat, as one level, and has
about 50,000 placed cells and ten SRAM macros. It is built twice from one
frozen netlist, in a base outline and in a narrower one (see Floorplan).

What you see at the ports and registers is fixed in the interface page
(doc/interface.rst). This page describes how the block meets it. Register
fields and the outcome of colliding requests are given there and are not
repeated here.

Data flow
---------

A tap delivers at most one record per core cycle. A record is valid-only,
with no ready signal, so the block must take all eight taps in each cycle
without loss. It carries a 40-bit physical address, a 12-bit ID, a 4-bit QoS
class, the direction and an 8-bit byte count.

The records are registered on the south edge, directly behind their pins, and
broadcast east and west to eight tiles. Tile b holds monitors 2b and 2b+1.
In each tile, 16 comparator sets test the eight taps against the tile's two
monitors in parallel, and each match adds to a pre-counter of one tap and
one monitor. The tile's crossbar drains its 16 pre-counters in a fixed
rotation into the tile's accumulator bank, which performs one
read-modify-write per cycle on a two-port SRAM. The roller slice of the tile
keeps the window sums of its two monitors and compares them with their
limits. The over-limit bits return to the south edge, where they are
registered in front of their pins.

The hub in the east holds the AXI4-Lite slave, the register decode, the tick
generator, the timestamp and the record writer. At each wrap of the ring the
record writer stores one rate record per enabled monitor in two single-port
SRAMs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Module
     - Copies
     - Place
     - Function
   * - ``bwm_capture``
     - 1
     - south row
     - 432 tap flip-flops behind the pins (valid 8, and per tap address bits
       39..12, ID, QoS, direction and byte count) and the 16 over-limit
       flip-flops in front of the pins
   * - ``bwm_tile``
     - 8
     - tile b
     - monitors 2b and 2b+1, with the units below and their filter and limit
       registers
   * - ``bwm_filter``
     - 128
     - tiles
     - address window on bits 39..12, ID mask and match, QoS class mask and
       direction enables, into a compare register
   * - ``bwm_precount``
     - 128
     - tiles
     - 13-bit byte and 5-bit request count of one tap and one monitor
   * - ``bwm_crossbar``
     - 8
     - tiles
     - drains the tile's 16 pre-counters, one per cycle, in a 16-slot rotation
   * - ``bwm_bank``
     - 8
     - tiles
     - one read-modify-write per cycle on a 64x64 two-port SRAM, with
       forwarding
   * - ``bwm_roller``
     - 8 slices
     - tiles
     - sliding and fixed-window sums, closed-window registers and the
       over-limit compare of two monitors
   * - ``bwm_tick``
     - 1
     - hub
     - bucket tick, wrap and bucket index
   * - ``bwm_records``
     - 1
     - hub
     - record writer with two 256x64 single-port SRAMs, slot pointers and
       record counts
   * - ``bwm_regs``
     - 1
     - hub
     - register decode, block registers, configuration write bus and read
       return bus
   * - ``bwm_axi``
     - 1
     - hub
     - AXI4-Lite slave on ``clk_axi`` and the crossing to ``clk_core``
   * - ``bwm_timestamp``
     - 1
     - hub
     - Gray count capture on ``clk_sys``, synchronizers, two-sample
       agreement and Gray to binary conversion
   * - ``bwm_ram_2p``, ``bwm_ram_1p``
     - 8, 2
     - tiles, hub
     - wrappers of the two SRAM macros
   * - ``bwm_clock_gate``
     -
     - all
     - wrapper of the integrated clock gate
   * - ``bwm_sync``, ``bwm_reset_sync``
     -
     - hub, west
     - two-stage synchronizer and reset synchronizer

The SRAMs, clock gates and synchronizers stand behind these wrappers.
Identifiers follow "Guidelines for FPGA Gateway Development in LHCb",
section 2.1 "VHDL Guidelines" (direction suffixes, ``clk_`` and ``reset_``
prefixes, ``_n`` for active-low, ``g_`` parameters, ``c_`` constants,
``gen_`` and ``proc_`` labels).

Pipeline
--------

The edge numbers below are those of the interface page, section Counting
pipeline, together with the internal edges between them. A record is taken
at edge n, drained at edge d and applied to the sums at the update edge u.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Unit
     - What is registered
   * - n
     - ``bwm_capture``
     - the record
   * - n+1
     - ``bwm_filter``
     - the match of tap t against monitor m
   * - n+2
     - ``bwm_precount``
     - the increment, added to the pre-counter
   * - d, from n+3 to n+18
     - ``bwm_crossbar``
     - the drain of slot j = 8k + t, at the first edge with d mod 16 = j
   * - d+1
     - ``bwm_bank``
     - the SRAM read address {k, bucket}
   * - u = d+2
     - ``bwm_bank``, ``bwm_roller``
     - the bucket word written, and the window sums updated
   * - u+1
     - ``bwm_roller``
     - the over-limit compare
   * - u+2
     - ``bwm_capture``
     - the over-limit pin flip-flop

A record therefore reaches the over-limit pin between edges n+7 and n+22. It
counts in the bucket that is current just before its drain edge, which is up
to 18 cycles after its capture. In its drain slot a pre-counter hands its
count to the crossbar and loads the increment that arrives at the same edge,
so a match in the drain cycle is not lost. Each slot performs a bank
update, also with a zero count.

Count widths
------------

A pre-counter is drained once in 16 cycles, so it holds at most 16
increments, which is 16 x 255 = 4,080 bytes and 16 requests. These fit into
13 and 5 bits. The rotation could stretch to 31 cycles before the request
count wraps, which is the headroom for any extra slot.

``BUCKET_LENGTH`` (L) runs from 64 to 65,535 core cycles. A bucket collects
the drains of L edges, and a drain carries records captured 3 to 18 cycles
earlier, so one bucket holds records of up to L + 15 cycles. With eight
records per cycle the widths follow.

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 10

   * - Count
     - Span
     - Largest value
     - Bits
   * - bucket requests
     - L + 15 cycles
     - 8 x 65,550 = 524,400
     - 20
   * - bucket bytes
     - L + 15 cycles
     - 133,722,000
     - 44
   * - window requests (sliding, fixed)
     - 32L + 15 cycles
     - 8 x 2,097,135 = 16,777,080
     - 24
   * - sliding bytes
     - 32L + 15 cycles
     - 4,278,155,400
     - 32
   * - fixed-window and closed-window bytes
     - 32L + 15 cycles
     - 4,278,155,400
     - 40

The 24-bit request sums have 135 counts to spare and the 32-bit byte sum
16,811,895. No count can wrap. The bucket word is 64 bits, with bytes in bits
63..20 and requests in bits 19..0, so the byte field takes the remaining 44
bits. The fixed-window byte sum is 40 bits wide to match the record word.

Accumulator bank
----------------

Bank b holds monitors 2b and 2b+1 in one ``fakeregfile_64x64``, at word
address {k, bucket index}, where k = m mod 2. The SRAM registers the read
address at edge d+1 and returns the word about 240 ps later in the same
cycle. The valid and stale select, the forward select and the 44-bit add
follow, and the sum is written at edge d+2.

A monitor's eight pre-counters drain on consecutive edges into the same
bucket word, so back-to-back updates of one word are the normal case. An
update drained at edge d+1 has its read registered at edge d+2, at the same
edge as the write of the update drained at d. The SRAM returns the old word
for a read and a write of one word at the same edge. The bank therefore
forwards the sum being written from a register. That update is the only one
in flight, so the in-flight depth is 1. An update two edges later reads the
SRAM after the write and needs no forwarding. The forward hit is compared a
cycle early, so only the select remains in the SRAM path.

A 64-bit valid vector per bank is cleared by the core reset and set by each
write. A word not written since the reset reads as zero, so the SRAM needs no
clearing sweep and no reset depends on its contents.

Windows and records
-------------------

The tick generator advances the bucket index for all monitors together. A
monitor's first update after a tick reads the expired bucket, subtracts it
from the sliding sums and writes the increment alone. The slice detects this
update by comparing the bucket index with the last one it saw for the
monitor. Because a monitor drains in 8 of each 16 slots, each bucket is
written while it is current, and the sliding sum drops the expired bucket at
most 16 cycles after the tick.

When that first update falls on bucket 0, the ring has wrapped. The slice
then copies the fixed-window sums into the monitor's closed-window register
and restarts them with the update's increment. Updates still in the bank
pipeline at the wrap tick therefore count in the closed window. A monitor's
first drain after the wrap is at most 16 edges later and its update 2 edges
after that, so all copies are complete by edge w+18. The record writer
registers its first request at edge w+24 and writes the first record at
edge w+27, then one record per cycle in monitor order. The timestamp goes
into the first record SRAM and the two sums into the second, at address
16 x m + slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 30 10

   * - Use
     - Macro
     - Size (um)
     - Ports
     - Copies
   * - accumulator bank
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - read on ``rclk``, write on ``wclk``, both on ``clk_core``, pins on
       the west edge on M4
     - 8
   * - rate records
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one port on ``clk``
     - 2

Both macros have a typical view only. Sign-off derates them by 10%, which
makes the 218 ps read 240 ps and the 50 ps write setup 55 ps. All figures
on their paths are estimates. The kit's model of the two-port macro has the
wrong ports and its single-port model ORs old data into a write, so the
project simulates both with models (sim/fakeregfile_64x64.v and
sim/fakeram_256x64.v), written from the LEF's pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core_i``
     - 943.4 ps
     - main clock, 1.06 GHz
   * - ``clk_axi``
     - ``clk_axi_i``
     - 1886.8 ps
     - core clock divided by two outside the block, rising edges on each
       second core rising edge, timed as synchronous
   * - ``clk_sys``
     - ``clk_sys_i``
     - 10 ns
     - system counter clock, asynchronous
   * - shift
     - all three
     - 10 ns
     - scan shift at 100 MHz, each port driven by the tester

``clk_axi`` is an input because the fabric's AXI4-Lite master runs on the
same divided clock, so the block cannot make its own. Paths between
``clk_core`` and ``clk_axi`` are ordinary paths of one core cycle. They
depend on the arrival difference between the two clock pins, which must be
at most 20 ps in either order. The top level must check this figure, and the
block's constraints add it to the setup and hold uncertainty between the two
clocks.

``clk_sys`` clocks only the 64-bit register that captures the Gray count at
the north edge, and its reset synchronizer. The count crosses into
``clk_core`` through two-stage synchronizers. The core side takes a new value
only when two consecutive synchronized samples agree, because a reset of
``clk_sys`` alone changes many bits of the register at one edge. The path
from the capture register to the first synchronizer stage is bounded to one
core period. All bits of a change then arrive within one core sample, so
two equal consecutive samples always hold a value that the register held.
While the count runs, a value stays in the register for about ten core
cycles, and the timestamp follows the capture register within 5 core edges.

Resets
------

Each clock has an active-low reset pin. It is asserted asynchronously from
outside and released into its domain by ``bwm_reset_sync``, a
two-stage synchronizer with a synchronous reset from the pin. Its output is
asserted one edge after the pin is first sampled low. All registers have a
synchronous reset, as "Guidelines for FPGA Gateway Development in LHCb",
section 2.1 "VHDL Guidelines" asks in its synthesis rules, and each clock
gate is enabled while its domain's reset is asserted. One edge with the
synchronized reset asserted therefore clears all registers of a domain, and
no pipeline needs to be flushed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Reset
     - Minimum low time
     - Effect alone
     - Why the length suffices
   * - ``reset_core_n_i``
     - 16 ``clk_core`` cycles
     - Clears all core registers, the core side of the AXI crossing
       included. The AXI slave raises no ready and no OKAY response, and a
       transfer that the reset interrupts ends with SLVERR. The over-limit
       outputs are 0.
     - The synchronizer output follows the pin within 2 edges, and the
       registers clear at the next. The AXI side samples the synchronized
       reset at its next edge, at most 2 core edges later. That is 5 core
       edges, which leaves a margin of 11.
   * - ``reset_axi_n_i``
     - 8 ``clk_axi`` cycles
     - Clears the AXI4-Lite slave, ``irq_o``, the record latch's valid bit
       and both sides of the crossing. Configuration and counts are kept.
     - The synchronizer and the clear take 3 ``clk_axi`` edges, and the
       core side clears at its next core edge. That is under 4 ``clk_axi``
       cycles.
   * - ``reset_sys_n_i``
     - 4 ``clk_sys`` cycles
     - Clears the Gray capture register. Only the timestamp changes.
     - The synchronizer and the clear take 3 ``clk_sys`` edges. The zero is
       then held until the domain leaves reset 2 edges after the pin rises,
       at least 3 ``clk_sys`` cycles (about 31 core cycles). The
       synchronizers and the two-sample agreement need 4 core edges to take
       it.

Because the two clocks of the AXI crossing are synchronous, the crossing
needs no synchronizer, and either domain's synchronized reset clears its
request and return path. The AXI slave gates its registered ready outputs
with the synchronized AXI reset and with the synchronized core reset, which
a latch holds while ``clk_axi`` is low. A core reset asserted at a ``clk_axi``
edge withdraws the readies at once, and one asserted at the core edge
between reaches them at the next ``clk_axi`` edge. The readies and the core
registers thus follow one sample of ``reset_core_n_i``, and every path into
a ready output starts at a ``clk_axi`` edge, with a whole ``clk_axi`` period
less the output delay. The interface page, section Resets, gives the
outcome at the ports.

Constraints
-----------

The constraints are kept by mode in constraints/bwm_func.sdc and
constraints/bwm_shift.sdc, arranged by clock and interface. Each exception
carries its reason beside it. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on all clocks, and 20 ps is added to both between
``clk_core`` and ``clk_axi`` in each direction. Cells and nets are derated
by 5% early and late, and the two macros by 10%.

Port delays are set with the sign-off command's ``at_mean_arrival`` procedure.
A port budget then counts from the mean arrival of the clock at the port
registers, with an ideal clock before the tree and a reference pin after it.
The budgets themselves are in the table under Budgets.

The crossings from ``clk_sys`` into ``clk_core`` and from the three raw
reset pins into their synchronizers carry ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. No clock groups and
no false path covering a whole clock are used, so each crossing keeps a
bounded delay. ``scan_en_i`` is held at 0 by case analysis in the functional
mode and at 1 in the shift mode, where all three clocks run at 10 ns.

Floorplan
---------

The base outline is a rectangle of 2:1 aspect, with its long edges north and
south. Its core is sized so that the cell area of the frozen scan netlist
plus the macro area is 51% of it. The estimate below is replaced by the
count of the frozen netlist at RTL freeze, when the base outline joins the
locked limits of the base variant.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - flip-flops (scan)
     - about 12,800, 4,700 um2
   * - other cells
     - about 45,000, 4,500 um2
   * - macros
     - 8 x 234 + 2 x 702 = 3,277 um2
   * - base core at 51%
     - 12,477 / 0.51 = 24,465 um2, about 221 x 111 um
   * - narrow core at 55%
     - the same height, 221 x 51/55 = about 205 um wide

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 384eb22, the last change under ``rtl/``. From
then on an RTL change needs a reason from a report, a review finding or a
failing test. The frozen netlist replaces the estimate above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Frozen netlist
   * - cells, macros aside
     - 57,933, of which 12,263 flip-flops and 148 clock gates
   * - cell area, flip-flops as their scan twins
     - 9,506.4 um2
   * - macro area
     - 3,277.1 um2
   * - base core at 51 %
     - 224.100 x 112.050 um (415 rows), 50.91 % filled
   * - base die
     - 228.420 x 114.210 um, 2.000:1
   * - narrow core at 55 %
     - 207.792 x 112.050 um, 54.90 % filled
   * - narrow die
     - 212.112 x 114.210 um

The base outline is held by ``signoff/bwm-base.outline.toml`` and the narrow
outline by ``signoff/bwm-narrow.outline.toml``. The north, south and west pin
coordinates were computed once from the frozen area into ``flow/pins.csv``,
which both revisions read.

The floorplan follows the data flow from the south edge to the north.

#. The capture row lies along the south edge. The 432 capture flip-flops and
   the 16 over-limit flip-flops are placed within a few micrometres of their
   pins, on one balanced clock branch.
#. The eight tiles stand side by side, west to east, over the capture row,
   tile 0 in the west. The captured records (432 bits) run east and west
   along a bus over the capture row and drop into all tiles. This tap
   broadcast is the one wide bus that spans the block. The crossbar stays
   inside its tile.
#. Each tile's bank SRAM is placed in the tile's northern half, with its pin
   edge facing the bank logic. Neighbouring tiles may mirror their SRAMs to
   share a channel.
#. The configuration write bus, the read return bus and the record bus run
   along the north band from the hub through the tiles, with equal pipeline
   stages in both directions where they are needed.
#. The hub lies in the east, with the two record SRAMs stacked against the
   east core edge and their pins facing west.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Count
     - Order
   * - south
     - ``tap_*``, ``over_limit_o``
     - 544
     - 8 groups west to east. Group t holds tap t's 66 bits and
       ``over_limit_o`` bits 2t and 2t+1, about 0.33 um apart on M5.
   * - north
     - ``s_axi_*``, ``irq_o``, ``sys_count_gray_i``
     - 179
     - above the hub's west side
   * - west
     - clocks and resets
     - 6
     - ``clk_core_i`` at mid-height
   * - east
     - ``scan_en_i``, ``scan_in_i``, ``scan_out_o``
     - 33
     - ``scan_en_i``, then ``scan_in_i[k]`` and ``scan_out_o[k]`` for k = 0
       to 15

All pins are on routing layers no higher than M7. The north and south pins
must lie in the western 90% of the narrow outline, which is the base width x
51/55 x 0.9, about the western 83% of the base width (about 184 um). The 544
south pins in that span allow at most 0.339 um between pins, so they are
placed about 0.33 um apart on the 48 nm M5 tracks. The 96 pins of address
bits 11..0 stay in their groups although nothing reads them.

The narrow revision is the same frozen netlist placed again with the same
height and the east edge moved in, so its width is the base width x 51/55
and its utilization 55%. The east pins keep their order and move with the
edge. The north, south and west pins keep their positions. Their
coordinates are computed once from the frozen netlist's area into a
committed pin table (flow/pins.csv), which both revisions read. Only the east
pins, the macros and the placement regions follow the run's core width. The
narrow outline is a target of the project, held by the floorplan check of
the narrow variant. The two revisions are the variants ``base`` and
``narrow`` of one sign-off configuration (signoff/bwm.toml), run as
``bwm-base`` and ``bwm-narrow``.

Clock tree
----------

The core clock enters at the middle of the west edge, and its tree runs east
along the tile band. The tree builder balances every register of the core
clock, the capture row and the over-limit flip-flops included, against one
target, so that the port registers stay near the mean arrival that the port
budgets count from. A hand-built trunk with one tap for each tile column was
tried first. The builder balanced the listed tap nets only against
themselves, which left them about 230 ps apart with slews up to 854 ps, so
the built tree has no separate branch for the capture row.

The SRAM clock pins are taken off before the tree is built and hang on the
register tree afterwards, each through a buffer of its own at the pin, fed
from the nearest leaf's parent net. ``clk_axi`` and ``clk_sys`` have small
trees of their own in the hub. The tree builder aims the leaves at 32.6 ps at
the register clock pins, the libraries' own pace, and the whole tree is held
to the clock transition limit below.

Placement and the tree builder read the constraints less that limit. Given
the limit, the builder takes it as its aim at the register clock pins (57.8
ps), and it built another tree even when the aim of 32.6 ps was given
besides: in the narrow outline that tree came 31 ps later and overflowed in
global routing. Routing, the routed repair, the checks and sign-off read the
whole constraints.

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

Both modes limit the transition on every pin of the clock trees to 75 ps at
every corner: the clock ports, the pins of each tree buffer and clock gate,
and the clock pins of the flip-flops, the lockup latches and the memories
(``set_max_transition -clock_path 75.0 [all_clocks]``). The slow corner,
where the cells are slowest, is the one that binds. The tree as built meets
the limit there with 17 ps or more to spare in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - bound on register clock pins at the typical corner
     - 60 ps, the sign-off command's bound for ASAP7 ("signoff help
       timing", clocks)
   * - slow-to-typical ratio of the slew of each register clock pin
     - 1.24 to 1.55, median 1.40, on the routed base tree of runs/11 (both
       corners read by ``make check-clock-slew``)
   * - limit at every corner
     - 60 ps x 1.25 = 75 ps. A register clock pin at 75 ps at the slow
       corner is then at the typical bound or under it (75 / 1.24 = 60.5 ps
       at the smallest ratio, 54 ps at the median).
   * - cost at the registers
     - the scan flip-flop's clock-to-output at the slow corner (SDFHx1,
       0.72 fF) grows from 61.9 to 67.9 ps as its clock transition goes from
       40 to 80 ps (the kit's slow Liberty table), so a pin at the limit
       costs at most about 6 ps against the tree as built
   * - Liberty limits
     - 320 ps on the standard cells and 227 ps on the memories' clock pins,
       both far above 75 ps

The limit covers the pins inside the tree as well, which can turn more
slowly than any register pin. On the routed base tree of runs/11, which is
also the tree of release 1.0, the slowest pin at the slow corner is the input
of the first buffer behind a capture-row tap's clock gate (an ``ICGx1``
driving a ``BUFx16f``), 57.9 ps, with 40.6 ps at the slowest register pin.

``make check-clock-slew`` measures the limit on the final layout: at each
corner (slow, typical, fast) and in each mode it reads the slew at every pin
of the clock trees and fails where one is over (checks/README.rst).
``make signoff`` runs it on both revisions.

.. list-table:: Core clock tree of the signed-off revisions
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - mean latency at the slow corner
     - 260.2 ps
     - 246.9 ps
   * - skew
     - 13.6 ps
     - 17.1 ps
   * - port registers from the mean
     - 6.1 ps
     - 8.5 ps
   * - clock pin slew at the typical corner
     - 31.0 ps
     - 24.1 ps
   * - slowest clock tree pin at the slow corner, against 75 ps
     - 57.9 ps
     - 56.1 ps

The figures are those of release 1.0 (runs/12_release.rst), which has the
layouts of runs/11.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that
form the block's supply pins (VDD and VSS). The M5 straps cross the
horizontal M4 supply pins of all SRAMs. Signals route on M1 to M7. The
static IR drop must stay within 3% per rail, which is 21 mV at 0.7 V at the
typical corner.

The drop analysis adds a fixed macro power (2.0 mW per two-port and 3.0 mW
per single-port macro) to the macro's Liberty power. That Liberty power
is 1.345 pJ on each rising and each falling edge of each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - bank macro, Liberty
     - 2 pins x 2 edges x 1.345 pJ x 1.06 GHz = 5.70 mW
   * - bank macro, total
     - 5.70 + 2.0 = 7.70 mW, 11.0 mA at 0.7 V
   * - record macro, total
     - 2 x 1.345 pJ x 1.06 GHz + 3.0 = 5.85 mW, 8.4 mA
   * - all macros
     - 8 x 7.70 + 2 x 5.85 = 73.3 mW, about 105 mA

The grid is sized for this 73 mW of macro power and the logic. Note that the
figures rest on the macros' typical views and are estimates.

Scan
----

Each flip-flop is replaced by its scan twin after the floorplan. The 16
chains run from ``scan_in_i[k]`` to ``scan_out_o[k]``. They span the whole
placement, independent of the tiles, and are stitched by location after
global placement. Their flip-flop
counts differ by at most 5%, which is about 800 flip-flops each. Each chain
holds the flip-flops of one clock where the counts allow. The few
``clk_axi`` and ``clk_sys`` flip-flops share chains with ``clk_core`` ones,
and a lockup latch separates two clocks in one chain. No chain ends on a
synchronizer's first stage, to avoid a scan output driven from a flip-flop
that samples an asynchronous input.

Each clock gate is an integrated clock gate whose test enable is
``scan_en_i``, so gated registers shift. Clock gates serve the filter and
limit registers (enabled by their configuration write), each tap's data bits
in the capture row (enabled by the tap's valid input), the roller's
closed-window registers, the record paths and the AXI registers. The eight
valid flip-flops of the capture row are clocked in each cycle. A gated valid
bit would hold a 1 after a tap's last record, and that record would be
counted again in each cycle.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - tap pin to capture flip-flop
     - 943.4 - 613.2 - 28 = 302 ps, less setup and the flip-flop's clock
       offset from the mean
   * - over-limit flip-flop to pin
     - 302 ps, less clock-to-output and the offset
   * - AXI4-Lite and ``irq_o`` ports
     - 1886.8 - 850 - 28 = 1,009 ps inside the block, less setup or
       clock-to-output
   * - between ``clk_core`` and ``clk_axi``
     - 943.4 - 28 - 20 = 895 ps, hold uncertainty 28 ps
   * - bank loop
     - 943.4 - 28 - 240 - 55 = 620 ps for the valid and stale select, the
       forward select, the 44-bit add and the SRAM's clock offset
   * - tap broadcast
     - 943.4 - 28 = 915 ps, less clock-to-output and setup, for the capture
       flip-flop, up to 200 um of wire, the comparator and the compare
       register. The pre-counter add follows in the next cycle.
   * - SLVT share
     - at most 25% of cells, LVT as the main flavour
   * - placed timing before RTL freeze
     - worst setup slack at the slow corner, with scan flip-flops, clock
       gates, 5% OCV and 28 ps uncertainty, at least -47 ps (5% of the
       period)

The tap and over-limit budgets leave 65% of the period (613.2 ps) outside
the block, because the fabric drives the taps from its last stage and its
regulators act on the bits in the same cycle.

Size
----

The block holds 16 monitors (``g_MONITORS`` = 16), in eight tiles. The
accepted range after trial synthesis was 12 to 20 monitors. 16 is the built
size because the record memories hold 16 records for each of 16 monitors in
their 256 words. More monitors would need deeper record memories, and the
design would be reviewed again before the RTL changed.

The plan asked for about 50,000 placed cells. The release run of both
revisions (runs/12_release.rst) counts these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Plan
     - Base
     - Narrow
   * - synthesized netlist, scan flip-flops not yet swapped
     - 12,800 flip-flops and 45,000 other cells (section Floorplan)
     - 57,933
     - 57,933
   * - placed, with taps, port buffers and placement repair
     - about 50,000
     - 62,603
     - 62,521
   * - final layout, with the clock trees and the hold and routed repairs
     -
     - 68,629
     - 67,877

The plan's figure is corrected rather than the monitor count changed. Eight
banks of two monitors each and the two record memories make the ten
memories that the plan asks for, and the plan's own estimate for 16
monitors (12,800 flip-flops and 45,000 other cells) already sums to 57,800
cells before placement. 14 monitors would come nearer 50,000 (about 55,000
placed, scaled from the tile count), but with seven banks the block would
have nine memories, and 32 of the 256 words of each record memory would go
unused. No logic was added or removed for
size (runs/01_trial_synthesis.rst).

Over-limit interrupt (release 1.1)
----------------------------------

Release 1.1 adds ``OVER_LIMIT_STATUS``, ``OVER_LIMIT_IRQ_ENABLE`` and a
second interrupt source (doc/interface.rst, section Over-limit interrupt).
The change is made as an ECO on the routed database of each 1.0 revision.
The 1.0 RTL and scripts stay as they are, so make still rebuilds both 1.0
layouts, and the RTL, model, testbench and case changes are patches in
eco/ that make applies to a copy of the project.

Logic
~~~~~

In ``bwm_regs`` the change adds these registers and gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Function
   * - ``over_limit_status_q[15:0]``
     - next value ``(q & ~clear) | over_limit_i``, 0 on a core reset;
       ``clear`` is the written data under the byte strobes on a write of
       word 9 (0x0024)
   * - ``over_limit_enable_q[15:0]``
     - written under the byte strobes on a write of word 10 (0x0028), 0 on a
       core reset
   * - read data
     - words 9 and 10 join the local read multiplexer
   * - ``irq_level_o``
     - ``|(irq_status_q & irq_enable_q) | |(over_limit_status_q &
       over_limit_enable_q)``, so the level reaches the ``clk_axi`` register
       ``irq_o`` by the same path as the record interrupt
   * - ``BLOCK_ID``
     - field ``MINOR`` (bits 15..12) changes from 0 to 1

The new ``MINOR`` field is placed so that release 1.1 only adds ones to
``BLOCK_ID``. In the netlist the change is then one more term of the read
data of bit 12, and no existing term of the read multiplexer is removed.

Both registers are clocked through clock gates, as the other registers of
``bwm_regs``. The enable register's gate is enabled by a write of word 10 or
a core reset. The status register's gate is enabled by any over-limit bit, a
write of word 9 or a core reset, so the register is clocked only while a
bit can change. Each gate's test enable is ``scan_en_i``.

Placement from the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell goes to the free sites nearest the pins that it joins, which
the ECO script takes from the netlist. In both revisions the register block
lies in the east of the core, with the interrupt registers at about
(186-194, 44-52) um in the base revision, the read data registers at about
(192-197, 67-72) um and the AXI request registers at about (180-187,
60-104) um. The over-limit bits are registered on the south edge, and the
1.0 netlist already carries each of them north to the register block for
``OVER_LIMIT``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cells
     - Placed beside
   * - status and enable registers, their next-state gates and clock gates
     - ``irq_status_q`` and ``irq_enable_q``, which feed the same
       multiplexer and interrupt level
   * - address decode and clear and write terms
     - between the AXI request registers and the new registers
   * - read terms and the OR into each read data register
     - the ``response_rdata_o`` registers
   * - interrupt OR
     - ``u_axi.irq_o``

Each over-limit bit is taken off its flip-flop's path to the pin. Where the
1.0 netlist has a buffered branch of the bit that does not lead to the pin,
the new logic joins the branch nearest the register block. Otherwise a new
buffer beside the flip-flop starts the branch. The pin path then gains at
most that buffer's input and a short wire, about 1.5 fF. In the record run
of both 1.1 revisions this cost the worst flip-flop to pin path 3.5 ps of
its 1.0 slack at the slow corner (+144.2 to +140.7 ps in the base revision,
+140.5 to +137.2 ps in the narrow one).

Clocks and scan
~~~~~~~~~~~~~~~

``u_axi.irq_o`` is clocked on every ``clk_axi`` edge, with no gate, so the
second source needs no change to its clock. Each new clock gate takes its
clock from the tree net that clocks ``u_gate_irq_enable``, and drives its 16 flip-flops through one clock
buffer, as the 1.0 tree does below each gate. The gates' test enables and
the flip-flops' scan enables join the scan enable net that their chain
neighbours use.

The 32 new flip-flops are scan flip-flops. Each one is inserted into a
chain between two ``clk_core`` flip-flops near it, so no chain gains a
change of clock or a lockup latch. The 1.0 chains hold 758 to 775
flip-flops (base) and 754 to 779 (narrow). The script inserts each new
flip-flop into the shortest chain that passes within 30 um, and never lets
a chain grow past 5% over the shortest one (795 flip-flops in the base
revision while its shortest chain has 758). The 32 flip-flops stand within
a few micrometres of each other, so several chains pass near enough.

Size, timing and bounds
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Cells
     - Estimate
     - Derivation
   * - flip-flops and clock gates, with two clock buffers
     - 36
     - 32 + 2 + 2
   * - address decode, clear and write terms
     - 15
     - words 0, 9 and 10 of ``is_block``, two byte lanes
   * - next state of both registers
     - 64
     - about two gates a bit
   * - read terms and ORs
     - 33
     - two a bit, and bit 12 of ``BLOCK_ID``
   * - interrupt level
     - 24
     - 16 ANDs, an OR tree and the OR into ``irq_o``
   * - status gate enable
     - 6
     - an OR tree of the 16 bits
   * - inverters for the register outputs' polarity
     - up to 60
     - scan flip-flops drive only QN
   * - hold and slew repair
     - up to 160
     - a few delay buffers on each short path into a gated register

This gives about 180 cells of logic and at most 400 cells in all (0.6% of
68,629). The ECO's own sign-off goals bound the cells added at 600 and the
cells removed, moved and resized at 0. Filler cells are not counted.

A net is rerouted when it gains or loses a pin. These are about 250 new
nets, the 34 request register outputs, the 16 over-limit bits, the two
resets, two clock nets, the scan enable, the 17 read data and interrupt
inputs that move behind an OR, and the 32 chain links that a new flip-flop
splits. That is about 360 nets. The router may also reroute neighbours of
new cells to free their pins, so the bound on nets rerouted is 1,000.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - New path
     - Budget
   * - request registers to the new registers and read data
     - 943.4 - 28 = 915 ps less clock-to-output and setup; the 1.0 read
       data paths have +139 ps, and one OR adds about 25 ps
   * - over-limit bit to status register
     - 915 ps, over up to 250 um of wire from the south edge (bits 0 and 1
       are registered near the west end); the 1.0 ``OVER_LIMIT`` read path
       already takes this route
   * - over-limit bit to the status gate's enable
     - 915 ps less the gate's clock lead of about 40 ps over its registers
   * - new registers to ``irq_o``
     - 895 ps between ``clk_core`` and ``clk_axi`` (section Budgets); the
       1.0 path has +530 ps
   * - hold into the gated registers
     - 8 ps of uncertainty plus the gate's clock delay, mended by delay
       buffers where the router's repair finds a miss

What can't be kept
~~~~~~~~~~~~~~~~~~

The ECO keeps the ports, pin shapes, pin order, outline and the placement
of every 1.0 cell. Every 1.0 cell is locked while the new cells are
legalized, and every 1.0 cell and untouched 1.0 net is marked don't-touch
while the new logic is repaired, so repair only adds buffers on new and
touched nets. It can't keep the netlist or its logic, because the
function changes, and it can't keep the base layers or the wires, because
new cells are placed and new and touched nets are routed. Filler cells
are removed where new cells go and placed again after them.

Speed grade (release 2.0)
-------------------------

Release 2.0 runs the release 1.1 block at 1.2 GHz for the SoC's faster
part. The function, the registers and the cycle behaviour at every port are
those of release 1.1, so doc/interface.rst holds unchanged apart from the
clock periods, and ``BLOCK_ID`` reads 0x4257_1110 as in release 1.1: the
speed grade is a different implementation of the same revision, and the top
level tells the two parts apart by their own identity, not by this
register. The layout keeps the base outline and puts every pin where the
1.1 base layout has it, so the top level can take it in place of 1.1. The
narrow outline is not part of this release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk_core_i`` period
     - 943.4 ps
     - 833.3 ps
   * - ``clk_axi_i`` period
     - 1,886.8 ps
     - 1,666.6 ps
   * - tap input and over-limit output delay (65 %)
     - 613.2 ps
     - 541.6 ps
   * - AXI4-Lite and ``irq_o`` delay
     - 850 ps
     - 850 ps
   * - tap pin to capture flip-flop
     - 302 ps, less setup and offset
     - 833.3 - 541.6 - 28 = 263.7 ps, less setup and offset
   * - between ``clk_core`` and ``clk_axi``
     - 895 ps
     - 833.3 - 28 - 20 = 785 ps
   * - bank loop
     - 620 ps
     - 833.3 - 28 - 240 - 55 = 510 ps

The limits are those of signoff/bwm-fast.limits.toml. The shift mode keeps
the functional tap and over-limit budgets, at 541.6 ps.

Sources
~~~~~~~

The speed grade is built from a copy of the project in which make applies
the 1.1 patches of eco/ and then those of fast/, as for release 1.1, so
that rtl/, eco/ and the flow of releases 1.0 and 1.1 stay as released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - fast/rtl.patch
     - none (empty); see below
   * - fast/constraints.patch
     - core period 833.3 ps in both modes; every budget that follows the
       period follows it
   * - fast/flow.patch
     - the base outline as a fixed size, the memory clock pins and the tap
       valid branches (section Clocking of the speed grade), the routing
       reserve of the global route
   * - fast/checks.patch
     - the floorplan check takes the fixed outline
   * - fast/design.patch
     - the design description's clocks at the new periods
   * - fast/fast.mk, fast/design_json.py
     - the copy, its build and its sign-off

RTL
~~~

The 1.1 RTL synthesized at 833.3 ps and placed in the base outline, with
scan flip-flops, clock gates, 5 % OCV and 28 ps of uncertainty, has +7.8 ps
of setup slack at the slow corner, so placed timing is within 5 % of the
period and no path calls for an RTL change (runs/14_speed_grade.rst). The
1.0 netlist's +28.2 ps at 943.4 ps does not carry over, because synthesis
at the shorter period maps the adders and comparators for it. The bank's
select and 44-bit add took 520 ps in the 1.0 netlist, and the bank loop is
no longer among the paths within 60 ps of failing.

One RTL change was tried and dropped. The filters' address compares were
written as balanced trees, because synthesis had mapped them to ripple
chains of 13 gates, the longest paths at global route. Placed slack rose to
+32.1 ps, but the netlist grew by 5,800 cells and global routing overflowed
on four and five gcell edges, so the compares stay as in release 1.1.

Clocking of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are built as in release 1.1 with two changes, each against a
hold check that put hold buffers on a setup-critical path.

The memory clock pins are fed from the clock net three levels above their
nearest leaf, each through a buffer of its own at the pin. In release 1.1
they hung one level lower, at the registers' latency, and the memories' 50
ps hold time then asked for hold buffers on about 250 memory inputs. Two of
them stood on the bank loop's write data (``hold6765`` and ``hold6766``,
72 ps at the slow corner), for the hold check at ``wdata_in[17]`` of bank 0
on the forward path from ``written_word[17]``, with the write clock 22 ps
after that register's clock at the fast corner. Fed higher, each memory
takes its edge 37 to 82 ps before the mean register arrival at the fast
corner (72 to 143 ps at the slow corner). Three hold buffers are left on
memory inputs in the final layout, against 227 in release 1.1. The
memory's read and write clock pins move together, so the loop through the
memory keeps its budget. The address inputs had over 400 ps of setup slack,
and the read data leaves as much earlier. The paths out of the memories
start with the memories' own clock-to-output, so they keep over 100 ps of
hold slack at the fast corner.

Each tap's valid flip-flop (``u_capture.cap_valid_o``) gets a buffer of its
own at the port, beside the port buffer that feeds the capture clock gate's
enable. The flip-flop's hold check, with a minimum input delay of 0 and its
clock about 23 ps after the register that the input delay counts from,
asked for hold buffers, and in release 1.1 they stood ahead of the shared
port buffer (``hold7885`` and ``hold7886``, 61 ps), so they also delayed the
gate's enable. The gate's own hold check had 79 ps to spare. With a branch
of its own the flip-flop's hold buffers stay on that branch.

Floorplan and routing of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is built as for release 1.1 in the fixed base outline of 415
rows of 4,150 sites, and the macros and fences follow from the netlist in
the same way. The final layout fills 55.7 % of the core, about as much as
release 1.1 (55.5 %). At the shorter period, though, repair buffers the tap
broadcast more, and its trunks and buffers crowd the middle of the tiles.
At the flow's placement density of 0.62 global routing ended with one to
five gcell edges a track over the reserve, all on M4, each with free tracks
left. The speed grade places at a density of 0.58 and keeps a
routing reserve of 15 % on every layer and 10 % on M4 in the global route.
The detailed route ends with no violations.

What the top level sees
~~~~~~~~~~~~~~~~~~~~~~~

The pins, outline, function and cycle behaviour are those of the 1.1 base
layout. The timing model, the clock latency and the power differ
(doc/integration.rst, section Release 2.0).

Narrow speed grade (release 2.1)
--------------------------------

Release 2.1 is the 2.0 speed grade laid out in the narrow outline of
release 1.1, so that the top level can take either grade in either
floorplan. The netlist is the 2.0 synthesis of the 2.0 sources, unchanged
(58,691 cells), and the limits are those of release 2.0
(signoff/bwm-fast-narrow.limits.toml). The core is 207.792 x 112.050 um
(415 rows of 3,848 sites) and the die 212.112 x 114.210 um, as in the 1.1
narrow layout, and every pin shape stands where that layout has it. The
scan netlist and macros fill 55.26 % of the core, against 55 % for the 1.0
netlist. The floorplan, clocking, placement and routing are this release's.

The build copies the speed grade's tree and applies the patches of
fast-narrow/ (``make fast-narrow-source``). It takes the 2.0 netlist and its
stamp from the speed grade's build and stops if the copy's own synthesis
inputs differ from it.

Floorplan
~~~~~~~~~

The floorplan follows the 1.0 rules in the fixed narrow outline. The eight
tile columns are 21.776 um wide, from y = 5.40 um, and the hub takes the
east from x = 176.37 um. The bank memories stand back to back across the
tile boundaries at y = 73.44 um and the record memories against the east
edge. The capture band (rows 0 to 11, to x = 192.62 um) is split into one
fence per tap, from the tap's first pin to the next tap's, and each holds
the tap's 53 data flip-flops, its valid flip-flop, its two over-limit
flip-flops and its clock gate. Under one fence for the whole band, as in
release 2.0, a tap's flip-flops spread over up to 100 um.

Clocking of the capture stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap's clock gate is placed at the centre of its fenced flip-flops
before the tree is built, so the tree below it is one buffer level where
release 2.0 had four. Where the tree builder still puts a root buffer
between the gate and its leaf buffers, that buffer is taken out after the
tree is built. The gates take their clock 67 to 73 ps before the register
mean at the slow corner (release 2.0: 94 to 130 ps), and the capture
registers clock within 6 ps of the mean.

The capture registers still need hold buffers on their port paths. A
tap's input delay counts from the mean with a minimum of 0, and without
buffers the hold check needs the register to clock about 30 ps before the
mean at the fast corner. Sign-off holds the registers on port paths within
5 % of the period (41.7 ps) of the mean at every corner, and at the slow
corner the offsets are about 1.6 times those at the fast one, which leaves
about 26 ps at the fast corner. Gates for each dozen flip-flops, and gates
hung higher on the tree, both took the registers earlier, but the first
could not be proven equal to the RTL and the second did not hold once the
placement changed (runs/16_narrow_speed_grade.rst).

The memory clock pins are fed as in release 2.0, through a buffer of their
own from the tree net three levels above the nearest leaf, but never from a
net whose driver stands more than 40 um from the pin, nor from the clock
port's own net. In the narrow outline some of those nets spanned several
tiles, and the buffers' inputs took up to 152 ps of transition. The tap
valid branches are fed as in release 2.0.

Scan chains
~~~~~~~~~~~

The chains are stitched as in release 1.0, with each synchronizer's second
stage behind its first. Each chain's band of flip-flops now counts a first
stage with its partner and skips the second stages, so that the chains
stay even after that move: 768 to 769 flip-flops, where the 1.0 rule gave
745 to 786 (5.5 %) in this placement.

Routing
~~~~~~~

The global route keeps the 20 % reserve of releases 1.0 and 1.1 on every
layer. In the narrow outline the gcell edges over that reserve lay at y =
52 to 59 um in the tiles, and the wires through them were mostly the
configuration bus (write data, byte strobes, register selects and the
read-back of ``cfg_rdata_o``), where it meets the tiles' limit, mask and
read-back registers at the height of the roller. The tap broadcast runs
lower, at 16 to 52 um. Those 1,792 registers are padded by six sites on
each side through placement, which spreads them and their bus over more
rows. The edges closest to the reserve are then the tap broadcast's, over
the compares near the tile boundaries, a track from the reserve. The
placement density stays at 0.58. The same measure on the 2.0 layout shows
the configuration bus, not the broadcast, in the tile middles, so the
section Floorplan and routing of the speed grade most likely names the
wrong bus for the edges that release 2.0 met.

What the top level sees
~~~~~~~~~~~~~~~~~~~~~~~

The pins, outline, function and cycle behaviour are those of the 1.1
narrow layout, and the timing figures those of release 2.0. The timing
model, the clock latency and the power differ (doc/integration.rst,
section Release 2.1).

Spare cells (release 2.2)
-------------------------

A late change to a monitor block lands where software meets the logic: the
register and AXI4-Lite logic, the interrupt and record logic, the over-limit
path from the rollers to the capture row, and the rollers with their limit
registers. The tap broadcast and the counting pipeline are wide and regular,
and change rarely after tape-out. Release 2.2 therefore places spare cells in
clusters whose pitch follows that data flow, so that a change can be made in
the metal and via layers alone on the base masks of the spare-cell layout.

Every cluster holds every kind of cell below, in the LVT flavour that the
flow uses for most cells. The kit has no two-input multiplexer, so AO22 takes
its place.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14

   * - Kind
     - Cell
     - Full cluster
     - Dense cluster
   * - Scan flip-flop
     - SDFHx1
     - 2
     - 4
   * - NAND2, NOR2, AND2, OR2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2 each
     - 3 each
   * - Inverter
     - INVx1, INVx2
     - 2, 1
     - 3, 1
   * - Buffer
     - BUFx2, BUFx4
     - 4, 2
     - 8, 2
   * - AO21, OA21
     - AO21x1, OA21x2
     - 1 each
     - 2 each
   * - XOR2, XNOR2
     - XOR2x2, XNOR2x2
     - 1 each
     - 1 each
   * - Multiplexer
     - AO22x1
     - 2
     - 2
   * - Total
     -
     - 25
     - 38

The buffers are sized from the 2.1 layout's hold repair. It holds 4,357
hold buffers (BUFx2 and BUFx4) in 2,863 chains, 1.5 buffers for each
repaired path and up to five, and 0.35 for each flip-flop. A cluster
therefore holds two BUFx2 for each spare flip-flop, for the hold of a new
register-to-register path, and two BUFx4 to drive a long new net for setup.

The clusters stand on a grid in four regions of the narrow core:

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 14 10

   * - Region
     - Extent (um)
     - Cluster
     - Pitch (um)
     - Clusters
   * - Hub
     - x 150 to the record memories, y 34 to the core's top edge
     - dense
     - 15 x 15
     - 15
   * - Capture row
     - the whole width, 0 to 6 um north of the capture fences
     - full
     - 26
     - 8
   * - Rollers
     - x up to 150, y 54 to the top edge (clear of the bank macros)
     - full
     - 25 x 26
     - 12
   * - Tap broadcast
     - x up to 150, between the capture row and y = 54, and the hub's
       south part
     - full
     - one in the middle of every other tile, one in the hub's south
     - 5

A cluster's centre that falls on a macro or its 3 um halo is moved to the
nearest point off it. Over the tap broadcast the clusters stand in the middle
of the tiles, because the broadcast's tightest routing edges lie over the
compares at the tile boundaries (section Narrow speed grade). With this grid
every point of the core lies within 28.2 um of a cluster that holds every
kind, against a rule of 30 um, and the 1,195 spares are 1.71 % of the logic
cells (the rule is 1 to 2 %).

Each spare's signal inputs are tied low by tie cells of its own cluster
(TIELOx1, at most 24 inputs a tie), and its outputs are left open. Every
spare is named ``spare_c<cluster>_<kind>_<n>``, and a change keeps the
names. The gates and ties carry ``dont_touch``. The flip-flops don't, since
the tree builder stops on one.

Each spare flip-flop hangs on an ungated leaf net of the clock that it would
serve: ``clk_core`` for all but four, and ``clk_axi`` for two in each of the
two hub clusters among the AXI4-Lite registers. A spare on a gated leaf would
stop with its gate, while a new register of a change must see every core
edge. Each flip-flop is linked into a chain ahead of a flip-flop of its own
clock, whose predecessor is a flip-flop of that clock too, in the shortest
chain within 40 um. A change that uses one therefore keeps full scan and
adds no clock change to a chain. Its D input is tied low and its scan enable
is its neighbour's.

The spares go into the routed 2.1 layout, with no 2.1 cell moved or removed
(``make spares-layout``, spares/insert_spares.tcl). The clusters take free
sites, where the fillers stood. Only the new nets, the nets whose pins
changed (leaf clock nets, scan links and scan enables) and the 2.1 nets whose
wires on M1 to M2 crossed a new cell are routed again. Every other 2.1 wire
is held as it is. A first attempt created the spares after the 2.1 global
placement and ran the rest of the flow again. Its routes crossed the 20 %
reserve on one broadcast edge in two of three runs, and it moved every 2.1
wire (runs/18_spares_and_metal_change.rst).

Metal-only change (release 2.2)
-------------------------------

The change sets bit m of ``OVER_LIMIT_STATUS`` on a rise of
``over_limit_o[m]`` and reads ``MINOR`` 2 in ``BLOCK_ID`` (interface page,
section Over-limit interrupt). In the RTL (metal/rtl.patch) a new register
``over_limit_prev_q`` keeps the over-limit bits of the previous core edge, on
the ungated core clock and cleared by the core reset, and the set term
becomes ``over_limit_i & ~over_limit_prev_q``. The status register's clock
gate keeps its enable, because with the gate open and no rise and no clear
the register holds.

On the spare-cell layout the change is made by ``make metal-layout``
(metal/over_limit_rise.tcl) on spares alone, every base layer as it was:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Logic
     - Mapping
     - Spares for 16 bits
   * - ``over_limit_prev_q[m]``
     - a spare flip-flop, already on an ungated leaf and in a chain, fed the
       over-limit copy that the status logic reads
     - 16 SDFHx1
   * - its core reset
     - OR2 (or AND2) of that copy with a nearby copy of the reset
     - 16
   * - the rise
     - OR2 (or AND2, by the copy's polarity) of that copy with the spare's
       QN, taking the status logic's pins off the copy
     - 16
   * - ``BLOCK_ID`` bit 13
     - NOR2 of proven word-0 and block-read decodes gives the select, and an
       AO21 adds it, under the reset, to the bit's next state
     - NOR2, AO21
   * - ``BLOCK_ID`` bit 12
     - an OR2 holds the output of the AND gate that takes the word-0 decode
       at 1 while the select is 1
     - OR2

Each spare is the nearest free one of its kind to the logic that it serves.
The two decode nets are found by simulation of the spare-cell netlist and
kept only where they are proven equal to the decode over every pattern of
the signals that they depend on (metal/find_nets.py). Only the nets that the
change touches are routed (``scripts/route_changed.tcl``). Every other net
is held as special wiring that the router can neither rip up nor route
around, and the final DEF takes the new wiring of the touched nets alone
(``scripts/splice_def.py``). ``make metal-rerouted`` then compares every
net of the two final layouts and requires the nets whose wiring changed to
be exactly the touched nets. The final netlist is proven equal to the
synthesis of the changed RTL, and ``make base-layers`` requires every base
layer of the two GDS files to be equal.

Memory clock gating (release 2.3)
---------------------------------

Release 2.3 is a new base-layer revision of the narrow speed grade with the
release 2.2 function, in which each memory clock pin is gated by the
accesses that it serves. Its limits are those of release 2.1 with a goal of
at most 75.0 mW on the whole workload run
(signoff/bwm-fast-narrow-lowpower.limits.toml). The RTL is the speed
grade's with the 2.2 change's patch (metal/rtl.patch) and the patch of
lowpower/rtl.patch. The build copies the narrow speed grade's tree and
applies both (``make lowpower-source``).

Why
~~~

The 2.2 power report (typical corner, workload run, sign-off run of the
metal-only change at aa08f25) reads 108.2 mW, of which the macros draw
81.4 mW. The macros' Liberty gives 1.345 pJ on each edge of each clock pin,
whatever the enables are, which is 3.23 mW a pin at 1.2 GHz and 58.1 mW for
the 18 pins: 51.7 mW on the 16 pins of the eight bank memories and 6.5 mW on
the two record memories. The other 22 mW is the fixed macro power of section
Power grid, which no design change moves. In 2.2 every bank memory takes
both clock pins on every core edge, with ``ren_in`` and ``wen_in`` tied to
1, and the record memories take every edge, though they are accessed only
when a record is written or read.

Rules
~~~~~

Every port, software-visible register, count, stale word that is read, and
cycle stays as in release 2.2. The bank's internal state differs: the
memory and the valid vector take a run's sum at its last update only.
``BLOCK_ID`` reads 0x4257_2110, since it names the programming model, which
does not change (interface page, section Block registers).

In the bank, drain d is the one whose registers (``drain_monitor``,
``drain_bucket``, ``drain_bytes``, ``drain_requests``) hold it in cycle j.
Its read is registered by the memory at the edge that ends cycle j, and its
write, if any, at the edge after.

* **Empty drain.** A drain is empty when both its byte and its request count
  are 0. An empty drain is skipped, unless it is the monitor's first update
  of the bucket (its bucket differs from ``last_bucket`` of its monitor),
  which restarts the word at 0 and is performed. ``last_bucket`` follows
  every drain, skipped or not.
* **Skipped drain.** A skipped drain is a bubble: it writes nothing, marks
  nothing valid and loads no forward word (``written_word`` keeps its
  value). It still hands the roller its update, which adds 0, as in 2.2.
* **Forward.** A performed drain that is not a first update forwards from
  ``written_word`` when its word is the word of the previous performed
  update: the update in the bank in cycle j if that one is performed, else
  the last performed update before it (``performed_address``). Otherwise it
  reads the memory. The last write to its word then came from an update at
  least two drains earlier, so the memory holds it at the read.
* **Write.** A performed update d is written to the memory unless the next
  drain (d+1) is performed and is of the same word. That drain forwards d's
  sum from ``written_word`` and writes its own, so a monitor's run of
  updates to one word writes the memory once, at the run's last update. A
  skipped drain d+1 takes nothing over, so d is then written. The last
  performed update of a word is therefore always written, and a read of the
  word, which follows a performed update of another word, sees it.
* **Valid.** A word is marked valid only by a write to the memory. The valid
  vector is cleared by the core reset, and so are ``written_word`` and
  ``performed_address``, so after a reset the previous performed update
  reads as word 0 with a zero sum. That is the sum of every word after a
  reset, since none is valid yet, so a forward from it is correct. A word that is not valid reads as 0,
  as in 2.2, so the memory needs no clearing and no result depends on its
  contents after power-up.
* **Read clock.** A bank memory's read clock (``rclk``) opens at the edge
  that ends cycle j only when drain d's read is used: d's word is valid, and
  d is a first update (which takes the stale word) or a performed drain
  that does not forward. This is the D input of ``take_memory`` or
  ``take_stale``.
* **Write clock.** A bank memory's write clock (``wclk``) opens only for a
  write: at the edge that ends cycle j+1 when d is performed and drain d+1,
  in the drain registers in cycle j+1, is not a performed drain of d's word
  (``write_used``).
* **Record memories.** Each record memory's clock (``clk``) opens only in
  the cycles of its ``ce_in`` (``ram_enable``: a record write or a word-0
  record read).
* **Gates.** Each memory clock pin sits behind its own clock gate, the
  project's wrapper ``bwm_clock_gate`` (an ``ICGx1`` in the netlist, which
  the clock tree step resizes to ``ICGx5`` for the 18 gates that drive
  memory clock pins), with ``scan_en_i`` as its test enable. Each gate is also enabled while the core reset is
  asserted (plan review R5), so that a memory sees every edge during the
  reset, as every gated register does. The reset term is the core reset
  after its synchronizer, a register output, like every other enable. The memories' own enables
  (``ren_in``, ``wen_in``, ``ce_in``, ``we_in``) stay as in 2.2.
* **Enables.** Every enable comes from registers through a shallow decode:
  the empty compare of the drain registers (18 bits), the first-update
  compare (5 bits), the forward compare (6 bits, behind a 2:1 select of
  registered addresses) and the valid bit of the drain's word (a 64:1
  select on the drain registers) for the read clock, the same compares and
  ``update_performed`` for the write clock, and the record memory's enable
  (two levels). No enable takes the sum of the add,
  since the memory clocks, and so the gates, take their edge before the
  register mean (section Clocking of the speed grade).

The model counts on tests/cases/workload.txt (``make lowpower-memory-use``)
give the share of cycles in which each clock is open; runs/20 has them
beside the shares measured on the sign-off run's activity.

Clock tree
~~~~~~~~~~

Release 2.1 fed a buffer at each memory clock pin from the clock net three
levels above the nearest leaf, or lower where a net farther up has its
driver more than 40 um from the pin. A gate in that buffer's place came out
30 to 55 ps later than 2.1 at the slow corner, since a gate is slower than a
buffer, and 205 hold buffers then ended on memory inputs against 2.1's 125.
Instead, both gates of a memory stand beside the tree buffer that drives the
net from which 2.1 fed the pin, and take that buffer's own input net, so
that each gate stands in for one tree buffer. A BUFx12f at each pin, as in
2.1, drives the pin from the gate. The gates are ICGx5 cells, which drive
the wire to the pin's buffer (up to 60 um, so the reach for the gates is 60
um) within the transition limit. Each gate's clock pin loads its net as
much as a tree buffer does, and the nets that fed four memories' gates
reached 80 ps of transition, so the driver of each net that feeds gates is
upsized to BUFx24, whose input load is that of a BUFx12f. A memory's read
and write gates share their net, their cell and the buffer type at the pin.
Their paths part at the gates, one level higher than in 2.1, so the bank
loop from the read clock to the write clock loses the derate on the gates
and the pin buffers, which ``make lowpower-memory-timing`` measures. The
gates are hung and the feed drivers upsized after the tree is balanced; the
clock tree slew check and the sign-off skew and port checks measure what
that moves.
The gates' clock pins are taken off the clock before the tree is built, as
the memory pins were in 2.1, and hung on it after.

Power estimate
~~~~~~~~~~~~~~

From the 2.2 report and the model's shares: record memories −6.3 mW, bank
reads −23 mW, and the gates and enables +1 mW. A write for every performed
update would save 13 mW on the whole run but only 6.5 to 8.6 mW while the
taps are busy, where 58 to 99 % of the drains are performed. That gives
about 67 mW on the whole run, against the goal of 75.0 mW, and about 78 mW
in the traffic window (2.2: 113.0 mW there). With one write for a run of
updates to one word, the write clocks are open in 10 to 16 % of the run's
cycles and 13 to 22 % of the window's (model counts), which gives about 57
mW on the whole run and about 64 mW in the traffic window. All power
figures rest on the macros' typical views and are estimates. The
sign-off figures are in runs/20.

Verification
------------

A Python reference model (model/bwm_model.py) follows this specification and
the interface page edge by edge. Its generator (model/gen_cases.py) writes
constrained-random and directed stimulus with the expected port and register
results into tests/cases/, from fixed seeds, and the model's unit tests are in
model/tests/. This follows "Guidelines for FPGA Gateway Development in
LHCb", section 3 "Simulations", where stimulus comes from an outside
generator with a stated data format and a checker.

The self-checking testbench (tb/bwm_tb.sv) is written from this
specification and the interface page, not from the RTL. It reads a case file for
each run, drives the taps and the AXI4-Lite port and scores each result.
The reset runs are built into the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Review finding
   * - ``workload``
     - all taps valid in each cycle for two full windows at L = 64. It
       prints ``FIGURE records_per_cycle`` from the request count that the
       block reports, which must be 8, and gives the activity for power.
     - R2
   * - ``random``
     - random filters, traffic and limits, over-limit bits checked in each
       cycle, one change of ``BUCKET_LENGTH``
     -
   * - ``drain_slots``
     - a match at each of the 16 slot positions, and one in the drain slot
       of its pre-counter
     - R2
   * - ``tick_edge``
     - records in each cycle around ticks and a wrap, with the bucket
       attribution
     - R3
   * - ``window_wrap``
     - full traffic on all 16 monitors across three wraps, all records
     - R1
   * - ``idle_tap``
     - one record on a tap that then goes idle counts once
     - R4
   * - ``bank_forward``
     - updates of one bucket word at distances 1 and 2
     -
   * - ``limits``
     - over-limit set and clear for bytes and for requests at their edges
     -
   * - ``registers``
     - reset values, byte strobes, RW1C, unmapped addresses, record latch and
       SLVERR rules
     - S2
   * - ``reset_core``
     - core reset in mid-traffic and in each cycle of a transfer, at its
       minimum length, and an access right after it
     - R6
   * - ``reset_axi``
     - the same for the AXI reset, with no stale response after it
     - R6, S2
   * - ``reset_sys``
     - system reset at many phases against the core clock, timestamps neither
       mixed nor decreasing
     - R7

Release 1.1 keeps the twelve runs. Its bench, model and cases are patches
in eco/, written from this specification and the interface page by another
author than the RTL patch, and the bench reads the patched cases from the
folder that ``+cases`` names.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What release 1.1 adds
     - Review finding
   * - ``limits``
     - each status bit set at its edge, a read and a clear swept across a
       set, a clear while still over and after the drop, byte strobes on the
       clear and on the enable, enable masking, the exact ``irq_o`` rise,
       and both interrupt sources at once
     - U2
   * - ``registers``
     - ``BLOCK_ID`` 0x4257_1110, reset values and byte strobes of both new
       registers, the next unmapped addresses
     - U5
   * - ``reset_core``
     - both registers cleared by a core reset in mid-traffic, and read as 0
       with ``irq_o`` low right after a reset of minimum length
     -
   * - ``reset_axi``, ``reset_sys``
     - both registers kept through each reset in mid-traffic, read right
       after a reset of minimum length, and ``irq_o`` from the over-limit
       source alone
     - U3

The metal-only change of release 2.2 keeps the twelve runs. Its bench,
model and cases are patches in metal/, written from the interface page, and
a bench of the status register alone (tb/bwm_regs_tb.sv) checks it edge by
edge, where the ports leave a write's core edge free.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What the release 2.2 change adds
     - Review finding
   * - ``limits``
     - one rise of each monitor at a time, a clear wholly after every set
       while all bits stay over (bits read 0, ``irq_o`` falls and stays low),
       two rises of every bit between reads, and a clear swept across the
       set edge, either outcome taken where the window holds it
     - X3
   * - ``registers``
     - ``BLOCK_ID`` 0x4257_2110
     - X1
   * - ``reset_core``
     - a core reset while the bit and ``over_limit_o[0]`` are 1, the bit 0
       after it and set again at the next rise
     -
   * - ``bwm_regs_tb``
     - the set at k+1 and not at k, a set and a clear at one edge leaving 1,
       a clear one edge after the set leaving 0 while over, a second rise,
       a one-edge pulse, byte strobes, the interrupt level, a core reset and
       6,000 random edges; ``make metal-regs-bench-bad`` runs it on a copy in
       which a clear wins and requires it to fail
     - X3

Release 2.3 runs the 2.2 bench unchanged on its RTL and netlists. Because
the gating changes nothing at the ports, its own tests stand beside that
bench, each written from the section Memory clock gating:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Review finding
   * - ``bank_gaps``
     - an extra run of the 2.2 bench (lowpower/cases.patch): in every
       monitor, empty taps between loaded taps of one bucket word, through
       a wrap that splits a monitor's run of drains, with the sums, the
       over-limit bits and the expiries checked
     - Y1
   * - ``bwm_bank_tb``
     - the 2.3 bank beside the 2.2 bank on 20 to 60 % empty drains, ticks,
       wraps, whole idle buckets, one-edge resets at every slot phase and
       unequal random memory contents, every output compared on every
       edge; each memory clock checked against its rule on every edge; bad
       inputs for Y1, Y2, a read clock never gated, a wrong merge, a skipped
       empty first update and a forward word kept through a reset, each of
       which must fail
     - Y1, Y2, Z3, Z4, Z7
   * - ``bwm_records_tb``
     - each record memory's clock against its enable on every edge, with
       random wraps and record reads; a bad input with the enables held at
       1 must fail
     - Z4

Sign-off runs the bench on the RTL and on the netlists from random start
states, measures coverage and draws mutants. It also checks equivalence, the
crossings, timing in both modes at the slow and fast corners, the layout,
the power grid and the IR drop. Scripts of the project cover the rest:

* a scan shift simulation through every chain, which reports the chain
  lengths,
* a short four-state simulation in which no control output is unknown after
  reset,
* the SLVT share of the cells,
* the floorplan check (checks/floorplan_check.py) for utilization,
  keep-outs, pin sides, the eastern-tenth rule, macro orientation and
  routing layers,
* the slew at every pin of the clock trees of the final layout, at each
  corner and in each mode, against the clock transition limit.

Results are recorded in runs/ and in the README's table of targets.

Known weaknesses
~~~~~~~~~~~~~~~~

One mutant of the drawn 30 survives every run: the clock of the record sums
memory inverted at its pin. The memory's inputs come from registers of the
rising edge, so a falling-edge memory takes the same address, data and
enable half a cycle earlier, and its read data is ready half a cycle
earlier too. It would return other data only to a second read of another
word in the very next cycle, and the record reads are never closer than two
``clk_axi`` cycles apart. No test at the ports can therefore see it in a
simulation without delays. Timing sign-off, which times the memory's pins
against the rising edge, is what guards this connection.

Further draws of mutants against the release 1.1 bench (seeds 2 and 3 of
the sign-off command) left three more that no test at the ports can see.
The bank's ``last_bucket`` reset constant only marks monitor 8's first
drain after a core reset as a first update, which copies a zero sum into a
closed-window register that already holds zero. Bit 38 of the record's
fixed-window bytes stuck at 0 is never 1, because a window holds at most
32 x 65,535 x 8 x 255 bytes, below 2^32. Bank 6's memory clock inverted
is the same case as the record sums memory above, since the bank forwards
the word that it writes. The record read check of the ``reset_sys`` run
needs reads that fall inside the writer's burst, and it fails, rather than
passing, when the slave's latency no longer lets them.

The bench drives ``clk_core_i`` and ``clk_axi_i`` with coincident edges,
except that the ``reset_core`` run raises ``clk_axi_i`` 5 to 20 ps ahead at
one edge and drops ``reset_core_n_i`` between the two rises. Elsewhere the
20 ps allowance between the two clock pins is checked by timing alone, and
the two-sample agreement of the timestamp is checked only as far as a
simulation without metastability can show it.

When the synchronized core reset is asserted at the core edge between two
``clk_axi`` edges, a ready raised one ``clk_axi`` cycle earlier still
completes its handshake at the next ``clk_axi`` edge, at which the core
registers clear, and the transfer is answered with SLVERR. The bench's
ready check starts one ``clk_axi`` edge after that edge, so it does not see
this case. The ready gate's latch is the kit cell in the RTL, so that every
simulator gives a flip-flop on its opening edge the old value, as the
netlist does. Synthesis warns that an RTL simulation may show either value
there.

The speed grade's bench is the locked release 1.1 bench at 833.3 ps. Its
tightest paths are the tap inputs into the capture clock gates and the tap
broadcast into the filters' address compares, which stay ripple chains.
The capture data flip-flops keep four or five hold buffers on their port
paths, with 40 ps or more of setup slack. The global route of the speed
grade keeps a smaller reserve (15 %, 10 % on M4) than that of releases 1.0
and 1.1 (20 %), so an ECO on it has less room to route.

The narrow speed grade of release 2.1 keeps the 20 % reserve, but gcell
edges over the tap broadcast's compares stand a track from it, and small
changes to the clock tree put one to four of them over in the attempts of
runs/16_narrow_speed_grade.rst. Its capture registers keep 1,214 hold
buffers on their port paths, because the sign-off bound on port registers
(41.7 ps) leaves too little room to clock them early enough. Its memory
clock buffers reach no farther than 40 um for a tree net, so some memories
clock at the register mean and 125 hold buffers end on memory inputs.

The low-power revision of release 2.3 changes nothing at the ports, so a
mutant of its gating (an enable stuck at 1, a lost reset term) is seen only
by the bank and record benches. Sign-off draws its mutants in the block's
RTL and runs those benches unmutated, so such a mutant, if drawn, survives
there. Its gates are hung on the tree, and the feed drivers upsized, after
the tree is balanced; the register latency spread of the final layout is
measured rather than rebalanced (port skew 12.8 ps). Its placement needed a
density of 0.56, since the tile middles went over the routing reserve at
0.58, and its thinnest hold slack (+3.9 ps) is on a tap capture register's
port path.

Base revision of release 2.3 (release 2.4)
------------------------------------------

Release 2.4 lays out the netlist of release 2.3 in the locked base outline,
with every pin where release 2.0 has it, so that a quadrant can take the
low-power function in either outline. Its RTL, registers, ``BLOCK_ID``
(0x4257_2110) and netlist are those of 2.3. The netlist file is the 2.3
synthesis byte for byte: ``make lowpower-base-netlist`` copies it with its
stamp, requires the copy's own synthesis stamp to match, and compares the
two files by SHA-256. Its limits are those of 2.3 in the base outline
(signoff/bwm-fast-lowpower.limits.toml). The build copies the 2.3 tree and
applies the patches of lowpower-base/ (``make lowpower-base-source``); its
routed layout lands in build/bwm-fast-lowpower-route and the final layout,
with spares, in build/bwm-fast-lowpower.

Differences from the narrow layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Item
     - 2.3 (narrow)
     - 2.4 (base)
     - Reason
   * - Core
     - 207.792 x 112.050 um
     - 224.100 x 112.050 um
     - the locked outlines
   * - Pins
     - as in 2.1
     - as in 2.0, shape for shape
     - the two outlines' pin rules
   * - Macros
     - floorplan rule of 2.1
     - floorplan rule of 2.0
     - the banks stand 0.05 to 0.32 um east of 2.0's, because the rule
       sizes the tile columns from the netlist's hub area (23.862 um
       against 23.814 um); the record memories stand as in 2.0
   * - Placement density
     - 0.56
     - 0.56
     - at the speed grade's 0.58 the global route ended one gcell edge
       over its reserve in the middle of tile 5
   * - Global route reserve
     - 20 % on every layer
     - 15 %, and 10 % on M4, as in 2.0
     - at 20 % the global route ended four gcell edges over in the
       middles of tiles 4 and 5
   * - Memory clock gates
     - nearest leaf's feed
     - nearest leaf whose feed lets the gates stand within 60 um of the pin
     - in one base tree a record memory's nearest leaf hung from a buffer
       70 um away
   * - Spare regions
     - the 2.1 corners
     - found in the layout
     - the 2.1 corners gave 1,410 spares (2.00 %) in the base core and put
       AXI spare flip-flops over tile 7

Memory clock gates
~~~~~~~~~~~~~~~~~~

The gates follow the 2.3 order. Their clock pins are taken off the clock
before the tree is built, each memory's two gates are hung beside the tree
buffer that drives the memory's feed net, on that buffer's input, with a
BUFx12f at each pin, and the drivers of the nets that feed gates are then
upsized to BUFx24. The feed net is found as in 2.3, from the nearest leaf
up to three levels, stopping below a net whose driver stands more than
60 um from the pin.

The base tree has fewer levels over the same span than the narrow one, so
the walk can end on a leaf net whose own driver stands far from the
memory. The flow therefore takes the leaves in order of distance and uses
the first whose feed lets the gates stand within 60 um of the memory's
clock pin and off the clock port's net, which is the root buffer's input.
It stops the build if none does. The released run took the nearest leaf
for every memory. The gates of bank 6 and the stamp memory hang on a net
of the first level below the root buffer, 37.6 and 53.5 um from their
pins, so those two memories take their edge earliest (runs/22).

Spare regions
~~~~~~~~~~~~~

The spare rule of release 2.2 keeps its cluster contents, pitches and
reach. With ``SPARES_REGIONS=derived`` its corners come from the layout
itself. The hub starts at the west edge of the bank pair of tiles 6 and 7,
because the routed database holds no tile fences and the bank pairs stand
on every other tile boundary. The rollers start halfway up the tiles above
the capture fences, and the broadcast clusters and the hub's south edge
stand in the middle of the southern half. The AXI spare flip-flops go into
the two hub clusters nearest the median AXI register, found by tracing
``clk_axi_i`` through its buffers and gates. Releases 2.2 and 2.3 keep the
2.1 corners, so their layouts are rebuilt byte for byte. In the base core
the rule gives 1,220 spares in 41 clusters, 1.74 % of the logic cells,
with every point of the core within 28.6 um of a cluster.

Utilization
~~~~~~~~~~~

The base outline was sized at freeze for 51 % of the 1.0 scan netlist and
the macros. The floorplan check judges the outline against that netlist
(50.91 %) and reports the use of the 2.3 netlist, 51.53 % of the core,
and 52.10 % with the 144.9 um2 of spares and their ties. The outline is
locked, so the points that the gating logic and the spares add are
reported and not judged.

Verification of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function's tests are those of release 2.3: the locked bench with the
2.2 patches, the ``bank_gaps`` case, and the bank and record benches with
their bad inputs. The final netlist is proved equal to the RTL, and the
netlist digest check holds the layout to the 2.3 synthesis. Sign-off plants
five faults of the gating at a release (``[[fault]]`` in
signoff/bwm-fast-lowpower.toml, patches in tests/faults/). Each changes no
port, and each must fail the bench named:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Fault
     - Change to lowpower/rtl.patch
     - Caught by
   * - ``bank_read_gate_stuck``
     - bank read gate enable held at 1
     - bank bench, read clock against its rule
   * - ``bank_write_gate_stuck``
     - bank write gate enable held at 1
     - bank bench, write clock against its rule
   * - ``bank_skipped_drain_forward``
     - a skipped drain loads the forward word (review row Y1)
     - bank bench, stale bytes against the 2.2 bank
   * - ``bank_read_gate_reset``
     - the reset term dropped from the read gate's enable
     - bank bench, read clock open in reset
   * - ``records_sums_gate_stuck``
     - the sums memory's gate enable held at 1
     - record bench, sums memory clock against its enable

The read gate's reset term was chosen because the read data register is
the only memory state that feeds the bank's logic. Without the term it
keeps its power-up value through a reset.

Beside sign-off, ``make lowpower-base-signoff`` runs the own checks, the
floorplan check, the spare check and its bad input, the memory timing
against 2.0, both pin comparisons, the memory clock shares against the
model's count, and the power run on the traffic window.

One mutant that sign-off draws survives in 2.3 and 2.4: the empty-drain
compare ``drain_bytes_i == '0`` stuck at 1. A pre-counter counts bytes
only with a request and is drained before its request count can wrap, so a
drain with bytes always has requests, and no input at the ports can tell
the mutant from the design.

The base revision has the thinnest hold slack of any release, +1.5 ps at
the fast corner, on a scan input into a register behind a configuration
clock gate, and its tap inputs keep +24.5 ps of setup, with up to six hold
buffers on a port path and 1,256 on the capture stage (2.3: 970). Both
meet the locked limits, and neither was worked on. Its global route keeps
the smaller reserve of release 2.0, so an ECO on it has less room to route
than on 2.3.
