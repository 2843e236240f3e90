AXI ready latch (release 2.7)
=============================

Release 2.7 repairs the AXI slave again in the four delivered layouts, by a
functional ECO on each routed layout of 1.1 base and narrow, 2.4 and 2.3,
the same start layouts as release 2.6. The runs below were made in the
working build between commits 5a09d8c and fc81a93, and the release run
from a clean checkout at 774a2cf, at the thread counts that the Makefile
pins.

Cause
-----

The locked testbench's ``reset_core`` run gained two phases that raise
``clk_axi_i`` 20, 10, 6.7 and 5 ps ahead of ``clk_core_i`` at the
``clk_axi`` edge that first samples a request, and drop ``reset_core_n_i``
halfway between the two rises. A new check fails any handshake from the
second core edge that samples the pin low. On the release 2.6 RTL of the
1.1 function, seed 1::

   ERROR 51044.440 ns, edge -3, resetting the core between the clock pins across a write: transfer accepted after the core registers cleared
   BENCH FAIL: 7 errors in reset_core

Release 2.6 gated the readies with ``u_axi.core_reset_seen_q``, a
``clk_axi`` register that sampled ``reset_core_n_i`` beside the core
synchronizer. In these phases the synchronizer took the fall at the common
edge and the ``clk_axi`` register, whose edge came first, took it one
``clk_axi`` edge later. The ready raised at the common edge stayed high, and
its handshake completed one core edge after the core registers had
cleared. In the layouts the two registers differ in the same way without
any pin skew, since their clocks and reset wires differ by 53 to 144 ps
(review row AC4).

Fix
---

The readies must fall between the core edge that takes the fall and the
next ``clk_axi`` edge, and the only sample taken there is the
synchronizer's. Gating the readies with the synchronized core reset itself
gives a path of one core period less the 850 ps output delay when the
reset is taken at the core edge between two ``clk_axi`` edges (review row
AC2). ``eco/ready_latch.patch`` therefore passes the synchronized core
reset through a latch (``DHLx1``) that is open while ``clk_axi_i`` is high.
A reset taken at a ``clk_axi`` edge passes at once; one taken at the core
edge between waits for the next ``clk_axi`` edge, and the ready raised
before it may complete its handshake at that edge, the edge at which the
core registers clear (row AC3). The ``clk_axi`` sample of the pin is gone.
The RTL instantiates the kit cell, so that every simulator gives the
``clk_axi`` registers the latch's old value at its opening edge, and the
patch adds a model of it to sim/ for the four-state run.

``eco/ready_latch.tcl`` is ``eco/ready_reset.tcl`` with the register, its
input gate and its chain link replaced by the latch. The latch goes on the
write ready register's clock net and takes the nearest copy of the core
reset. One NOR of the held reset and the AXI reset, one AND at each ready
pin, an inverter, the AO21 that detects a withdrawn ready and one AND ahead
of each of the three registers that it clears complete the ten cells.
Repair added none. ``eco/ready_reset.patch`` and ``eco/ready_reset.tcl``
stay in the tree, outside the build, and run at fe5da49.

The locked testbench on the patched RTL in the simulator, seed 1, passed
every run of the 1.1 function and of the 2.3 function at 833.3 ps, and the
``reset_core`` run also with seeds 2 to 4.

Final layouts
-------------

No start cell moved on any layout. On the 1.1 layouts the router changed
only the 21 touched nets. On 2.4 and 2.3 it also moved the wires of 37 and
49 untouched nets, 10 and 13 of them clock tree nets, among them the core
clock's first levels, as the release 2.6 ECO did on the same start layouts
(44 and 50). The cause was not traced.

The new paths were timed in the working build on each final layout with its
extracted parasitics, one corner at a time (the layouts are those that the
release run rebuilt byte for byte):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Path
     - 1.1 base
     - 1.1 narrow
     - 2.4
     - 2.3
   * - through the latch to a ready pin, setup (slow)
     - +477.1 ps
     - +395.6 ps
     - +279.8 ps
     - +219.4 ps
   * - through the latch to a ready pin, hold (fast)
     - +59.2 ps
     - +46.4 ps
     - +43.4 ps
     - +39.1 ps
   * - core reset into the latch at its closing edge, hold (fast)
     - +98.6 ps
     - +143.8 ps
     - +113.0 ps
     - +144.9 ps
   * - through the latch into ``busy_q`` and the valids, setup (slow)
     - +1311.4 ps
     - +1229.2 ps
     - +1126.0 ps
     - +1054.8 ps
   * - the same, hold (fast)
     - +49.5 ps
     - +47.7 ps
     - +35.6 ps
     - +44.0 ps

The core reset reaches the latch while it is open and borrows from it
(405.2 ps on 1.1 base in sign-off's slow-corner report,
runs/signoff/bwm-base-ready_func_SS_setup.txt). The timer reports a borrowing latch with a slack of 0, so the
worst setup slack of every layout and mode now reads 0.0 ps, at the
latch's D pin. The record check then failed on the first sign-off run of
1.1 base (``setup_slack_ns: 0, recorded as 0.028209``, and 284 excepted
endpoints for 288, since the raw reset no longer ends at a ``clk_axi``
register), and the figures of the size, crossings, frozen, placement,
routing, power, IR drop, parasitics, slack, clock, constrained and
exception checks were recorded again on all four layouts
(``--record --only``) before the sign-off runs below.

The hand-off models fold the borrowing path into an arc from ``clk_axi_i``
and read the three readies 5.0 to 9.7 ps later than the flat block, so
``make handoff-check`` first failed them as pessimistic. The cause is named
in ``handoff/model_notes.csv``, and the check then passed 13,718 of 13,718
on each layout.

Release run
-----------

``make signoff`` ran at 774a2cf from a clean checkout with an empty build
folder, from 15:06 to 18:41 UTC (3 hours 35 minutes), and exited with status
0. CI ran beside it for its last 48 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - release-compare, 12 final DEFs against runs/release_layouts.sha256
     - 12 of 12 equal: the eight earlier layouts of 1.0 to 2.4 and the four
       of release 2.7
   * - equivalence of each final netlist with the repaired RTL
     - EQUIVALENT on all four
   * - four-state reset run, SLVT share, scan chains and shift
     - PASS on all four; SLVT 1.7, 1.1, 8.4 and 7.9 %; chains of 758 to
       775, 762 to 779, 779 to 782 and 779 to 781 flip-flops
   * - clock tree slew, 3 corners x 2 modes
     - every pin within 75 ps on all four; worst 57.9, 56.1, 55.9 and
       61.5 ps, each at the slow corner
   * - floorplan check
     - PASS on all four; utilization 51.12 % (1.1 base), 55.13 % (1.1
       narrow), 50.91 % for the 2.4 outline on the freeze netlist; 2.3
       55.56 %, not judged, as for release 2.3
   * - spare rule of 2.4 and 2.3
     - PASS, 1,220 and 1,195 spares
   * - pins against the replaced layout, every shape
     - PASS on all four, 764 pins, 0 of 5 rules broken
   * - ``make handoff-check`` and its bad inputs
     - 13,718 of 13,718 checks passed on each layout, 742 not checked with
       their reason; worst 3.1, 2.6, 3.2 and 3.1 ps optimistic; worst
       pessimism 2.4, 2.2, 2.4 and 2.2 ps apart from the three noted
       readies (up to 9.0, 8.9, 9.7 and 5.6 ps); abstracts 7 of 7 rules;
       every bad input failed for its reason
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

   SIGNOFF PASS bwm-fast-lowpower-ready: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bwm-base-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-narrow-ready: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS bwm-fast-narrow-lowpower-ready: 31 passed; not applicable: antenna, levels, faults

Each run's rebuilt check passed 20 of 20 and its record check 17 of 17, and
the 2.4 run caught the five gating faults (5 of 5). The surviving mutants
are the known ones: the record sums memory's clock inverted on 1.1, the
bank's empty-drain compare stuck at 1 on 2.4 and 2.3. The structure check
lists three latches on each layout: the two scan lockup latches and the
ready latch. The figures, in the README's table and in
runs/signoff/bwm-*-ready_*.txt:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.1 base
     - 1.1 narrow
     - 2.4
     - 2.3
   * - setup into the ready latch (slow), time borrowed
     - 0.0 ps, 405.2 ps
     - 0.0 ps, 501.1 ps
     - 0.0 ps, 408.6 ps
     - 0.0 ps, 471.0 ps
   * - setup, worst path not ending at the latch (slow)
     - +28.2 ps
     - +45.7 ps
     - +22.6 ps
     - +33.0 ps
   * - hold (fast)
     - +5.5 ps
     - +3.4 ps
     - +1.5 ps
     - +4.0 ps
   * - tap input slack
     - +40.5 ps
     - +45.7 ps
     - +22.6 ps
     - +60.2 ps
   * - over-limit output slack
     - +142.8 ps
     - +136.2 ps
     - +105.4 ps
     - +70.2 ps
   * - power, workload run, typical corner
     - 98.0 mW
     - 99.3 mW
     - 56.6 mW
     - 56.2 mW
   * - placed cells
     - 68,927
     - 68,163
     - 70,295
     - 70,246

Against release 2.6 the worst paths that do not end at the latch moved by
0.2 ps at most, hold by 0.5 ps at most (2.3: +4.5 to +4.0 ps), and the
worst clock tree pin of 2.3 is back at 61.5 ps (2.6: 63.1 ps). The
excerpts ``*_setup_groups.txt`` and ``*_func_SS_setup_edge.txt`` were
written from this run's reports by the excerpt script of 00dc0ab, which
adds them; the other excerpts are as the release run wrote them.

