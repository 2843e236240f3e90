Release 2.4 run
===============

Release 2.4 is commit 49c86d3 (tag v2.4). One ``make signoff`` ran from a
clean checkout of it, with an empty build folder and the thread counts that
the Makefile pins. It rebuilt the nine earlier layouts and compared each
final DEF with runs/release_layouts.sha256, then built and signed off the
base revision with the release bars and the record check. It exited 0
after 1 h 33 min (5,580 s), within the four-hour budget::

   SIGNOFF PASS bwm-fast-lowpower: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed (17 of 17 items) against the figures of the record
run at eaf42ca (runs/22_base_revision.rst), and the final DEF is
byte-identical to that run's. The faults check planted the five gating
faults of the configuration, and each failed its bench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - What the bench printed
   * - ``bank_read_gate_stuck``
     - BENCH FAIL: read clock 1 with 1 edges after the clock edge, the rule
       says gated
   * - ``bank_write_gate_stuck``
     - BENCH FAIL: write clock 1 with 1 edges after the clock edge, the
       rule says gated
   * - ``bank_skipped_drain_forward``
     - stale bytes of the 2.3 bank differ from the 2.2 bank's
   * - ``bank_read_gate_reset``
     - BENCH FAIL: read clock x with 1 edges after the clock edge, the rule
       says open
   * - ``records_sums_gate_stuck``
     - BENCH FAIL: sums memory clock 1 with 1 edges after the clock edge,
       ce_in and reset say gated

A first run of the same commit was stopped after its nine layouts had
matched their digests. Its checkout stood where the locked files were out
of its reach, so its lock check read N/A. The run above was started again
from a fresh checkout in the work area, with an empty build folder.

Earlier layouts
---------------

The rebuild took 18 minutes, and every final DEF came out as released::

   release-compare: PASS, build/bwm-base/final.def is the layout of release 1.0-base
   release-compare: PASS, build/bwm-narrow/final.def is the layout of release 1.0-narrow
   release-compare: PASS, build/bwm-base-eco/final.def is the layout of release 1.1-base
   release-compare: PASS, build/bwm-narrow-eco/final.def is the layout of release 1.1-narrow
   release-compare: PASS, build/bwm-fast/final.def is the layout of release 2.0
   release-compare: PASS, build/bwm-fast-narrow/final.def is the layout of release 2.1
   release-compare: PASS, build/bwm-fast-narrow-spares/final.def is the layout of release 2.2-spares
   release-compare: PASS, build/bwm-fast-narrow-metal/final.def is the layout of release 2.2-metal
   release-compare: PASS, build/bwm-fast-narrow-lowpower/final.def is the layout of release 2.3

The 2.2 and 2.3 spares came from the changed spare rule with its 2.1
corners, so these two lines are the test of review row AA3's second half.
The run did not sign the earlier layouts off again. ``make
signoff-earlier`` does that.

Checks beside the sign-off command
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - netlist digest against 2.3, and its bad input
     - PASS, 0b7d80cc...; the netlist with a line added failed as it should
   * - equivalence of the final netlist with its RTL
     - EQUIVALENT
   * - chains and scan shift
     - 16 chains of 779 to 782 flip-flops, spread 0.39 %, shift through
       each
   * - four-state run after reset
     - no unknown control output in 819 core cycles
   * - SLVT share
     - 8.4 % of 70,285 cells
   * - clock tree slew, 3 corners x 2 modes
     - 55.9 ps at worst (limit 75 ps)
   * - floorplan check (base outline)
     - PASS, 50.91 % for the freeze netlist; 51.53 % for the 2.3 netlist
       and 52.10 % with spares reported
   * - spare check, and its bad input (one XOR gate left out)
     - PASS, 1,220 spares in 41 clusters, 1.74 %, reach 28.6 um; the bad
       input failed as it should
   * - memory timing against 2.0 (slow corner)
     - memory clocks -116.8 to -32.7 ps from the mean (2.0: -143.2 to
       -71.6), bank loop +66.6 ps (2.0: +64.3), gate enables +40.1 ps, 5
       hold buffers on chains to memory inputs (2.0: 4, 2.3: 16)
   * - bank bench, four runs
     - BENCH PASS in each
   * - bank bench bad inputs (Y1, read enable at 1, valid on every drain,
       merge over a skipped drain, skipped empty first update, forward word
       kept through a reset)
     - each failed as it should
   * - record memory clock bench, two runs, and its bad input
     - BENCH PASS in each; the bad input failed as it should
   * - pins against 2.0 with ``--same``, and against 2.3 by the outlines'
       rules
     - 764 pins, 0 of 5 rules broken in each
   * - memory clock shares against the model
     - 18 pins, largest difference 0.0000
   * - power on the traffic window
     - 63.3 mW, equal to the record run; the shares of the window equal the model on all 18 pins
   * - DRC draws (main, seeds 2 and 3)
     - 129 of 276 windows drawn together, no judged marker
   * - DRC stand-in on the undrawn windows
     - PASS, no judged marker in 147 undrawn windows (runs/signoff/drc_standin_2_4.txt)
   * - DRC stand-in bad input (an M2 gap planted)
     - failed as it should, naming M2.S.1

CI from a clean checkout of 49c86d3, with an empty HOME and at the lowest
priority beside the release runs, passed in 61 minutes (3,635 s). It now
also runs the lock and design checks of the base revision, the netlist
digest check and its bad input, and the revision's flow through placement
with the placement checks, the equivalence of the placed netlist, the
early check and the floorplan check.
