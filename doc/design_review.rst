Loiblpass-BWM design review
===========================

The block's plan was reviewed against the specification's requirements by
working concrete cases through it, and the table keeps each finding that
held (R rows from the first reading, S rows from a second, T rows from the
review of the signed-off layouts before release 1.0, U rows from the review
of the release 1.1 plan, the over-limit interrupt ECO, and V rows from the
review of the release 2.0 plan, the 1.2 GHz speed grade, W rows from
the review of the release 2.1 plan, that speed grade in the narrow
outline, X rows from the review of the release 2.2 plan, the spare
cells and the metal-only change, Y rows from the review of the release 2.3
plan, the low-power revision with gated memory clocks, Z rows from the
review of its specification section and of the changes made after it, and
AA rows from the review of the release 2.4 plan, the base revision of
release 2.3; AA5 and later rows were found while the plan was carried out,
AB rows from the hand-off views of release 2.5, and AC rows from the AXI
ready repair of release 2.6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The record writer needs up to 16 cycles for 16 records after a wrap.
       Monitor 15's fixed sum goes on counting for up to 8 drain slots of the
       new window (128 requests, 32,640 bytes), or restarts before its
       record is written.
     - major
     - At the wrap each monitor's fixed sums, with the updates still in the
       bank pipeline, are copied into a closed-window register with one
       timestamp, and the fixed sums restart. The writer reads only the
       closed-window registers.
     - ``window_wrap`` run, full traffic on all 16 monitors across several
       wraps at L = 64
   * - R2
     - A pre-counter that is cleared when drained loses the match of its
       drain cycle. One match per cycle then counts 15 of 16 records, and
       the workload shows 7.5 records per cycle.
     - major
     - In its drain slot the pre-counter hands over its count and loads the
       increment of the same edge.
     - ``workload`` run (``FIGURE records_per_cycle`` = 8) and
       ``drain_slots`` run
   * - R3
     - The tap to pre-counter latency was stated two ways, so the model and
       the RTL could credit a record near a tick to different buckets.
     - minor
     - The latency is fixed as capture, compare register, pre-counter. A
       record counts in the bucket current at its drain, up to 18 cycles
       after capture.
     - ``tick_edge`` run
   * - R4
     - A clock gate over the whole capture row, enabled by tap valid,
       freezes the valid flip-flop at 1 after the last record, which is then
       counted in each cycle.
     - major
     - The eight valid flip-flops are clocked in each cycle. Only each
       tap's data bits are gated, with its valid input as enable.
     - ``idle_tap`` run, and the mutant and coverage checks on the gate
       enables
   * - R5
     - Registers behind a closed clock gate miss the edge that resets them
       synchronously and keep random values through reset.
     - major
     - Every clock gate is enabled while its domain's reset is asserted.
     - four-state simulation with no control output unknown after reset,
       and the gate-level runs from random starts
   * - R6
     - An AXI read in flight during a core reset alone waits for RVALID
       forever. An AXI reset alone lets stale core data answer the first
       read after it.
     - major
     - Either synchronized reset clears the request and return path. A core
       reset answers an accepted transfer with SLVERR, and the slave accepts
       nothing while the core is in reset.
     - ``reset_core`` and ``reset_axi`` runs, with a reset in each cycle of
       the crossing and an access in the first cycle after it
   * - R7
     - A reset of ``clk_sys`` alone changes many bits of the Gray register
       at one edge. A core sample in the skew window can read a value that
       is neither old nor new (0x3_FFFF_FFFF for 0x3_0000_0000).
     - major
     - A synchronized value is taken only when two consecutive samples
       agree. Otherwise the last timestamp is held.
     - ``reset_sys`` run, with the reset asserted and released at many
       phases against the core clock
   * - R8
     - Two scan chains per tile give 12 chains at 12 monitors, and tile 7's
       chains carry the hub's flip-flops (about 1,130 against 680).
     - minor
     - 16 chains over the whole placement, within 5% in length and grouped
       by clock.
     - scan shift simulation through every chain, which reports the chain
       lengths
   * - R9
     - Sign-off adds the stated macro power to the macros' Liberty power
       (1.345 pJ per clock edge on each two-port clock pin). That is about
       70 mW of macro power against the 22 mW assumed.
     - major
     - The grid is sized for about 70 mW of macro power, 11 mA into each
       bank macro.
     - power and IR drop checks of the full sign-off run, with the macro
       power in the run record
   * - R10
     - A floorplan script that derives the pin span from the run's core
       width moves the north and south pins in the narrow run, or puts
       about 39 base pins into the narrow outline's eastern tenth.
     - major
     - The north, south and west pin coordinates are computed once from the
       frozen netlist's area into a committed pin table that both variants
       read.
     - pin comparison between the revisions, and the floorplan check on
       both variants
   * - R11
     - One locked outline target cannot serve both variants. The narrow run
       fails the base outline, and a band from 51% to 55% relaxes the base
       target.
     - major
     - The base outline is locked at RTL freeze for the base variant alone.
       The narrow outline (width x 51/55) is a target of the project.
     - full sign-off runs of both variants, and the utilization figure of
       the floorplan check for each
   * - R12
     - Address bits 11..0 of each tap (96 ports) drive nothing at 4 KiB
       granularity. Their flip-flops are removed and the structure check
       fails on unread inputs.
     - minor
     - They get no capture flip-flops. The pins stay and are listed as
       unread inputs with the reason.
     - structure check of the full sign-off run
   * - S1
     - Paths between ``clk_core`` and ``clk_axi`` depend on an unspecified
       arrival difference between the two clock pins.
     - major
     - The specification states a 20 ps maximum, which the top level checks.
       The constraints add it to the setup and hold uncertainty between the
       two clocks.
     - timing sign-off of the functional mode with that uncertainty: on
       the signed-off base layout the worst hold between the two clocks is
       +11.7 ps (``clk_axi`` to ``clk_core``) and +37.0 ps the other way,
       both at the fast corner with 28 ps of uncertainty
       (runs/signoff/bwm-base_core_axi_hold.txt)
   * - S2
     - A single record latch returns another record's words when two
       readers interleave, and an AXI reset between words leaves the latch
       undefined.
     - major
     - The latch holds the record number and a valid bit that either reset
       clears. Words 1 to 3 answer SLVERR unless they match. Two readers of
       one record must hold a software lock.
     - ``registers`` case (word 1 of record A after word 0 of record B
       answers SLVERR) and ``reset_axi`` run (word 1 after an AXI reset
       answers SLVERR); both pass on the RTL and on both netlists
   * - T1
     - Neither mode's constraints limit the transition on clock paths, and
       the flow read only register clock pins at the typical corner, against
       a bound that the specification did not derive. A slow inner tree pin
       could pass unseen.
     - major
     - The specification derives a clock transition limit of 75 ps at every
       pin of the clock trees and every corner (section Clock transition
       limit). Both modes set it with ``set_max_transition -clock_path``.
       The tree is built at the builder's own pace (32.6 ps at the register
       clock pins), from the constraints less the limit, and every stage
       after it reads the limit.
     - ``make check-clock-slew`` on each final layout, at three corners in
       both modes, run by ``make signoff`` (figures in
       runs/12_release.rst); the check fails on a layout with a shrunk root
       buffer (checks/README.rst)
   * - U1
     - The 32 new flip-flops stand within a few micrometres of each other.
       Inserted into "the shortest chain within reach" with no cap, they
       could all go into the 775-flip-flop chain, which would then hold 807,
       6.5% over the shortest chain (758) against the 5% limit.
     - medium
     - The ECO script never lets a chain grow past 5% over the shortest one
       (795 in the base revision) and takes the shortest chain within
       30 um. The specification gives the rule and the 1.0 chain lengths.
     - ``chains.py`` on both ECO layouts in ``make signoff`` (runs/13)
   * - U2
     - The interface page described ``irq_o`` as the plain OR of the enabled
       status bits in two places, while the interrupt section gives a lag of
       one or two core cycles. A check written from those two places fails
       in that gap after each set and each clear.
     - low
     - Both places now refer to the lag of section Over-limit interrupt.
     - ``limits`` run: exact ``irq_o`` rise for bits 0 and 15, falls within
       the clearing write's window
   * - U3
     - An AXI reset just after the handshake of a write that clears
       ``OVER_LIMIT_STATUS`` had no stated outcome, since the core edge can
       come up to 16 cycles later and the core side drops a transfer in
       progress.
     - low
     - The page states that such a write either took effect or was dropped,
       and that you read the register back.
     - ``reset_axi`` run reads both registers back after a mid-traffic AXI
       reset and after one of minimum length
   * - U4
     - The over-limit flip-flops of bits 0 and 1 stand 208 to 246 um from
       the status register, beyond the 200 um that the budget row named.
     - low
     - The budget row gives 250 um. The 1.0 ``OVER_LIMIT`` read path
       already takes this route with positive slack.
     - setup at the slow corner in both ECO revisions (runs/13)
   * - U5
     - ``MINOR`` sits above ``MAJOR`` in ``BLOCK_ID``, so bits 15..8 read
       0x11 in release 1.1 and would read 0x02 in a release 2.0. Software that
       compares the byte as one number rejects 2.0.
     - low
     - The register table tells software to compare ``MAJOR`` first, then
       ``MINOR``. The order stays, so that release 1.1 only adds ones to the
       1.0 read data and the ECO removes no term of it.
     - ``registers`` run reads 0x4257_1110
   * - V1
     - Feeding the memory clock pins earlier takes setup from every path into
       a memory. The write data is driven through the forward select and the
       44-bit add from registers on the leaves, and the offset grows at the
       slow corner.
     - high
     - The read and write clock pins of each memory move together, so the
       loop through the memory keeps its budget. The offset was measured at
       both corners: 72 to 143 ps at the slow corner and 37 to 82 ps at the
       fast corner before the registers' mean.
     - ``make memory-timing`` on the final layout: write data setup +64.3 ps
       at the slow corner (release 1.1: +24.0 ps), addresses +384 ps or more
       (runs/14)
   * - V2
     - Memory read data leaves earlier by the same offset, and short paths
       run from it to registers (``read_word[20]`` into ``written_word[20]``,
       the stamp read data into its latch register).
     - high
     - Measured: the memories' clock-to-output at the fast corner keeps
       every path out of them far from a hold miss.
     - ``make memory-timing``: hold from bank read data +154.3 ps and from
       record read data +103.1 ps at the fast corner; 4,696 hold buffers in
       all against 5,433 in release 1.1 (runs/14)
   * - V3
     - The memory clock buffers join nets above the leaves after the tree is
       built, so the tree builder never sees their load. No clock
       transition, latency or port register figure was given.
     - high
     - The final layout is measured against the transition limit at every
       clock tree pin and the port registers against the mean.
     - ``make check-clock-slew`` at three corners in both modes and the
       sign-off clocks check on the final layout (runs/15)
   * - V4
     - The plan named the hold check behind the tap input's hold buffers but
       gave no fix, and the tap input has 263.7 ps inside the block.
     - high
     - Each tap's valid flip-flop is fed from the port by a buffer of its
       own, so its hold buffers stay off the clock gate's enable. A first
       try, a branch behind the port buffer, left the hold buffers ahead of
       the port buffer (runs/14).
     - worst tap input path of the sign-off run with no hold buffer
       (runs/signoff/bwm-fast_tap_input.txt)
   * - V5
     - The tap input and over-limit output delays fall from 613.2 to 541.6
       ps, 65 % of the new period. That is a change the top level sees.
     - high
     - The delays are those of the locked limits of the speed grade
       (signoff/bwm-fast.limits.toml). The integration guide lists them among
       what differs from release 1.1.
     - sign-off's constraint and port checks on the speed grade, and
       doc/integration.rst section Release 2.0
   * - V6
     - The outline is kept for a new netlist, while the floorplan check
       holds the use to 51 % within 0.25 points, and the first congestion
       fix only added router rounds.
     - high
     - The check takes the fixed outline for the speed grade and still
       judges the use, which is 51.2 % for the speed grade's netlist. The
       congestion was traced to M4 in the middle of the tiles and met with
       placement density and the routing reserve (specification, section
       Speed grade).
     - ``make fast-floorplan-check`` on the final layout, no global route
       overflow and no router violations (runs/14, runs/15)
   * - V7
     - The case for no RTL change rested on ideal-clock placement, and
       the first full flows stopped at global route.
     - high
     - The case now rests on the routed layout.
     - sign-off setup and hold at both corners on the final layout
       (runs/15)
   * - V8
     - ``BLOCK_ID`` reads release 1.1 on the 2.0 part.
     - low
     - Intended and stated: the speed grade implements revision 1.1, and
       the top level tells the parts apart.
     - ``registers`` run of the locked bench at 833.3 ps reads 0x4257_1110
   * - V9
     - The plan's source list left out files of fast/.
     - low
     - The specification's table lists every file of fast/.
     - specification, section Speed grade (release 2.0), Sources
   * - W1
     - The plan takes the tap input and over-limit budget as 65 % of the
       period (541.6 ps) where the requirements also give 613 ps. At 613 ps
       every tap input and over-limit path loses 71.4 ps.
     - high
     - The budget stays at 65 %, as for release 2.0, because the tap bits
       arrive with about a third of the cycle left. The integration page
       names the difference and gives the slack that 613 ps would leave.
     - doc/integration.rst, section Release 2.1; tap input slack of the
       sign-off run (runs/17)
   * - W2
     - The capture gates, valid flip-flops and memory buffers are hung on
       other tree nets after the tree is built, and the plan gave no
       transition or skew figure for the nets so changed.
     - high
     - Every clock tree pin of the final layout is measured against the
       75 ps limit at three corners in both modes, and the registers on
       port paths against the mean.
     - ``make check-clock-slew`` and the sign-off clocks check on the final
       layout (runs/17)
   * - W3
     - The plan set a goal for the capture clock, not a figure, and left
       out the sign-off bound on registers on port paths (5 % of the
       period, 41.7 ps, at every corner), shift-mode hold and the paths from
       the capture registers into the monitors.
     - high
     - The bound was taken into the attempts: runs x3, x4 and x6 put
       registers past 41.7 ps, and x7 to r2 kept them within 36 ps. The
       release hangs no capture pin higher, and its capture registers clock
       within 6 ps of the mean (runs/16).
     - ``make capture-timing`` at the slow and fast corners; the sign-off
       clocks and slack checks in both modes (runs/17)
   * - W4
     - The reserve and the padding were not backed by an overflow count,
       and padding along x may not move registers out of the congested
       rows.
     - high
     - The global route was run at 15 % and 20 % with and without the
       padding, and the horizontal wire of each band of rows measured. Four
       sites relieved the configuration bus's rows but left edges of the
       broadcast a track over in some runs, and the release pads by six.
     - runs/16, section Routing reserve
   * - W5
     - Splitting the capture gates changes the netlist after placement,
       and the plan did not say how equivalence with the RTL would be
       shown.
     - high
     - The split was tried and its final netlist could not be proven equal
       to the RTL, so it was dropped. Each tap keeps its one gate.
     - equivalence of the final netlist with the RTL (runs/17)
   * - W6
     - The plan gave no IR drop figure for the smaller core at the faster
       clock.
     - medium
     - Static IR drop of the final layout with the workload's activity and
       the stated memory power is part of sign-off.
     - sign-off ir check (runs/17)
   * - W7
     - The memory clock offsets came from the 2.0 layout, and no slow-corner
       figure was given for the narrow tree.
     - medium
     - The 2.0 rule hung some memory buffers on nets that span several
       tiles (up to 152 ps of transition). A memory buffer now hangs no
       higher than a net whose driver is within 40 um of the pin. The
       offsets and memory paths are measured on the final layout and marked
       as estimates, since the memories' timing views are typical only.
     - ``make memory-timing`` on the final layout (runs/17)
   * - W8
     - The plan did not say that the fences hold the clock gates, nor where
       the last tap's stretch ends.
     - low
     - Each tap's stretch holds its gate and ends at the next tap's first
       pin, the last at the band's east end (x = 192.62 um). The floorplan
       report lists 57 cells a stretch.
     - floorplan check and the floorplan log
   * - X1
     - The BLOCK_ID edit of the first mapping read wrong values. The decode
       net picked for bit 13 matched the word-0 decode on 512 random words
       but also read bit 30 of the timestamp and of ``TIME_HIGH``, and tying
       off the word-0 pin of bit 12 left word 0 in the terms of words 1, 2
       and 4, which synthesis had merged with it.
     - high
     - A decode net is kept only where it equals the decode over every
       pattern of the signals that it depends on. Bit 12 holds the output
       of the AND gate that takes the word-0 decode at 1 under the select.
     - equivalence of the final netlist with the changed RTL, own and
       sign-off (equiv, rtl), and the gate-level ``registers`` run
       (runs/18, runs/19)
   * - X2
     - The first proof of the change was of another netlist. The make rule
       kept an old netlist of a full layout of the changed RTL, because
       ``-o`` on the final database stops make from writing it again.
     - high
     - A layout rebuild removes its netlist, DEF and parasitics first, and
       the netlist is written from the final database alone.
     - the proof's input holds the spare instances (runs/18)
   * - X3
     - The set and clear at one core edge can't be told apart at the ports,
       whose write edge is free within a window, so a register in which a
       clear wins passes the block's bench.
     - medium
     - A bench of the status register alone checks it edge by edge, and
       ``make metal-regs-bench-bad`` requires it to fail on a copy in which
       a clear wins.
     - ``metal-regs-bench`` and its bad input in CI and make signoff
   * - X4
     - Spare flip-flops must be on ungated leaves and linked only between
       flip-flops of their own clock, or a change that uses one adds a
       clock change to a chain or stops with a clock gate.
     - medium
     - The insertion hangs each one on the nearest ungated leaf net of its
       clock and links it ahead of a flip-flop of that clock whose
       predecessor has the same clock.
     - ``make spares-check`` (flip-flops rule) and the chain check on both
       final layouts (runs/18)
   * - X5
     - A plain incremental route moves neighbours and clock trunks, which
       the 2.1 layout's hold margin can't afford, and nothing checked that
       only the touched nets changed.
     - medium
     - Every untouched net is held as special wiring in the route, and
       ``make metal-rerouted`` requires the nets whose wiring changed to be
       exactly the touched nets, with a bad input that leaves one off.
     - ``metal-rerouted`` (95 of 95) and the hold figure of the change's
       sign-off (runs/18)
   * - X6
     - The rebuild comparison hashes whole DEFs, whose first line names the
       router's version, so a new version fails all six digests with the
       layouts unchanged.
     - low
     - Kept, since every stage stamp takes in the version as well and a new
       version rebuilds and must be judged again. The digests were written
       from the 2.1 release run.
     - ``make release-compare`` in make signoff (runs/19)
   * - X7
     - The base-layer comparison's test in CI runs on small files only, and
       the check overlaps the sign-off command's frozen base layers.
     - low
     - The sign-off command judges the base layers, and the own check adds
       the list of metal and via layers that differ, the masks that the
       change needs. Its bad input on the real spare-cell GDS runs in make
       signoff.
     - ``base-layers-test`` in CI, ``base-layers`` and ``base-layers-bad``
       in make signoff (runs/19)
   * - X8
     - The change's floorplan check called the 2.0 copy's script, which
       knows no narrow outline, and the SLVT check read a DEF that the
       change's flow did not write.
     - medium
     - Both read the narrow speed grade's scripts and the change's own final
       DEF.
     - own checks of the change's sign-off (runs/18)
   * - X9
     - The first RTL kept the previous-edge bits without a reset, against
       the block's rule that every register has a synchronous reset.
     - medium
     - The register is cleared by the core reset, in the RTL and on spares.
     - equivalence of the final netlist with the changed RTL
   * - X10
     - The hub region of the spare rule starts at x = 150 um, while the hub
       fence of the floorplan starts at 176.4 um, so dense clusters stand
       over tile 7.
     - low
     - Kept. The register, record and AXI4-Lite cells of the 2.1 layout
       spread west of the fence to x = 155 um, and the rule follows where
       they stand.
     - ``make spares-check`` region table (runs/18)
   * - X11
     - Spares are taken nearest first, with no reach limit and no hold step
       of their own, so a large change could take far spares or miss hold.
     - low
     - Open. The change took flip-flops up to 29.7 um away, and every path
       through a used spare has at least the hold margin reported in
       runs/18, so no spare buffer was needed.
     - ``make metal-spare-timing`` (runs/18)
   * - X12
     - Nothing keeps a free spare's pins reachable by a later change, since
       routed wires may cover them.
     - low
     - Open, written down in the README.
     - none yet
   * - Y1
     - Slot 15 adds to word 37, slot 0 is empty and skipped with its read
       clock gated, and slot 1 adds to word 5. The memory output still holds
       word 37, the memory-word select of slot 0 loads it as the forward
       word, and slot 1 writes word 37's sum plus its own bytes into word 5.
       32 ticks later the sliding sum of monitor 0 goes below zero and sets
       its over-limit bit.
     - major
     - A skipped drain is a bubble that loads no forward word, and a drain
       forwards only from the previous performed update of its word;
       otherwise it reads the memory.
     - bank bench (2.2 and 2.3 banks side by side) and its bad input
       ``lowpower-bank-bench-bad``; the top-level case ``bank_gaps``, which
       fails on the fault (runs/20)
   * - Y2
     - ``word_valid`` set by every drain, performed or not. After a core
       reset the drains of monitor 1 to word 32 are all skipped while its
       taps idle, yet the word is marked valid, so its first update at the
       wrap takes random memory contents as the stale word. A simulator
       that fills memories with zeros does not see it.
     - major
     - A word is marked valid only by a write to the memory.
     - bank bench from random and unequal memory contents, with whole idle
       buckets and one-edge resets at every slot phase, and its bad input
       ``lowpower-bank-bench-valid``; gate-level runs from random starts
       (sign-off gatesim)
   * - Y3
     - The locked bench patches of release 2.2 read ``BLOCK_ID`` 0x4257_2110
       in seven places, so a new ``MINOR`` fails three runs.
     - major
     - ``BLOCK_ID`` names the programming model, which does not change:
       release 2.3 reads 0x4257_2110 and runs the 2.2 bench unchanged.
     - ``signoff run --only lock,design,bench`` on the new configuration
       (CI); interface page, section Over-limit interrupt
   * - Y4
     - Clocking the memories with the bank's flip-flops undoes the speed
       grade's early memory clock, so the memories' 50 ps hold asks for
       about 250 hold buffers, two of them on the loop's write data, and the
       read data leaves up to 143 ps later.
     - major
     - The gates keep the memories ahead of the register mean, a memory's
       read and write gates together, and the enables come from registers
       through a shallow decode (specification, section Memory clock
       gating, Clock tree).
     - ``make lowpower-memory-timing`` against 2.1: clock arrival, bank
       loop, gate enables' setup and hold, and the hold buffers on memory
       inputs; the clock tree slew check (runs/20)
   * - Y5
     - A goal of 85 mW is met by gates that close only while filters are
       programmed and records read, with no saving while taps are busy.
     - major
     - The goal is 75 mW on the whole workload run, with a read clock open
       only when the memory word is used and a write clock only for a
       write. The traffic window's power is reported beside it.
     - sign-off power; the own power run on the traffic window for 2.2 and
       2.3; each memory clock's share against the model's count (runs/20)
   * - Z1
     - With a write for every performed update the write clocks are open in
       58 to 99 % of the traffic window's cycles. The whole-run figure then
       meets 75 mW (estimate 67 mW) while the window, where the taps are
       busy, does not (estimate 78 mW): the idle programming and record
       reads dilute the goal.
     - major
     - A monitor's run of updates to one word writes the memory once, at its
       last update, since the next drain forwards the sum. The goal stays
       on the whole run, as locked; the window is reported beside it.
     - sign-off power (56.2 mW) and the own window run (runs/20); bank bench
       bad input ``lowpower-bank-bench-merge``
   * - Z2
     - A gate in the place of the 2.1 pin buffer is slower than the buffer,
       so the memories clock later, and the slew buffer after it can split a
       bank's read and write clocks.
     - medium
     - Both gates of a memory stand beside the tree buffer that drives the
       2.1 feed net, with the same cell and pin buffer; the feed drivers are
       upsized. Enable hold is reported with setup.
     - ``make lowpower-memory-timing`` against 2.1: clocks 52 to 78 ps
       before the mean, bank loop +58.5 ps, 16 hold buffers on memory
       inputs, enables +48.6 ps setup and +124 ps hold (runs/20)
   * - Z3
     - A wrong bank word shows at the ports only when it is read back as a
       stale word 32 ticks later, and random empty drains rarely give whole
       idle buckets or resets at every slot phase.
     - medium
     - The bank bench compares the two banks' outputs on every edge, with
       short buckets, whole idle buckets, one-edge resets at all 16 slot
       phases and unequal random memory contents, and has bad inputs for
       Y1, Y2, a skipped first update, a wrong merge and the forward word
       kept through a reset.
     - ``lowpower-bank-bench`` and its six bad inputs in CI and
       ``make signoff``
   * - Z4
     - A gate enable stuck at 1, a lost reset term or an ungated record
       memory changes no port, so the bench of the block cannot catch it.
     - medium
     - The bank bench checks each bank clock against its rule on every edge,
       and a bench of the record writer checks each record memory's clock
       against its enable. Sign-off draws its mutants in the block's RTL and
       runs the extra benches unmutated, so such a mutant, if drawn, still
       survives there.
     - ``lowpower-bank-bench-enable``, ``lowpower-records-bench`` and its
       bad input
   * - Z5
     - The macro power rests on typical-only views, and the report does not
       split the fixed macro power from the clock-pin energy.
     - low
     - runs/20 splits the macros into clock-pin energy, fixed power and the
       rest, and every power and drop figure is marked as an estimate.
     - runs/20, doc/integration.rst
   * - Z6
     - CI did not place the new netlist, so a constraint or flow step that
       finds nothing on it would show only at release.
     - low
     - CI runs the revision through placement with the placement checks,
       the equivalence of the placed netlist and the early check.
     - ``make lowpower-ci``
   * - Z7
     - The forward rule after a core reset leans on the reset values of
       ``written_word`` and ``performed_address``, which the rules did not
       state.
     - low
     - Both are cleared by the core reset, so the previous performed update
       reads as word 0 with a zero sum, which is right while no word is
       valid; the specification says so.
     - ``lowpower-bank-bench-reset`` (a forward word kept through a reset
       fails the bench)
   * - Z8
     - The hang-on of the gates and the upsized feed drivers come after the
       tree is balanced, so they move the arrival of the registers under
       those drivers.
     - low
     - Measured rather than rebalanced: register latency spread and port
       skew of the final layout.
     - sign-off clocks check (port skew 12.8 ps of 41.7 ps), clock tree
       slew check (61.5 ps of 75 ps)
   * - AA1
     - Balancing the tree with the memory gates' clock pins on it puts the
       gates on a tree of their own or balances the memory pins to the
       register target. The memories then clock at register latency, and
       the 2.3 attempts with gates one buffer lower gave 205 to 318 hold
       buffers on memory inputs, two on the bank loop's write data.
     - major
     - The 2.3 order is kept: the gates' clock pins are off the clock while
       the tree is built, the gates are hung by the rule, and the feed
       drivers are upsized after. Port skew and clock tree slew are
       measured against 2.0 and 2.3.
     - ``make lowpower-base-memory-timing`` against 2.0: memory clocks 33 to 117 ps
       before the register mean (slow), bank loop +66.6 ps, 5 hold buffers on
       chains to memory inputs (2.0: 4, 2.3: 16); sign-off clocks check
       (port skew 15.5 ps of 41.7 ps; 2.0: 14.7 ps, 2.3: 12.8 ps) and clock tree slew check (55.9 ps of 75 ps; 2.0: 57.6 ps, 2.3: 61.5 ps), runs/22
   * - AA2
     - The base outline was sized at freeze for 51 % of the 1.0 scan
       netlist and macros. The 2.3 netlist fills about 51.5 % of it and
       about 52.2 % with spares, so a floorplan check that judges 51 %
       within 0.25 points fails on a layout whose outline is right.
     - major
     - The outline stays as locked. The floorplan check judges it against
       the freeze netlist, and reports the 2.4 netlist's use with and
       without spares.
     - ``make lowpower-base-floorplan-check``: 50.91 % for the freeze
       netlist (pass), 51.53 % for the 2.3 netlist and 52.10 % with spares
       (reported)
   * - AA3
     - The spare rule names 2.1 coordinates (hub from x = 150 um, AXI
       spares at x > 175 um and y > 78 um). In the base core the rule makes
       about 1,410 spares, about 2.0 % against the spare check's 2 % bound,
       and puts AXI flip-flop spares over tile 7. The review gave the hub
       and record memories as about 40 um further east; the record memories
       stand 16.3 um further east (x = 209.5 against 193.2 um), and 40 um
       is the gap from x = 150 um to the base hub's fence.
     - major
     - With ``SPARES_REGIONS=derived`` the regions come from the layout's
       bank pairs, capture fences, record memories and AXI registers. 2.2
       and 2.3 keep the 2.1 corners.
     - spare check on 2.4: 1,220 spares in 41 clusters, 1.74 %, reach
       28.6 um, 4 AXI spare flip-flops among the AXI registers (the 2.1
       corners on the same layout: 1,410, 2.00 %, fail); the release run's
       digest comparison of the 2.2 and 2.3 final layouts
   * - AA4
     - The 2.0 walk to the memory pins' feed net has no reach limit and can
       end on the clock port's net. An ICGx5 holds 75 ps of transition only
       within about 60 um, so gates hung there drive long wires over the
       limit, and a gate near the west edge leaves the memories' arrival
       uncontrolled.
     - major
     - The 2.3 walk as the specification states it: gates within 60 um of
       their memory, never on the clock port's net or the root buffer's
       input. The flow stops the tree step if a gate would stand elsewhere.
     - clock tree slew check at every pin (55.9 ps of 75 ps; 2.0: 57.6 ps, 2.3: 61.5 ps);
       ``make lowpower-base-memory-timing``; the gates stand 17.0 to 57.8
       um from their pins (runs/22)
   * - AA5
     - In the first base tree (run a1) the nearest leaf of the stamp
       memory hung from a buffer 70.2 um from its pin, so the 2.3 walk
       stood its gates out of reach. The check of AA4 stopped the run.
     - medium
     - Each memory takes the nearest leaf whose feed lets its gates stand
       within 60 um of the pin and off the port's net; the flow stops if no
       leaf does. In the released tree every memory took its nearest leaf.
     - runs/22, runs a1 and a2; the tree step's log of the release run
   * - AA6
     - The floorplan check follows at most eight buffers from a scan input,
       and hold repair put nine in a row on ``scan_in_i[3]`` of 2.4, so the
       check called a whole chain broken.
     - low
     - The 2.4 copy of the check follows up to 16. The chains themselves
       were traced buffer by buffer on the layout.
     - floorplan check of 2.4 (16 chains of 779 to 782); the own scan check
       and shift of every chain
   * - AA7
     - A sign-off fault is planted in a copy whose source trees' build links
       are absolute, which the source copy step refuses, so a fault would
       stop in its build rather than fail its bench.
     - low
     - Each fault's build first puts the narrow speed grade's build link
       back to a relative one.
     - faults check of the release run, 5 of 5 caught

   * - AB1
     - A model written with zero input transition or behind the
       constraints' driving cells is not the block the top level drives: a
       driving cell adds its delay to every arc, and zero transition leaves
       the clock tree's first stage faster than it is. Nothing bounds how
       far a model may stray from the flat block.
     - major
     - Each input's transition is set to the one that ``BUFx4_ASAP7_75t_L``
       gives at that port, the model's header and doc/integration.rst give
       it as a limit for the top level, and ``make handoff-check`` fails a
       port whose model slack is more than 5 ps optimistic, or more than
       5 ps pessimistic without a named cause.
     - ``make handoff-check``: every checked port of the four layouts within
       3.2 ps in both modes at three corners, 46 fF outputs within 0.4 ps;
       the arcs moved 20 ps later and earlier fail (runs/24)
   * - AB2
     - Views that are only built can't be reviewed or compared with the
       layout, and a header can't name its own commit.
     - major
     - The text views and the digests of netlist, GDS and parasitics are
       committed in ``views/``, with the layout and the final DEF's digest
       in each header, and sign-off's rebuilt check compares them with the
       views built from the layout.
     - two builds of the 2.4 views byte for byte equal; sign-off rebuilt
       check, 20 of 20 on each layout (runs/24)
   * - AB3
     - The hand-off SDC sources a file outside the repository, and the SDC
       as read was written without driving cells and at the slow corner
       only.
     - major
     - Stand-alone SDC for each mode and corner, written with driving cells
       from the constraints as read with one corner loaded, with the
       reference arrivals beside them.
     - ``make handoff-check``: equal slack at all 762 ports against the
       constraints as read, in both modes at three corners; an SDC
       without driving cells fails
   * - AB4
     - The models, abstracts and constraints of four layouts may be too
       large to commit, and a compressed view may no longer be compared by
       sign-off.
     - medium
     - The sizes were measured first (55.7 MB). Sign-off's rebuilt check
       compares a gzipped model byte for byte only, without the Liberty
       tolerance, so nothing is compressed.
     - trial of the rebuilt check on gzipped and plain models (runs/24)
   * - AB5
     - Four full sign-offs one after the other, with the earlier layouts
       rebuilt, may not fit the four hours of a release run.
     - medium
     - ``make signoff`` runs the four two at a time at five sign-off jobs
       each, with ``make handoff-check`` and its bad inputs beside them.
     - the release run's time (runs/25)
   * - AB6
     - Found by the first run of the check. Sign-off's timer counts an
       output's capture from the reference register's late arrival for
       setup and from its early arrival for hold, and the router gives
       outputs a common-path credit against that register. Neither reaches
       the top level, which sees 22 to 51 ps less margin on the over-limit
       outputs than sign-off reports.
     - major
     - The numeric budgets count inputs from the late (setup) and early
       (hold) arrival and outputs from the early (setup) and late (hold)
       one, without credit. doc/integration.rst gives the model's margins
       beside sign-off's. Every margin stays positive.
     - ``make handoff-check`` (numeric budgets against the stand-alone SDC
       without the credit, 759 of 759 ports within 0.01 ps); the sign-off
       timer's over-limit paths of 2.4 at the slow and the fast corner
   * - AB7
     - Found by the first run of the check. Read with ``read_spef -path``,
       the router drops the resistance of the block's port nets, and the
       flat run came out up to 6.9 ps early on clock-to-output.
     - medium
     - The flat run reads a copy of the SPEF renamed into the shell's names,
       and doc/integration.rst warns the top level.
     - shell results equal to the block timed alone (runs/24)
   * - AC1
     - A ready raised at the ``clk_axi`` edge that clears the core reset
       synchronizer stayed high for the whole ``clk_axi`` cycle, so the
       handshake completed one core edge after the core registers had
       cleared, against the requirement that no port accepts a transfer while
       the logic behind it is in reset. The AXI reset had the same pattern.
     - major
     - The three readies are gated with the synchronized AXI reset and with
       the synchronized core reset, which a latch holds while ``clk_axi`` is
       low. A core reset that the synchronizer takes at a ``clk_axi`` edge e
       withdraws the readies at e, and the core registers clear at e+1. A
       transfer whose ready was withdrawn ends with no response.
     - the locked testbench's ``reset_core`` run, which fails on the
       unrepaired slave (``make ready-bench-unrepaired``) and passes on the
       repaired one
   * - AC2
     - Gating the readies with the synchronized core reset alone gives a path
       from ``clk_core`` to the AXI outputs of one core period less the
       850 ps output delay: 45 ps at 943.4 ps after uncertainty and pin skew,
       and less than nothing at 833.3 ps.
     - major
     - The latch is open while ``clk_axi`` is high, so a reset taken at the
       core edge between two ``clk_axi`` edges reaches the readies at the
       next ``clk_axi`` edge. Every path into a ready output then starts at a
       ``clk_axi`` edge and has a whole ``clk_axi`` period less the output
       delay. The latch's hold check at its closing edge carries the 20 ps
       pin skew.
     - the setup slack through the latch to the ready outputs and the hold
       slack at its D pin in each layout, with no timing exception
   * - AC3
     - When the synchronizer takes the core reset at the core edge e between
       two ``clk_axi`` edges, a ready raised at edge e-1 still completes its
       handshake at edge e+1, the edge at which the core registers clear.
       Withdrawing it would take the ready down at edge e, with the timing
       of AC2.
     - minor
     - The readies fall at edge e+1, and no handshake completes after it.
       The transfer is answered with SLVERR, and doc/interface.rst, section
       Resets, states the edges.
     - the testbench's ``reset_core`` sweep, whose ready check starts one
       ``clk_axi`` edge later in this case
   * - AC4
     - A second register that samples ``reset_core_n_i`` for the ready gates,
       beside the core synchronizer, can take a fall one ``clk_axi`` edge
       after the synchronizer does: with ``clk_axi_i`` up to 20 ps ahead of
       ``clk_core_i`` and the fall between the two rises, or in a layout where
       the two registers' clocks and reset wires differ by 53 to 144 ps. The
       handshake then completes after the core registers clear.
     - major
     - The readies take the synchronizer's own output through the latch, so
       the pin has one sample, and the readies fall no later than the core
       registers clear, in either order of the clock pins. The latch copies
       a register, not the pin.
     - the locked testbench's ``reset_core`` phases between the clock pins,
       with ``clk_axi_i`` 5 to 20 ps ahead, on the RTL and on every netlist
