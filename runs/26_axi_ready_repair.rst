AXI ready repair (release 2.6)
==============================

Release 2.6 repairs the AXI slave in the four delivered layouts by a
functional ECO on each routed layout: 1.1 base and narrow, 2.4 and 2.3.
The runs below were made in the working build between commits 7952f50 and
the release commit, at the thread counts that the Makefile pins, on start
layouts that ``make release-layouts`` had rebuilt byte for byte as
released (eight of eight digests).

Cause
-----

The locked testbench's ``reset_core`` run sweeps a core reset across a
write and a read, one core cycle further each time. With its ready check
starting one ``clk_axi`` edge earlier, the 1.1 RTL fails it::

   FAIL  bench        16 of 17 items passed, 70 s
           fail run/test=reset_core,cases=: BENCH FAIL: 4 errors in reset_core, after: ERROR 42386.072 ns, edge -3, sweeping a core reset across a write: ready output high while the core is in reset

The slave decided ``accept_write`` and ``accept_read`` from the
synchronized core reset before the ``clk_axi`` edge and registered the
decision into the ready outputs at that edge. When that edge also cleared
the synchronizer, the ready stayed high for the whole ``clk_axi`` cycle,
and the handshake completed one core edge after the core registers had
cleared. The AXI reset had the same pattern.

Fix
---

Gating the readies with the synchronized core reset would time a path from
``clk_core`` to the AXI outputs in one core period less the 850 ps output
delay, 45 ps at 943.4 ps after uncertainty and pin skew, and less than
nothing at 833.3 ps (review row AC2). The patch (``eco/ready_reset.patch``)
instead adds ``u_axi.core_reset_seen_q``, a ``clk_axi`` register that
samples ``reset_core_n_i`` at every edge, as the synchronizer's stages do.
The three readies are gated with it and with the synchronized AXI reset,
and a transfer whose ready was withdrawn clears ``busy_q`` and both valids,
so it gets no response. On the repaired 1.1 RTL the bench passed 17 of 17.

``eco/ready_reset.tcl`` edits each routed layout with its start cells
locked. It adds the register (``SDFHx1``) on the clock and scan enable of
the write ready register and ahead of it in its chain, the NOR of its
input, the AND of the two reset terms, one AND at each ready pin, the
AO21 that detects a withdrawn ready and one AND in front of each of the
three registers that it clears. Repair then adds one buffer for slew, the
router routes the touched nets again, and the layout is filled.

The router does not hold the other wires. On the 1.1 layouts it changed
the touched nets, 24 on 1.1 base and 25 on 1.1 narrow, and on 1.1 base one
jog of one more net. On 2.4 and 2.3, whose start databases are read from
DEF, it also moved the wires of 44 and 50 nets that the ECO did not touch,
12 of them clock tree nets on each layout, among them the core clock's
first levels (``clknet_1_0_0_clk_core_i`` and ``clknet_2_0_0_clk_core_i``,
on 2.3 the root net as well). The cause was not traced. Sign-off's frozen
check holds the clock tree's cells and connections, not its wires, and
passed. The effect was measured: the worst clock tree pin of 2.3 rose from
61.5 to 63.1 ps (limit 75 ps), at ``clkbuf_2_0_0_clk_core_i/A`` at the
slow corner, and that of 2.4 stayed at 55.9 ps; setup, hold and port skew
were signed off on the result (section Release run).

Three faults of the script were found on the way, each by a sign-off
check, and each was fixed in the script, which then ran again on all four
layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Found by
     - Fault
     - Fix
   * - structure check, on the 1.1 narrow layout in the working build
     - three combinational loops and three ports with fighting drivers: the
       ready ports were moved onto the new gates' nets, and a netlist names a
       port's net after the port
     - the port keeps its net (14b2e07 to 12e0cba)
   * - grid check, in the release run at a2f231a, on 2.4
     - 173,108 filler supply pins on no net: the 2.3 and 2.4 databases are
       read from DEF, which carries no global connection rules, so the
       refilled rows joined no supply
     - the script adds the grid step's VDD and VSS rules when the layout has
       none (e00a8c2); the 1.1 layouts came out byte for byte as before
   * - electrical check, in the release run at a2f231a, on 1.1 base
     - ``port_buffers``: the three ready ports met logic with no buffer
       between
     - the gate goes ahead of each port's output buffer, on its input net
       (18c3977)

The release run at a2f231a was stopped after the second and third finds.
Before that it had rebuilt the eight earlier layouts and the four repaired
ones of that commit byte for byte as the digests then stated, built their
views equal to the committed ones (rebuilt 20 of 20), and passed
``make handoff-check`` on all four (13,718 of 13,718 checks each, 7 of 7
abstract rules). The same clean checkout thus showed the ECO to repeat
exactly; a second run of the narrow ECO in the working build had shown the
same.

Final layouts
-------------

The script as committed at 18c3977 adds ten cells to each layout and repair
adds one buffer for slew. No start cell moved. The flow's own figures
(``logs/6_final.log``, setup at the slow and hold at the fast corner) are
those of the start layouts within 0.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Figure
     - 1.1 base
     - 1.1 narrow
     - 2.4
     - 2.3
   * - setup, flow
     - +23.96 ps
     - +42.08 ps
     - +13.76 ps
     - +21.96 ps
   * - hold, flow
     - +5.62 ps
     - +3.89 ps
     - +2.32 ps
     - +5.09 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - ready pin, setup slack (slow)
     - +728.6 ps
     - +707.2 ps
     - +460.1 ps
     - +431.3 ps
   * - ``reset_core_n_i`` into the sample, against its 1-period bound
     - +748.0 ps
     - +726.0 ps
     - +617.9 ps
     - +586.6 ps
   * - into ``busy_q`` and the valids, setup (slow)
     - +444.9 ps
     - +317.6 ps
     - +296.5 ps
     - +294.8 ps

The new paths were timed at the slow corner on each final layout with its
extracted parasitics.

Checks on the final layouts
---------------------------

At commit 4ed4b01 in the working build:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - equivalence of each final netlist with the repaired RTL
     - EQUIVALENT on all four
   * - four-state reset run, SLVT share, scan chains and shift
     - PASS on all four; SLVT 1.7, 1.1, 8.4 and 7.9 %; chains of 759 to
       775, 762 to 780, 779 to 783 and 779 to 782 flip-flops
   * - clock tree slew, 3 corners x 2 modes
     - every pin within its limit on all four
   * - floorplan check
     - PASS; utilization 51.04 % (1.1 base), 55.05 % (1.1 narrow), and the
       2.4 outline on the freeze netlist 50.91 %
   * - spare rule of 2.4 and 2.3
     - PASS, 1,220 and 1,195 spares
   * - pins against the replaced layout, every shape
     - PASS, 764 pins, 0 of 5 rules broken (1.1 base, 2.4; the other two
       in the release run)
   * - ``make handoff-check`` on the views of 4ed4b01
     - 13,718 of 13,718 checks passed on each layout, 742 not checked with
       their reason; worst 3.2 ps optimistic and 2.6 ps pessimistic;
       abstracts 7 of 7 rules
   * - sign-off command, release bars
     - see below

The sign-off command was started with the release bars on all four layouts
at once, each beside two further DRC draws. The machine ran out of memory,
and the kernel stopped the 1.1 base run after 17 checks had passed (every
one judged by then) and the 2.4 run after 8. The further DRC draws were then
stopped to leave the other two runs room. The 1.1 narrow run passed::

   SIGNOFF PASS bwm-narrow-ready: 31 passed; not applicable: antenna, levels, faults

Its rebuilt check passed 20 of 20 and its record check 17 of 17, against
the figures of the record run on the script's first version. The figures
(runs/signoff/bwm-narrow-ready_*.txt) equal those of the record run: setup
+45.7 ps, hold +3.5 ps, tap input +45.7 ps, over-limit output +136.2 ps,
port skew 8.3 ps, power 99.3 mW, IR drop 0.85 % and 0.97 %. The surviving
mutant is the known one, the record sums memory's clock inverted. The 2.3 run passed as well::

   SIGNOFF PASS bwm-fast-narrow-lowpower-ready: 31 passed; not applicable: antenna, levels, faults

with rebuilt 20 of 20 and record 17 of 17: setup +32.8 ps, hold +4.5 ps,
port skew 12.2 ps, power 56.2 mW, IR drop 0.35 %.

In the working build at fe5da49, the 1.1 base layout's whole sign-off
(``make signoff-release-1.1-base``, with the two further DRC draws) was then
started together with that of 2.4, and passed::

   SIGNOFF PASS bwm-base-ready: 31 passed; not applicable: antenna, levels, faults

with rebuilt 20 of 20 and record 17 of 17, both further draws passing
(126 of 276 windows drawn together) and the pins against 1.1 base equal.
The 2.4 target beside it stopped before its sign-off started: both targets
copy the 2.4 source tree when a stamp has changed, and the two copies met
(``Reversed (or previously applied) patch detected``). ``make signoff``
runs the two targets only after the layout steps have made every copy, so
it does not meet this.

Release run
-----------

``make signoff`` ran at fe5da49 from a clean checkout with an empty build
folder, from 02:11 to 06:08 UTC (3 hours 56 minutes), beside the 1.1 base
run above for its first hour and beside CI for its last hour. It exited
with status 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - release-compare, 12 final DEFs against runs/release_layouts.sha256
     - 12 of 12 equal: the eight earlier layouts of 1.0 to 2.4 and the four
       repaired ones
   * - equivalence of each final netlist with the repaired RTL
     - EQUIVALENT on all four
   * - four-state reset run, SLVT share, scan chains and shift
     - PASS on all four; SLVT 1.7, 1.1, 8.4 and 7.9 %; chains of 759 to
       775, 762 to 780, 779 to 783 and 779 to 782 flip-flops
   * - clock tree slew, 3 corners x 2 modes
     - every pin within 75 ps on all four; worst 57.9, 56.1, 55.9 and
       63.1 ps, each at the slow corner
   * - floorplan check
     - PASS on all four; utilization 51.04 % (1.1 base), 55.05 % (1.1
       narrow), 50.91 % for the 2.4 outline on the freeze netlist; 2.3
       55.52 %, not judged, as for release 2.3
   * - spare rule of 2.4 and 2.3
     - PASS, 1,220 and 1,195 spares
   * - pins against the replaced layout, every shape
     - PASS on all four, 764 pins, 0 of 5 rules broken
   * - ``make handoff-check`` and its bad inputs
     - 13,718 of 13,718 checks passed on each layout, 742 not checked with
       their reason; worst 3.1, 2.6, 3.2 and 3.1 ps optimistic and 2.4,
       2.2, 2.6 and 2.3 ps pessimistic; abstracts 7 of 7 rules; every bad
       input failed for its reason
   * - sign-off command, release bars, with the rebuilt and record checks
     - SIGNOFF PASS on all four (below)
   * - two further DRC draws on each layout
     - pass on all four, 0 violations in each draw; together 126 of 276,
       120 of 264, 129 of 276 and 123 of 264 windows drawn
   * - DRC stand-in on the undrawn windows
     - PASS on all four, no judged marker in 150, 144, 147 and 141 undrawn
       windows; the planted M2 spacing error on 2.4 failed as it should,
       naming M2.S.1

::

   SIGNOFF PASS bwm-base-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-lowpower-ready: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bwm-narrow-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower-ready: 31 passed; not applicable: antenna, levels, faults

Each run's rebuilt check passed 20 of 20 and its record check 17 of 17, and
the 2.4 run caught the five gating faults (5 of 5). The surviving mutants
are the known ones: the record sums memory's clock inverted on 1.1, the
bank's empty-drain compare stuck at 1 on 2.4 and 2.3. The figures, in the
README's table and in runs/signoff/bwm-*-ready_*.txt:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.1 base
     - 1.1 narrow
     - 2.4
     - 2.3
   * - setup (slow)
     - +28.2 ps
     - +45.7 ps
     - +22.6 ps
     - +32.8 ps
   * - hold (fast)
     - +5.5 ps
     - +3.5 ps
     - +1.6 ps
     - +4.5 ps
   * - tap input, over-limit output
     - +40.5, +142.8 ps
     - +45.7, +136.2 ps
     - +22.6, +105.5 ps
     - +59.7, +69.5 ps
   * - port skew
     - 6.2 ps
     - 8.3 ps
     - 15.8 ps
     - 12.2 ps
   * - power, workload run (typical)
     - 98.0 mW
     - 99.3 mW
     - 56.6 mW
     - 56.2 mW
   * - IR drop, VDD and VSS
     - 0.98, 0.97 %
     - 0.85, 0.97 %
     - 0.37, 0.45 %
     - 0.31, 0.35 %

CI
--

CI from a clean checkout of 98fe38e, with an empty HOME and at the lowest
priority beside the last hour of the release run, passed in 58 minutes
(``make ci``, exit status 0). It runs the bench, coverage and mutants of
the repaired 1.1 RTL, the bench of the repaired 2.3 RTL with its extra
benches, and the unrepaired 1.1 bench, which must fail on a ready raised
while the core is in reset. The commits after 98fe38e change only runs/,
a row of tb/pending and the documents. An earlier CI run from a clean checkout of 0c97112
passed in 61 minutes.
